module sram_bank (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  input  logic capture,
  output logic [127:0] rdata
);

  logic [127:0] ram_rdata;
  logic ram_clk;
  logic read_clk;

  // macro clock, open only in a cycle with an access
  clock_gate u_ram_gate (
    .clk(clk),
    .en(ce),
    .test_en(scan_en),
    .gclk(ram_clk)
  );

  fakeram_256x128 u_ram (
    .rd_out(ram_rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(ram_clk),
    .ce_in(ce)
  );

  // read register
  clock_gate u_read_gate (
    .clk(clk),
    .en(capture),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= ram_rdata;
  end

endmodule
