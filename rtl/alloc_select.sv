module alloc_select import vailima_pkg::*; #(
  parameter int NUM_BANKS = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [2:0]                       alloc_request,
  input  logic                             alloc_b2h_side,
  input  logic [NUM_REQ-1:0][MAX_BANKS-1:0] busy_banks,
  // bank state
  input  logic [MAX_BANKS-1:0]             bank_side,
  input  logic [MAX_BANKS-1:0]             bank_leaving,
  input  logic [MAX_BANKS-1:0]             move_mask,
  input  logic [MAX_BANKS-1:0]             allocatable,
  input  logic [MAX_BANKS-1:0]             list_blocked,
  input  logic [MAX_BANKS-1:0]             push_selected,
  input  logic [MAX_BANKS-1:0][4:0]        grant_slot,
  // b2h reserve
  input  logic [1:0]                       reserve_ok,
  input  logic [1:0]                       start_hold,
  input  logic [1:0]                       b2h_present,
  input  logic [1:0]                       inbound_present,
  // decision
  output logic [MAX_BANKS-1:0]             grant_bank,
  output logic [2:0]                       alloc_grant,
  output logic [SEG_BITS-1:0]              alloc_seg,
  output logic                             grant_valid,
  output logic                             grant_side
);

  // While the other flow holds segments on a side, each flow keeps to its own banks there:
  // inbound data (the stream-in ports) to the banks whose place in their half of the banks is a
  // multiple of three, outbound data (b2h) to the others, so that the reader of each flow seldom
  // meets the other flow's writer or reader. A stream-in port whose own banks are all in use by
  // other requesters takes another free bank of its side, unless its first beats are held;
  // otherwise a flow leaves its banks only when none of them can be allocated.
  function automatic logic [MAX_BANKS-1:0] inbound_banks();
    for (int b = 0; b < MAX_BANKS; b++) begin
      inbound_banks[b] = (((b < NUM_BANKS / 2) ? b : b - NUM_BANKS / 2) % 3) == 0;
    end
  endfunction

  localparam logic [MAX_BANKS-1:0] INBOUND_BANKS = inbound_banks();
  localparam logic [2:0][MAX_BANKS-1:0] FLOW_BANKS = {~INBOUND_BANKS, INBOUND_BANKS, INBOUND_BANKS};
  localparam logic [MAX_BANKS-1:0] PRESENT = MAX_BANKS'((17'd1 << NUM_BANKS) - 17'd1);

  logic [2:0][MAX_BANKS-1:0] others_busy_q;
  logic [2:0][MAX_BANKS-1:0] candidates_q;
  logic                      b2h_side_q;
  logic [2:0][3:0]           rotate_bank_q;
  logic [MAX_BANKS-1:0]      last_bank_q;
  logic                      last_valid_q;
  logic                      last_side_q;
  logic [2:0]                client_pointer_q;
  logic [2:0]                grant_q;
  logic [SEG_BITS-1:0]       seg_q;

  logic [1:0][MAX_BANKS-1:0] side_available;
  logic [2:0][MAX_BANKS-1:0] candidates_d;
  logic [MAX_BANKS-1:0]      block;
  logic [2:0][MAX_BANKS-1:0] open_banks;
  logic [2:0][MAX_BANKS-1:0] pick;
  logic [2:0][SEG_BITS-1:0]  pick_seg;
  logic [2:0]                eligible;
  logic [2:0]                chosen;

  // hint masks, one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      others_busy_q <= '0;
    end else begin
      others_busy_q[0] <= busy_banks[1] | busy_banks[2] | busy_banks[3] | busy_banks[4] | busy_banks[5];
      others_busy_q[1] <= busy_banks[0] | busy_banks[2] | busy_banks[3] | busy_banks[4] | busy_banks[5];
      others_busy_q[2] <= busy_banks[0] | busy_banks[1] | busy_banks[3] | busy_banks[4] | busy_banks[5];
    end
  end

  // candidate stage
  always_comb begin
    for (int sd = 0; sd < 2; sd++) begin
      for (int b = 0; b < MAX_BANKS; b++) begin
        side_available[sd][b] = PRESENT[b] && (bank_side[b] == sd[0]) && !bank_leaving[b]
                                && !move_mask[b] && allocatable[b];
      end
    end
  end

  always_comb begin
    logic side;
    logic [MAX_BANKS-1:0] available;
    logic [MAX_BANKS-1:0] preferred;
    logic [MAX_BANKS-1:0] upper;
    logic [MAX_BANKS-1:0] own;
    for (int c = 0; c < 3; c++) begin
      side = (c == 2) ? alloc_b2h_side : c[0];
      available = side_available[side];
      // own banks not in use, then any bank not in use (stream-in ports), own banks, any bank
      own = ((c == 2) ? inbound_present[side] : b2h_present[side]) ? FLOW_BANKS[c] : '1;
      preferred = available & own & ~others_busy_q[c];
      if (preferred == '0 && (c != 2) && !start_hold[c[0]]) begin
        preferred = available & ~others_busy_q[c];
      end
      if (preferred == '0) begin
        preferred = available & own;
      end
      if (preferred == '0) begin
        preferred = available;
      end
      // rotation past the client's last bank
      upper = preferred & ~((MAX_BANKS'(2) << rotate_bank_q[c]) - MAX_BANKS'(1));
      candidates_d[c] = (upper != '0) ? upper : preferred;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidates_q <= '0;
      b2h_side_q <= 1'b0;
    end else begin
      candidates_q <= candidates_d;
      b2h_side_q <= alloc_b2h_side;
    end
  end

  // decision stage; the candidates are a cycle old, so the bank granted
  // last cycle and any bank that turned busy or started leaving since are
  // masked here
  always_comb begin
    block = move_mask | list_blocked | push_selected;
    if (last_valid_q) begin
      block = block | last_bank_q;
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      open_banks[c] = candidates_q[c] & ~block;
      pick[c] = open_banks[c] & (~open_banks[c] + MAX_BANKS'(1));
      pick_seg[c] = '0;
      for (int b = 0; b < MAX_BANKS; b++) begin
        if (pick[c][b]) begin
          pick_seg[c] = {4'(b), grant_slot[b]};
        end
      end
    end
    eligible[0] = alloc_request[0] && (open_banks[0] != '0);
    eligible[1] = alloc_request[1] && (open_banks[1] != '0);
    eligible[2] = alloc_request[2] && (open_banks[2] != '0)
                  && (b2h_side_q == alloc_b2h_side) && reserve_ok[alloc_b2h_side];
  end

  // one grant per cycle, round robin over the clients
  always_comb begin
    chosen = '0;
    for (int i = 2; i >= 0; i--) begin
      if (eligible[i] && !client_pointer_q[i]) begin
        chosen = 3'b001 << i;
      end
    end
    if (chosen == '0) begin
      for (int i = 2; i >= 0; i--) begin
        if (eligible[i]) begin
          chosen = 3'b001 << i;
        end
      end
    end
  end

  always_comb begin
    grant_bank = '0;
    for (int c = 0; c < 3; c++) begin
      if (chosen[c]) begin
        grant_bank = pick[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      seg_q <= '0;
      last_bank_q <= '0;
      last_valid_q <= 1'b0;
      last_side_q <= 1'b0;
      client_pointer_q <= '0;
    end else begin
      grant_q <= chosen;
      last_valid_q <= (chosen != '0);
      last_bank_q <= grant_bank;
      if (chosen != '0) begin
        client_pointer_q <= 3'((4'd2 << (chosen[2] ? 2 : chosen[1] ? 1 : 0)) - 4'd1);
        last_side_q <= chosen[2] ? alloc_b2h_side : chosen[1];
      end
      for (int c = 0; c < 3; c++) begin
        if (chosen[c]) begin
          seg_q <= pick_seg[c];
        end
      end
    end
  end

  // rotation pointers follow the last grant of each client
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_bank_q <= '1;
    end else if (last_valid_q) begin
      for (int c = 0; c < 3; c++) begin
        if (grant_q[c]) begin
          rotate_bank_q[c] <= seg_q[8:5];
        end
      end
    end
  end

  assign alloc_grant = grant_q;
  assign alloc_seg = seg_q;
  assign grant_valid = last_valid_q;
  assign grant_side = last_side_q;

endmodule
