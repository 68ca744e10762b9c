module fifo #(
  parameter int WIDTH = 8,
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

  localparam int PTR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Words of fewer than four bits keep a plain register with a hold multiplexer,
  // because a clock gate and its enable cost more than the multiplexers it removes.
  localparam bit GATED = (WIDTH >= 4);

  logic [WIDTH-1:0]      words [DEPTH];
  logic [DEPTH-1:0]      write_select_n_q;
  logic [PTR_BITS-1:0]   read_ptr_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic                  not_full_q;
  logic                  not_full_next;
  logic                  push;
  logic                  pop;

  assign push_ready = not_full_q;
  assign pop_valid = (count_q != '0);
  assign push = push_valid & not_full_q;
  assign pop = pop_valid & pop_ready;
  assign pop_data = words[read_ptr_q];
  assign count = count_q;

  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 1'b1;
    end else if (pop && !push) begin
      count_next = count_q - 1'b1;
    end
  end

  // late push and pop enter the flag at its last gate
  assign not_full_next = (count_q == COUNT_BITS'(DEPTH)) ? pop
                       : !((count_q == COUNT_BITS'(DEPTH - 1)) & push & !pop);

  // pointers and count
  // The write pointer is held inverted, a single zero at the word to be written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_n_q <= ~DEPTH'(1);
      read_ptr_q <= '0;
      count_q <= '0;
      not_full_q <= 1'b1;
    end else begin
      if (push) begin
        write_select_n_q <= (write_select_n_q << 1) | (write_select_n_q >> (DEPTH - 1));
      end
      if (pop) begin
        read_ptr_q <= (read_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;
      end
      count_q <= count_next;
      not_full_q <= not_full_next;
    end
  end

  // storage
  // A gated word loads push_data in every cycle in which the write pointer selects it and
  // the fifo is not full, so the word under the pointer never holds a valid entry.
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic [WIDTH-1:0] word_q;

    if (GATED) begin : g_gated
      logic word_clk;

      clock_gate u_gate (
        .clk,
        .en(!write_select_n_q[i] & not_full_q),
        .test_en(scan_en),
        .gclk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (push && !write_select_n_q[i]) begin
          word_q <= push_data;
        end
      end
    end

    assign words[i] = word_q;
  end

endmodule
