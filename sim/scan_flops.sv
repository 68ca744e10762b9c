// scan flops of the approved list, by function alone

module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end
endmodule

module SDFHx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end
endmodule

module SDFHx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end
endmodule

module SDFHx2_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end
endmodule

module SDFHx3_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end
endmodule

module SDFHx3_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end
endmodule

module SDFHx4_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end
endmodule

module SDFHx4_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end
endmodule
