module xbar_return import vailima_pkg::*; #(
  parameter int NUM_BANKS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic request_done,
  input  logic [NUM_BANKS-1:0] bank_owner,
  input  logic [NUM_BANKS-1:0][LINE_BITS-1:0] bank_rdata,
  output logic read_valid,
  output logic [LINE_BITS-1:0] read_data
);

  logic read_c_q;
  logic read_d_q;
  logic return_clk;
  logic [LINE_BITS-1:0] return_data;
  logic [LINE_BITS-1:0] read_data_n_q;

  // read pipeline, cycles C and D
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_c_q <= 1'b0;
      read_d_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_c_q <= request_done;
      read_d_q <= read_c_q;
      read_valid <= read_d_q;
    end
  end

  // return bus
  always_comb begin
    return_data = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      return_data = return_data | ({LINE_BITS{bank_owner[b]}} & bank_rdata[b]);
    end
  end

  // return register, held inverted
  clock_gate u_return_gate (
    .clk(clk),
    .en(read_d_q),
    .test_en(scan_en),
    .gclk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    read_data_n_q <= ~return_data;
  end

  assign read_data = ~read_data_n_q;

  read_owner_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_d_q == |bank_owner);

endmodule
