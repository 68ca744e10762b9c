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

  logic [PTR_BITS-1:0] write_ptr_q;
  logic [PTR_BITS-1:0] read_ptr_q;
  logic [COUNT_BITS-1:0] count_q;
  logic push;
  logic pop;

  assign push_ready = (count_q != COUNT_BITS'(DEPTH));
  assign pop_valid = (count_q != '0);
  assign push = push_valid & push_ready;
  assign pop = pop_valid & pop_ready;
  assign count = count_q;

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // storage, one clock gate per entry when wide
  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_write;
    logic [WIDTH-1:0] entry_q;

    assign entry_write = push & (write_ptr_q == PTR_BITS'(i));

    assign entries[i] = entry_q;

    if (WIDTH >= 32) begin : g_gated
      logic entry_gclk;

      clock_gate u_cg (
        .clk(clk),
        .en(entry_write | !rst_n),
        .test_en(scan_en),
        .gclk(entry_gclk)
      );

      always_ff @(posedge entry_gclk) begin
        if (!rst_n) begin
          entry_q <= '0;
        end else begin
          entry_q <= push_data;
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_q <= '0;
        end else if (entry_write) begin
          entry_q <= push_data;
        end
      end
    end
  end

  assign pop_data = entries[read_ptr_q];

endmodule
