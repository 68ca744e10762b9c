module bank_channel import vailima_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic [NUM_REQ-1:0] grant,
  input  logic [NUM_WRITERS-1:0][LINE_ADDR_BITS-1:0] writer_line,
  input  logic [NUM_WRITERS-1:0][LINE_BITS-1:0] writer_wdata,
  input  logic [NUM_READERS-1:0][LINE_ADDR_BITS-1:0] reader_line,
  output logic bank_ce,
  output logic bank_we,
  output logic [LINE_ADDR_BITS-1:0] bank_addr,
  output logic [LINE_BITS-1:0] bank_wdata,
  output logic bank_capture,
  output logic [NUM_READERS-1:0] read_owner
);

  logic [NUM_REQ-1:0] select_q;
  logic [NUM_READERS-1:0] read_owner_c_q;
  logic [NUM_READERS-1:0] read_owner_d_q;

  // select and read owner pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
      read_owner_c_q <= '0;
      read_owner_d_q <= '0;
    end else begin
      select_q <= grant;
      read_owner_c_q <= select_q[NUM_REQ-1:NUM_WRITERS];
      read_owner_d_q <= read_owner_c_q;
    end
  end

  // bank muxes
  always_comb begin
    bank_addr = '0;
    bank_wdata = '0;
    for (int w = 0; w < NUM_WRITERS; w++) begin
      bank_addr = bank_addr | ({LINE_ADDR_BITS{select_q[w]}} & writer_line[w]);
      bank_wdata = bank_wdata | ({LINE_BITS{select_q[w]}} & writer_wdata[w]);
    end
    for (int k = 0; k < NUM_READERS; k++) begin
      bank_addr = bank_addr | ({LINE_ADDR_BITS{select_q[NUM_WRITERS+k]}} & reader_line[k]);
    end
  end

  assign bank_ce = |select_q;
  assign bank_we = |select_q[NUM_WRITERS-1:0];
  assign bank_capture = |read_owner_c_q;
  assign read_owner = read_owner_d_q;

endmodule
