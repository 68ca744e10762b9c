module buffer_manager import vailima_pkg::*; #(
  parameter int NUM_BANKS = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  // allocation, clients 0 uas_in, 1 pcie_in, 2 b2h
  input  logic [2:0]                       alloc_request,
  input  logic                             alloc_b2h_side,
  input  logic                             alloc_b2h_active,
  output logic [2:0]                       alloc_grant,
  output logic [SEG_BITS-1:0]              alloc_seg,
  // table writes, clients 0 uas_in, 1 pcie_in, 2 b2h
  input  logic [2:0]                       table_write_valid,
  output logic [2:0]                       table_write_ready,
  input  logic [2:0][SEG_BITS-1:0]         table_write_seg,
  input  logic [2:0][63:0]                 table_write_data,
  output logic [2:0]                       table_write_done,
  // table reads, clients 0 uas_out, 1 pcie_out, 2 h2b
  input  logic [2:0]                       table_read_valid,
  output logic [2:0]                       table_read_ready,
  input  logic [2:0][SEG_BITS-1:0]         table_read_seg,
  output logic [2:0]                       table_read_rvalid,
  output logic [2:0][63:0]                 table_read_rdata,
  // frees, clients 0 uas_out, 1 pcie_out, 2 h2b, 3 b2h, 4 uas_in, 5 pcie_in
  input  logic [5:0]                       free_valid,
  output logic [5:0]                       free_ready,
  input  logic [5:0][SEG_BITS-1:0]         free_seg,
  // allocation hints
  input  logic [NUM_REQ-1:0][MAX_BANKS-1:0] busy_banks,
  input  logic [1:0]                       spare_held,
  input  logic [1:0][5:0]                  packet_segments,
  output logic [1:0]                       start_hold,
  // partition, moves, credits
  output logic [MAX_BANKS-1:0]             bank_side,
  output logic [MAX_BANKS-1:0]             bank_leaving,
  input  logic                             move_request,
  input  logic [3:0]                       move_bank,
  input  logic                             move_side,
  output logic [1:0]                       move_state,
  output logic                             move_refused,
  output logic                             move_done,
  output logic [9:0]                       uas_free,
  output logic [9:0]                       pcie_free,
  output logic [MAX_BANKS-1:0][5:0]        bank_free
);

  // holding registers
  logic [5:0]                 free_hold_valid_q;
  logic [5:0][SEG_BITS-1:0]   free_hold_seg_q;
  logic [2:0]                 write_hold_valid_q;
  logic [2:0][SEG_BITS-1:0]   write_hold_seg_q;
  logic [2:0][63:0]           write_hold_data;
  logic [2:0]                 read_hold_valid_q;
  logic [2:0][SEG_BITS-1:0]   read_hold_seg_q;
  logic [2:0]                 read_rvalid_q;
  logic [2:0][63:0]           read_hold_data;

  // bank state
  logic [MAX_BANKS-1:0]       grant_bank;
  logic [MAX_BANKS-1:0][5:0]  free_count;
  logic [MAX_BANKS-1:0][4:0]  grant_slot;
  logic [MAX_BANKS-1:0][4:0]  head_slot;
  logic [MAX_BANKS-1:0]       from_counter;
  logic [MAX_BANKS-1:0]       busy;
  logic [MAX_BANKS-1:0]       pop_wait;
  logic [MAX_BANKS-1:0]       allocatable;
  logic [MAX_BANKS-1:0]       list_blocked;
  logic [MAX_BANKS-1:0]       pop_issue;
  logic [MAX_BANKS-1:0]       push_issue;
  logic [MAX_BANKS-1:0]       push_done;
  logic [MAX_BANKS-1:0]       pop_return;
  logic [MAX_BANKS-1:0]       push_selected;
  logic [1:0][4:0]            push_slot;
  logic [1:0][4:0]            return_slot;
  logic [1:0]                 push_valid;
  logic [1:0][3:0]            push_bank;

  // per half
  logic [1:0][5:0]            free_hold_taken;
  logic [1:0][2:0]            write_taken;
  logic [1:0][2:0]            read_taken;
  logic [1:0][2:0]            write_done;
  logic [1:0][2:0]            read_return;
  logic [1:0][63:0]           read_data;
  logic [1:0]                 macro_ce;
  logic [1:0]                 macro_we;
  logic [1:0][7:0]            macro_addr;
  logic [1:0][63:0]           macro_wdata;
  logic [1:0][63:0]           macro_rdata;

  // moves and credits
  logic [MAX_BANKS-1:0]       move_mask;
  logic                       move_accept;
  logic                       move_complete;
  logic [3:0]                 pending_bank;
  logic [1:0]                 b2h_present;
  logic [1:0]                 inbound_present;
  logic [1:0]                 reserve_ok;
  logic [1:0][9:0]            side_free;
  logic                       grant_valid;
  logic                       grant_side;

  // Each empty holding register loads its client's segment and data in every cycle, so
  // the client's valid reaches only the valid bit and not the clock gate.

  // free holding registers
  assign free_ready = ~free_hold_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_hold_valid_q <= '0;
    end else begin
      for (int c = 0; c < 6; c++) begin
        if (free_valid[c] && !free_hold_valid_q[c]) begin
          free_hold_valid_q[c] <= 1'b1;
        end else if (free_hold_taken[0][c] || free_hold_taken[1][c]) begin
          free_hold_valid_q[c] <= 1'b0;
        end
      end
    end
  end

  for (genvar c = 0; c < 6; c++) begin : g_free
    logic                free_clk;
    logic [SEG_BITS-1:0] seg_q;

    clock_gate u_free_gate (
      .clk(clk),
      .en(!free_hold_valid_q[c]),
      .test_en(scan_en),
      .gclk(free_clk)
    );

    always_ff @(posedge free_clk) begin
      seg_q <= free_seg[c];
    end

    assign free_hold_seg_q[c] = seg_q;
  end

  // client holding registers
  assign table_write_ready = ~write_hold_valid_q;
  assign table_read_ready = ~read_hold_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hold_valid_q <= '0;
      read_hold_valid_q <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (table_write_valid[c] && !write_hold_valid_q[c]) begin
          write_hold_valid_q[c] <= 1'b1;
        end else if (write_taken[0][c] || write_taken[1][c]) begin
          write_hold_valid_q[c] <= 1'b0;
        end
        if (table_read_valid[c] && !read_hold_valid_q[c]) begin
          read_hold_valid_q[c] <= 1'b1;
        end else if (read_taken[0][c] || read_taken[1][c]) begin
          read_hold_valid_q[c] <= 1'b0;
        end
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_client
    logic        write_clk;
    logic        read_request_clk;
    logic        read_clk;
    logic [SEG_BITS-1:0] write_seg_q;
    logic [SEG_BITS-1:0] read_seg_q;
    logic [63:0] write_data_q;
    logic [63:0] read_data_q;
    logic read_load;

    assign read_load = read_return[0][c] || read_return[1][c];

    clock_gate u_write_gate (
      .clk(clk),
      .en(!write_hold_valid_q[c]),
      .test_en(scan_en),
      .gclk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_seg_q <= table_write_seg[c];
      write_data_q <= table_write_data[c];
    end

    assign write_hold_seg_q[c] = write_seg_q;
    assign write_hold_data[c] = write_data_q;

    clock_gate u_read_request_gate (
      .clk(clk),
      .en(!read_hold_valid_q[c]),
      .test_en(scan_en),
      .gclk(read_request_clk)
    );

    always_ff @(posedge read_request_clk) begin
      read_seg_q <= table_read_seg[c];
    end

    assign read_hold_seg_q[c] = read_seg_q;

    // read return
    clock_gate u_read_gate (
      .clk(clk),
      .en(read_load),
      .test_en(scan_en),
      .gclk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data_q <= read_return[0][c] ? read_data[0] : read_data[1];
    end

    assign read_hold_data[c] = read_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_rvalid_q <= '0;
    end else begin
      read_rvalid_q <= read_return[0] | read_return[1];
    end
  end

  assign table_read_rvalid = read_rvalid_q;
  assign table_read_rdata = read_hold_data;
  assign table_write_done = write_done[0] | write_done[1];

  // banks
  for (genvar b = 0; b < MAX_BANKS; b++) begin : g_bank
    if (b < NUM_BANKS) begin : g_present
      bank_list u_list (
        .clk(clk),
        .rst_n(rst_n),
        .grant(grant_bank[b]),
        .push_issue(push_issue[b]),
        .push_done(push_done[b]),
        .push_slot(push_slot[b / 8]),
        .pop_issue(pop_issue[b]),
        .pop_return(pop_return[b]),
        .return_slot(return_slot[b / 8]),
        .free_count(free_count[b]),
        .grant_slot(grant_slot[b]),
        .head(head_slot[b]),
        .from_counter(from_counter[b]),
        .busy(busy[b]),
        .pop_wait(pop_wait[b]),
        .allocatable(allocatable[b]),
        .list_blocked(list_blocked[b])
      );
    end else begin : g_absent
      assign free_count[b] = '0;
      assign grant_slot[b] = '0;
      assign head_slot[b] = '0;
      assign from_counter[b] = 1'b0;
      assign busy[b] = 1'b0;
      assign pop_wait[b] = 1'b0;
      assign allocatable[b] = 1'b0;
      assign list_blocked[b] = 1'b0;
    end
  end

  // allocation
  alloc_select #(
    .NUM_BANKS(NUM_BANKS)
  ) u_alloc (
    .clk(clk),
    .rst_n(rst_n),
    .alloc_request(alloc_request),
    .alloc_b2h_side(alloc_b2h_side),
    .busy_banks(busy_banks),
    .bank_side(bank_side),
    .bank_leaving(bank_leaving),
    .move_mask(move_mask),
    .allocatable(allocatable),
    .list_blocked(list_blocked),
    .push_selected(push_selected),
    .grant_slot(grant_slot),
    .reserve_ok(reserve_ok),
    .start_hold(start_hold),
    .b2h_present(b2h_present),
    .inbound_present(inbound_present),
    .grant_bank(grant_bank),
    .alloc_grant(alloc_grant),
    .alloc_seg(alloc_seg),
    .grant_valid(grant_valid),
    .grant_side(grant_side)
  );

  // table macro ports, banks 0..7 on the low macro and 8..15 on the high one
  for (genvar h = 0; h < 2; h++) begin : g_half
    table_port #(
      .HALF(1'(h))
    ) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .pop_wait(pop_wait[h * 8 +: 8]),
      .head(head_slot[h * 8 +: 8]),
      .busy(busy[h * 8 +: 8]),
      .pop_issue(pop_issue[h * 8 +: 8]),
      .push_issue(push_issue[h * 8 +: 8]),
      .push_done(push_done[h * 8 +: 8]),
      .push_slot(push_slot[h]),
      .pop_return(pop_return[h * 8 +: 8]),
      .return_slot(return_slot[h]),
      .push_selected(push_selected[h * 8 +: 8]),
      .free_hold_valid(free_hold_valid_q),
      .free_hold_seg(free_hold_seg_q),
      .free_hold_taken(free_hold_taken[h]),
      .write_hold_valid(write_hold_valid_q),
      .write_hold_seg(write_hold_seg_q),
      .write_hold_data(write_hold_data),
      .read_hold_valid(read_hold_valid_q),
      .read_hold_seg(read_hold_seg_q),
      .write_taken(write_taken[h]),
      .read_taken(read_taken[h]),
      .write_done(write_done[h]),
      .read_return(read_return[h]),
      .read_data(read_data[h]),
      .macro_ce(macro_ce[h]),
      .macro_we(macro_we[h]),
      .macro_addr(macro_addr[h]),
      .macro_wdata(macro_wdata[h]),
      .macro_rdata(macro_rdata[h])
    );

    assign push_valid[h] = push_done[h * 8 +: 8] != '0;
  end

  always_comb begin
    push_bank = '0;
    for (int h = 0; h < 2; h++) begin
      for (int b = 0; b < 8; b++) begin
        if (push_done[h * 8 + b]) begin
          push_bank[h] = 4'(h * 8 + b);
        end
      end
    end
  end

  table_ram u_table_lo (
    .clk(clk),
    .scan_en(scan_en),
    .ce(macro_ce[0]),
    .we(macro_we[0]),
    .addr(macro_addr[0]),
    .wdata(macro_wdata[0]),
    .rdata(macro_rdata[0])
  );

  table_ram u_table_hi (
    .clk(clk),
    .scan_en(scan_en),
    .ce(macro_ce[1]),
    .we(macro_we[1]),
    .addr(macro_addr[1]),
    .wdata(macro_wdata[1]),
    .rdata(macro_rdata[1])
  );

  // moves
  bank_move #(
    .NUM_BANKS(NUM_BANKS)
  ) u_move (
    .clk(clk),
    .rst_n(rst_n),
    .move_request(move_request),
    .move_bank(move_bank),
    .move_side(move_side),
    .free_count(free_count),
    .busy(busy),
    .bank_side(bank_side),
    .bank_leaving(bank_leaving),
    .move_mask(move_mask),
    .accept(move_accept),
    .complete(move_complete),
    .pending_bank(pending_bank),
    .move_state(move_state),
    .move_refused(move_refused),
    .move_done(move_done)
  );

  // b2h segments freed on each side, by the side's stream-out port or by b2h itself
  logic [1:0][1:0] b2h_freed;
  logic            b2h_free_side;

  assign b2h_free_side = bank_side[free_seg[3][8:5]];

  always_comb begin
    for (int sd = 0; sd < 2; sd++) begin
      b2h_freed[sd] = 2'(free_valid[sd] && free_ready[sd])
                      + 2'(free_valid[3] && free_ready[3] && (b2h_free_side == sd[0]));
    end
  end

  // credits
  credit_sum #(
    .NUM_BANKS(NUM_BANKS)
  ) u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .bank_side(bank_side),
    .bank_leaving(bank_leaving),
    .free_count(free_count),
    .push_valid(push_valid),
    .push_bank(push_bank),
    .grant_valid(grant_valid),
    .grant_side(grant_side),
    .accept(move_accept),
    .complete(move_complete),
    .move_bank(pending_bank),
    .spare_held(spare_held),
    .packet_segments(packet_segments),
    .b2h_request(alloc_request[2]),
    .b2h_active(alloc_b2h_active),
    .b2h_side(alloc_b2h_side),
    .b2h_grant(alloc_grant[2]),
    .b2h_freed(b2h_freed),
    .reserve_ok(reserve_ok),
    .start_hold(start_hold),
    .b2h_present(b2h_present),
    .inbound_present(inbound_present),
    .side_free(side_free)
  );

  assign uas_free = side_free[0];
  assign pcie_free = side_free[1];
  assign bank_free = free_count;

  // invariants checked by the protocol models

  logic [511:0] allocated_q;
  logic [9:0]   counted_free [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_q <= '0;
    end else begin
      if (alloc_grant != '0) begin
        allocated_q[alloc_seg] <= 1'b1;
      end
      for (int c = 0; c < 6; c++) begin
        if (free_valid[c] && free_ready[c]) begin
          allocated_q[free_seg[c]] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int sd = 0; sd < 2; sd++) begin
      counted_free[sd] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if ((bank_side[b] == sd[0]) && !bank_leaving[b]) begin
          counted_free[sd] = counted_free[sd] + 10'(free_count[b]);
        end
      end
    end
  end

  segment_allocated_twice: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (alloc_grant != '0) |-> !allocated_q[alloc_seg]);

  for (genvar c = 0; c < 6; c++) begin : g_free_check
    free_of_free_segment: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      free_valid[c] && free_ready[c] |-> allocated_q[free_seg[c]]
                                          || (alloc_grant != '0 && alloc_seg == free_seg[c]));
  end

  one_grant_per_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(alloc_grant));

  grant_in_own_bank_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (alloc_grant != '0) |-> (32'(alloc_seg[8:5]) < NUM_BANKS));

  grant_from_leaving_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (alloc_grant != '0) |-> !bank_leaving[alloc_seg[8:5]]);

  grant_on_wrong_side: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    alloc_grant[0] |-> !bank_side[alloc_seg[8:5]]);

  list_operation_in_flight: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((grant_bank & ~from_counter & busy) == '0) && ((push_issue & busy) == '0));

  pop_read_waits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((pop_wait & ~pop_issue) == '0));

  credits_beyond_segments: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (uas_free <= 10'(NUM_BANKS * 32)) && (pcie_free <= 10'(NUM_BANKS * 32)));

  // The credits read 0 in reset, and the edge that ends the reset still samples them,
  // so the sampled reset is tested as well as the current one.
  credits_match_banks: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (rst_n !== 1'b1)
    || ((side_free[0] - 10'(grant_valid && !grant_side) == counted_free[0])
        && (side_free[1] - 10'(grant_valid && grant_side) == counted_free[1])));

endmodule
