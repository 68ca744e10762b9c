module credit_sum import vailima_pkg::*; #(
  parameter int NUM_BANKS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [MAX_BANKS-1:0]       bank_side,
  input  logic [MAX_BANKS-1:0]       bank_leaving,
  input  logic [MAX_BANKS-1:0][5:0]  free_count,
  input  logic [1:0]                 push_valid,
  input  logic [1:0][3:0]            push_bank,
  input  logic                       grant_valid,
  input  logic                       grant_side,
  input  logic                       accept,
  input  logic                       complete,
  input  logic [3:0]                 move_bank,
  input  logic [1:0]                 spare_held,
  input  logic [1:0][5:0]            packet_segments,
  input  logic                       b2h_request,
  input  logic                       b2h_active,
  input  logic                       b2h_side,
  input  logic                       b2h_grant,
  input  logic [1:0][1:0]            b2h_freed,
  output logic [1:0]                 reserve_ok,
  output logic [1:0]                 start_hold,
  output logic [1:0]                 b2h_present,
  output logic [1:0]                 inbound_present,
  output logic [1:0][9:0]            side_free
);

  localparam logic [9:0] UAS_RESET = 10'((NUM_BANKS / 2) * 32);
  localparam logic [9:0] PCIE_RESET = 10'((NUM_BANKS - NUM_BANKS / 2) * 32);

  logic [1:0][9:0] side_free_q;
  logic [5:0]      leaving_count;
  logic            move_side;

  assign leaving_count = free_count[move_bank];
  assign move_side = bank_side[move_bank];

  // Each side's count holds the free segments of its owned banks that are
  // not leaving, plus the grant still in the output register. A bank that
  // starts leaving is taken out whole in the accept cycle, so its pushes in
  // that cycle are not added.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_free_q[0] <= UAS_RESET;
      side_free_q[1] <= PCIE_RESET;
    end else begin
      for (int sd = 0; sd < 2; sd++) begin
        logic [1:0] pushes;
        logic [9:0] next;
        pushes = '0;
        for (int h = 0; h < 2; h++) begin
          if (push_valid[h] && (bank_side[push_bank[h]] == sd[0]) && !bank_leaving[push_bank[h]]
              && !(accept && (move_bank == push_bank[h]))) begin
            pushes = pushes + 2'd1;
          end
        end
        next = side_free_q[sd] + 10'(pushes);
        if (grant_valid && (grant_side == sd[0])) begin
          next = next - 10'd1;
        end
        if (accept && (move_side == sd[0])) begin
          next = next - 10'(leaving_count);
        end
        if (complete && (move_side != sd[0])) begin
          next = next + 10'd32;
        end
        side_free_q[sd] <= next;
      end
    end
  end

  // b2h is granted only while the free segments, the spare and the segments of the packet in
  // progress, less a pending grant, come to more than 32, so that the stream-in port can always
  // finish a 4 KB packet
  always_comb begin
    for (int sd = 0; sd < 2; sd++) begin
      logic [10:0] credit;
      credit = 11'(side_free_q[sd]) + 11'(spare_held[sd]) + 11'(packet_segments[sd]);
      reserve_ok[sd] = credit >= ((grant_valid && (grant_side == sd[0])) ? 11'd34 : 11'd33);
    end
  end

  // segments held by b2h on each side, from its grants to the frees of the side's
  // stream-out port and of b2h itself
  logic [1:0][9:0] b2h_held_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2h_held_q <= '0;
    end else begin
      for (int sd = 0; sd < 2; sd++) begin
        b2h_held_q[sd] <= b2h_held_q[sd] + 10'(b2h_grant && (grant_side == sd[0])) - 10'(b2h_freed[sd]);
      end
    end
  end

  // segments of the owned banks that are not leaving
  logic [1:0][9:0] owned_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned_q[0] <= UAS_RESET;
      owned_q[1] <= PCIE_RESET;
    end else begin
      for (int sd = 0; sd < 2; sd++) begin
        logic [4:0] banks;
        banks = '0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          banks = banks + 5'((bank_side[b] == sd[0]) && !bank_leaving[b]);
        end
        owned_q[sd] <= {banks, 5'd0};
      end
    end
  end

  // While b2h has a command that still needs segments, each stream-in port holds the first beat
  // of a packet once its side's inbound data leave fewer than B2H_ROOM segments to b2h and the
  // free list, so that inbound data arriving faster than h2b writes them out cannot take what b2h
  // needs on either side. B2H_ROOM covers a full b2h ring, a packet in the stream-out port and
  // the reserve. Inbound data may always hold two 4 KB packets.

  // On a side of two or three banks that bound leaves b2h too little, so there a port also holds
  // first beats once b2h has been refused at the reserve for 16 cycles in a row, while finished
  // inbound packets still wait for h2b, until b2h is granted again.
  localparam logic [9:0] B2H_ROOM = 10'(B2H_RING_DEPTH + 32 + 32);
  localparam logic [9:0] INBOUND_MIN = 10'd64;
  localparam logic [9:0] SMALL_SIDE = 10'd128;

  // On a side of fewer than eight banks both hosts can offer more than h2b writes out. While
  // finished inbound packets of at least 32 segments wait for h2b on both sides, h2b has work for
  // two 4 KB packets, so the ports also hold first beats and leave the segments to b2h.
  localparam logic [9:0] FULL_SIDE = 10'd256;

  logic [1:0][3:0] refused_q;
  logic [1:0][10:0] not_waiting;
  logic [1:0] backlog;

  // segments not held by finished inbound packets, and a backlog of those
  always_comb begin
    for (int sd = 0; sd < 2; sd++) begin
      not_waiting[sd] = 11'(side_free_q[sd]) + 11'(b2h_held_q[sd]) + 11'(packet_segments[sd]) + 11'(spare_held[sd]);
      backlog[sd] = (owned_q[sd] < FULL_SIDE) && (11'(owned_q[sd]) >= not_waiting[sd] + 11'd32);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_q <= '0;
    end else begin
      for (int sd = 0; sd < 2; sd++) begin
        if (!(b2h_request && (b2h_side == sd[0]) && !reserve_ok[sd])) begin
          refused_q[sd] <= '0;
        end else if (refused_q[sd] != 4'd15) begin
          refused_q[sd] <= refused_q[sd] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_hold <= '0;
    end else begin
      for (int sd = 0; sd < 2; sd++) begin
        logic [9:0] room;
        logic [9:0] limit;
        logic refused;
        logic small_hold;
        refused = b2h_request && (b2h_side == sd[0]) && !reserve_ok[sd];
        small_hold = (owned_q[sd] < SMALL_SIDE) && refused && (refused_q[sd] == 4'd15)
                     && (not_waiting[sd] < 11'(owned_q[sd]));
        room = side_free_q[sd] + b2h_held_q[sd];
        if (owned_q[sd] >= B2H_ROOM + INBOUND_MIN) begin
          limit = B2H_ROOM;
        end else if (owned_q[sd] >= INBOUND_MIN) begin
          limit = owned_q[sd] - INBOUND_MIN;
        end else begin
          limit = '0;
        end
        start_hold[sd] <= (b2h_active && ((room < limit) || (backlog[0] && backlog[1]))) || small_hold;
      end
    end
  end

  // each flow's presence on a side, for the allocation's banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2h_present <= '0;
      inbound_present <= '0;
    end else begin
      for (int sd = 0; sd < 2; sd++) begin
        b2h_present[sd] <= (b2h_held_q[sd] != '0) || (b2h_active && (b2h_side == sd[0]));
        inbound_present[sd] <= 11'(owned_q[sd]) > 11'(side_free_q[sd]) + 11'(b2h_held_q[sd]) + 11'd1;
      end
    end
  end

  assign side_free[0] = rst_n ? side_free_q[0] : '0;
  assign side_free[1] = rst_n ? side_free_q[1] : '0;

endmodule
