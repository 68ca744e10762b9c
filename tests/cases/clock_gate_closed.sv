// a clock gate that stays closed, as one whose enable lacks the reset is while reset is held
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  assign gclk = 1'b0;

endmodule
