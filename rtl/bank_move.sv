module bank_move import vailima_pkg::*; #(
  parameter int NUM_BANKS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       move_request,
  input  logic [3:0]                 move_bank,
  input  logic                       move_side,
  input  logic [MAX_BANKS-1:0][5:0]  free_count,
  input  logic [MAX_BANKS-1:0]       busy,
  output logic [MAX_BANKS-1:0]       bank_side,
  output logic [MAX_BANKS-1:0]       bank_leaving,
  output logic [MAX_BANKS-1:0]       move_mask,
  output logic                       accept,
  output logic                       complete,
  output logic [3:0]                 pending_bank,
  output logic [1:0]                 move_state,
  output logic                       move_refused,
  output logic                       move_done
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_DONE = 2'd2;
  localparam logic [1:0] STATE_REFUSED = 2'd3;

  logic                 request_q;
  logic [3:0]           request_bank_q;
  logic                 request_side_q;
  logic                 accept_q;
  logic                 pending_q;
  logic [3:0]           pending_bank_q;
  logic [1:0]           state_q;
  logic                 refused_q;
  logic                 done_q;
  logic [MAX_BANKS-1:0] side_q;
  logic [MAX_BANKS-1:0] leaving_q;

  logic [MAX_BANKS-1:0] active;
  logic [4:0]           source_banks;
  logic                 refuse;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      request_bank_q <= '0;
      request_side_q <= 1'b0;
    end else begin
      request_q <= move_request;
      if (move_request) begin
        request_bank_q <= move_bank;
        request_side_q <= move_side;
      end
    end
  end

  // refusal rules
  always_comb begin
    for (int b = 0; b < MAX_BANKS; b++) begin
      active[b] = (b < NUM_BANKS) && (side_q[b] == side_q[request_bank_q]) && !leaving_q[b];
    end
    source_banks = '0;
    for (int b = 0; b < MAX_BANKS; b++) begin
      source_banks = source_banks + 5'(active[b]);
    end
    refuse = (32'(request_bank_q) >= NUM_BANKS) || (side_q[request_bank_q] == request_side_q)
             || pending_q || (source_banks < 5'd3);
  end

  // the move completes once all 32 segments are free and no list operation is in flight
  assign complete = pending_q && leaving_q[pending_bank_q]
                    && (free_count[pending_bank_q] == 6'd32) && !busy[pending_bank_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      pending_q <= 1'b0;
      pending_bank_q <= '0;
      state_q <= STATE_IDLE;
      refused_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      accept_q <= request_q && !refuse;
      done_q <= complete;
      // a refusal is kept apart from the state, and a completion judged in the same cycle
      // still shows as done (Vailima-BDM interface, Outcomes where requests meet, Bank moves)
      if (request_q) begin
        refused_q <= refuse;
      end
      if (request_q && refuse) begin
        state_q <= STATE_REFUSED;
      end
      if (complete) begin
        pending_q <= 1'b0;
        state_q <= STATE_DONE;
      end
      if (request_q && !refuse) begin
        pending_q <= 1'b1;
        pending_bank_q <= request_bank_q;
        state_q <= STATE_PENDING;
      end
    end
  end

  // partition map, banks 0..NUM_BANKS/2-1 start on UAS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < MAX_BANKS; b++) begin
        side_q[b] <= (b >= NUM_BANKS / 2) && (b < NUM_BANKS);
      end
      leaving_q <= '0;
    end else begin
      if (accept_q) begin
        leaving_q[pending_bank_q] <= 1'b1;
      end
      if (complete) begin
        leaving_q[pending_bank_q] <= 1'b0;
        side_q[pending_bank_q] <= !side_q[pending_bank_q];
      end
    end
  end

  // allocation stays off the bank from the request until leaving is set
  always_comb begin
    move_mask = '0;
    if (request_q) begin
      move_mask[request_bank_q] = 1'b1;
    end
    if (accept_q) begin
      move_mask[pending_bank_q] = 1'b1;
    end
  end

  assign bank_side = side_q;
  assign bank_leaving = leaving_q;
  assign accept = accept_q;
  assign pending_bank = pending_bank_q;
  assign move_state = state_q;
  assign move_refused = refused_q;
  assign move_done = done_q;

endmodule
