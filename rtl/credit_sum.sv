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
  input  logic                       b2h_request,
  input  logic                       b2h_active,
  input  logic                       b2h_side,
  output logic [1:0]                 reserve_ok,
  output logic [1:0]                 start_hold,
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

  // b2h is granted only while free + spare - pending grant exceeds 32
  always_comb begin
    for (int sd = 0; sd < 2; sd++) begin
      logic pending;
      pending = grant_valid && (grant_side == sd[0]);
      case ({pending, spare_held[sd]})
        2'b01:   reserve_ok[sd] = (side_free_q[sd] >= 10'd32);
        2'b10:   reserve_ok[sd] = (side_free_q[sd] >= 10'd34);
        default: reserve_ok[sd] = (side_free_q[sd] >= 10'd33);
      endcase
    end
  end

  // A side on which b2h has been refused at the reserve for REFUSE_LIMIT cycles in a row holds its
  // stream-in port at the start of each packet until RELEASE_FREE segments are free, so that inbound
  // traffic that arrives faster than it leaves cannot keep b2h at its reserve. The port bounds its
  // own wait, so an inbound packet still fits beside b2h on a side of two banks.
  localparam int REFUSE_LIMIT = 16;
  localparam logic [9:0] RELEASE_FREE = 10'd96;

  logic [1:0][3:0] refused_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_q <= '0;
      start_hold <= '0;
    end else begin
      for (int sd = 0; sd < 2; sd++) begin
        logic refused;
        refused = b2h_request && (b2h_side == sd[0]) && !reserve_ok[sd];
        refused_q[sd] <= refused ? refused_q[sd] + 4'd1 : 4'd0;
        if (!b2h_active || (b2h_side != sd[0]) || (side_free_q[sd] >= RELEASE_FREE)) begin
          start_hold[sd] <= 1'b0;
        end else if (refused && (refused_q[sd] == 4'(REFUSE_LIMIT - 1))) begin
          start_hold[sd] <= 1'b1;
        end
      end
    end
  end

  assign side_free[0] = rst_n ? side_free_q[0] : '0;
  assign side_free[1] = rst_n ? side_free_q[1] : '0;

endmodule
