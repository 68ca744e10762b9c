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
  output logic [1:0]                 reserve_ok,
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

  assign side_free[0] = rst_n ? side_free_q[0] : '0;
  assign side_free[1] = rst_n ? side_free_q[1] : '0;

endmodule
