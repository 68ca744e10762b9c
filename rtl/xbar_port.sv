module xbar_port #(
  parameter int PAYLOAD_BITS = 8,
  parameter int NUM_BANKS = 16,
  parameter logic PROMOTE = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic request_valid,
  output logic request_ready,
  input  logic [3:0] request_bank,
  input  logic [PAYLOAD_BITS-1:0] request_payload,
  output logic [NUM_BANKS-1:0] head_bank,
  output logic high_class,
  input  logic [NUM_BANKS-1:0] bank_grant,
  output logic request_done,
  output logic [PAYLOAD_BITS-1:0] access_payload
);

  localparam int PROMOTE_WAIT = 16;
  localparam int WAIT_BITS = $clog2(PROMOTE_WAIT + 1);

  logic [1:0][NUM_BANKS-1:0] entry_bank_q;
  logic [1:0][PAYLOAD_BITS-1:0] entry_payload_q;
  logic [1:0] entry_clk;
  logic [1:0] head_select_q;
  logic [1:0] count_q;
  logic write_ptr_q;
  logic read_ptr_q;
  logic ready_q;
  logic done_q;
  logic access_clk;
  logic [PAYLOAD_BITS-1:0] access_payload_n_q;
  logic [NUM_BANKS-1:0] request_bank_onehot;
  logic [PAYLOAD_BITS-1:0] head_payload;
  logic head_valid;
  logic push;
  logic pop;
  logic [1:0] count_next;
  logic read_ptr_next;

  assign request_ready = ready_q;
  assign request_done = done_q;
  assign push = request_valid & ready_q;
  assign pop = |bank_grant;

  // bank decode at entry
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      request_bank_onehot[b] = (request_bank == 4'(b));
    end
  end

  // queue entries
  // The free entry at the write pointer loads in every cycle, so the request's valid
  // reaches only the pointer and not the clock gate.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .en(ready_q & (write_ptr_q == 1'(i))),
      .test_en(scan_en),
      .gclk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_bank_q[i] <= request_bank_onehot;
      entry_payload_q[i] <= request_payload;
    end
  end

  // queue pointers
  assign count_next = count_q + 2'(push) - 2'(pop);
  assign read_ptr_next = read_ptr_q ^ pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      ready_q <= 1'b0;
      head_select_q <= '0;
      done_q <= 1'b0;
    end else begin
      count_q <= count_next;
      write_ptr_q <= write_ptr_q ^ push;
      read_ptr_q <= read_ptr_next;
      ready_q <= (count_next != 2'd2);
      head_select_q[0] <= (count_next != 2'd0) & !read_ptr_next;
      head_select_q[1] <= (count_next != 2'd0) & read_ptr_next;
      done_q <= pop;
    end
  end

  // head of queue
  assign head_valid = |head_select_q;
  assign head_bank = ({NUM_BANKS{head_select_q[0]}} & entry_bank_q[0]) | ({NUM_BANKS{head_select_q[1]}} & entry_bank_q[1]);
  assign head_payload = ({PAYLOAD_BITS{head_select_q[0]}} & entry_payload_q[0]) | ({PAYLOAD_BITS{head_select_q[1]}} & entry_payload_q[1]);

  // access register, held inverted
  // The head is copied every cycle it is valid, so the grant stays out of the clock gate enable.
  // The copy is used only in the cycle after a grant, when it holds the granted request.
  clock_gate u_access_gate (
    .clk(clk),
    .en(head_valid),
    .test_en(scan_en),
    .gclk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_payload_n_q <= ~head_payload;
  end

  assign access_payload = ~access_payload_n_q;

  // promotion after waiting
  if (PROMOTE) begin : g_promote
    logic [WAIT_BITS-1:0] waited_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waited_q <= '0;
      end else if (pop || !head_valid) begin
        waited_q <= '0;
      end else if (!waited_q[WAIT_BITS-1]) begin
        waited_q <= waited_q + 1'b1;
      end
    end

    // the wait limit is a power of two, so its top bit marks a promoted head
    assign high_class = waited_q[WAIT_BITS-1];
  end else begin : g_fixed
    assign high_class = 1'b1;
  end

endmodule
