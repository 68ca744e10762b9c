module ring_ram (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [6:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ram_clk;

  // macro clock, open only in a cycle with an access
  clock_gate u_ram_gate (
    .clk(clk),
    .en(ce),
    .test_en(scan_en),
    .gclk(ram_clk)
  );

  fakeram7_128x64 u_ram (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(ram_clk),
    .ce_in(ce)
  );

endmodule
