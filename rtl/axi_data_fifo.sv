module axi_data_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // pointers wrap, so DEPTH must be a power of two
  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_select_q;
  logic [PTR_BITS-1:0] read_ptr_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic not_full_q;
  logic push;
  logic pop;

  assign push_ready = not_full_q;
  assign pop_valid = (count_q != '0);
  assign push = push_valid & not_full_q;
  assign pop = pop_valid & pop_ready;
  assign count = count_q;

  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 1'b1;
    end else if (pop && !push) begin
      count_next = count_q - 1'b1;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= DEPTH'(1);
      read_ptr_q <= '0;
      count_q <= '0;
      not_full_q <= 1'b1;
    end else begin
      if (push) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      count_q <= count_next;
      not_full_q <= (count_next != COUNT_BITS'(DEPTH));
    end
  end

  // storage, one clock gate per entry
  // Every instance drives push_valid straight from a flop, so the enable is an AND of three flops.
  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_gclk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_cg (
      .clk(clk),
      .en(write_select_q[i] & not_full_q & push_valid),
      .test_en(scan_en),
      .gclk(entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_q <= push_data;
    end

    assign entries[i] = entry_q;
  end

  assign pop_data = entries[read_ptr_q];

endmodule
