module bank_move_accept import vailima_pkg::*; #(
  parameter int RESET_MIN = 2
) (
  input logic                      clk,
  input logic                      rst_n,
  input logic                      move_request,
  input logic [3:0]                move_bank,
  input logic                      move_side,
  input logic [MAX_BANKS-1:0][5:0] free_count,
  input logic [MAX_BANKS-1:0]      busy
);

  logic [MAX_BANKS-1:0] bank_side [2];
  logic [MAX_BANKS-1:0] bank_leaving [2];
  logic [MAX_BANKS-1:0] move_mask [2];
  logic [1:0]           accept;
  logic [1:0]           complete;
  logic [3:0]           pending_bank [2];
  logic [1:0]           move_state [2];
  logic [1:0]           move_done;

  bank_move u_design (
    .clk(clk),
    .rst_n(rst_n),
    .move_request(move_request),
    .move_bank(move_bank),
    .move_side(move_side),
    .free_count(free_count),
    .busy(busy),
    .bank_side(bank_side[0]),
    .bank_leaving(bank_leaving[0]),
    .move_mask(move_mask[0]),
    .accept(accept[0]),
    .complete(complete[0]),
    .pending_bank(pending_bank[0]),
    .move_state(move_state[0]),
    .move_done(move_done[0])
  );

  bank_move_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .move_request(move_request),
    .move_bank(move_bank),
    .move_side(move_side),
    .free_count(free_count),
    .busy(busy),
    .bank_side(bank_side[1]),
    .bank_leaving(bank_leaving[1]),
    .move_mask(move_mask[1]),
    .accept(accept[1]),
    .complete(complete[1]),
    .pending_bank(pending_bank[1]),
    .move_state(move_state[1]),
    .move_done(move_done[1])
  );

  // Both start from any state inside a reset, and every reset lasts at least RESET_MIN cycles.
  // The specification asks for eight, and two are enough.
  logic started = 1'b0;
  logic reset_before = 1'b0;
  logic [1:0] reset_cycles = 2'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= !rst_n;
    if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (rst_n && reset_before) begin
      assume (reset_cycles >= 2'(RESET_MIN));
    end
  end

  // outside reset the ports match
  always_comb begin
    if (started && rst_n) begin
      assert (bank_side[0] == bank_side[1]);
      assert (bank_leaving[0] == bank_leaving[1]);
      assert (move_mask[0] == move_mask[1]);
      assert (accept[0] == accept[1]);
      assert (complete[0] == complete[1]);
      assert (pending_bank[0] == pending_bank[1]);
      assert (move_state[0] == move_state[1]);
      assert (move_done[0] == move_done[1]);
      cover (move_done[0]);
    end
  end

endmodule
