module pass_pipe #(
  parameter int WIDTH = 272
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      stage1_q <= in_data;
      stage2_q <= stage1_q;
    end
  end

  assign out_data = rst_n ? stage2_q : '0;

endmodule
