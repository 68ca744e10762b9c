module b2h_mover import vailima_pkg::*; #(parameter int NUM_BANKS = 16) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_desc,
  input  logic [6:0] cmd_index,
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [1:0] cpl_status,
  output logic [6:0] cpl_index,
  output logic [15:0] cpl_id,
  output logic request_valid,
  input  logic request_ready,
  output logic [3:0] request_bank,
  output logic [7:0] request_line,
  output logic [127:0] request_wdata,
  input  logic request_done,
  output logic alloc_request,
  output logic alloc_active,
  output logic alloc_side,
  input  logic alloc_grant,
  input  logic [8:0] alloc_seg,
  output logic table_write_valid,
  input  logic table_write_ready,
  output logic [8:0] table_write_seg,
  output logic [63:0] table_write_data,
  input  logic table_write_done,
  output logic free_valid,
  input  logic free_ready,
  output logic [8:0] free_seg,
  output logic [15:0] busy_banks,
  input  logic [15:0] other_banks,
  output logic [1:0] out_packet_valid,
  input  logic [1:0] out_packet_ready,
  output logic [1:0][30:0] out_packet_record,
  output logic ar_valid,
  input  logic ar_ready,
  output logic [3:0] ar_id,
  output logic [39:0] ar_addr,
  output logic [7:0] ar_len,
  input  logic r_valid,
  output logic r_ready,
  input  logic [3:0] r_id,
  input  logic [127:0] r_data,
  input  logic [1:0] r_resp,
  input  logic r_last
);

  localparam int RING_DEPTH = B2H_RING_DEPTH;
  localparam int RING_BITS = $clog2(RING_DEPTH);
  localparam int CMD_DEPTH = 8;
  localparam int CMD_BITS = $clog2(CMD_DEPTH);
  localparam int SLOTS = 16;
  localparam int ALLOC_AHEAD = 8;
  localparam int WRITE_DEPTH = 4;
  localparam int WRITE_WIDTH = RING_BITS + 4 + LINE_ADDR_BITS + LINE_BITS;
  localparam int TRACK_DEPTH = 4;
  localparam int BIND_CHOICES = 6;

  typedef enum logic [1:0] {
    ISSUE_PACKET,
    ISSUE_PLAN,
    ISSUE_SIZE,
    ISSUE_SEND
  } issue_state_t;

  // descriptor fields
  logic [39:0] desc_addr;
  logic [23:0] desc_count;
  logic [7:0] desc_tag;
  logic desc_side;
  logic [2:0] desc_mps;
  logic [15:0] desc_id;

  assign desc_addr = cmd_desc[DESC_ADDR_LSB +: 40];
  assign desc_count = cmd_desc[DESC_COUNT_LSB +: 24];
  assign desc_tag = cmd_desc[DESC_TAG_LSB +: 8];
  assign desc_side = cmd_desc[DESC_SIDE_BIT];
  assign desc_mps = cmd_desc[DESC_MPS_LSB +: 3];
  assign desc_id = cmd_desc[DESC_ID_LSB +: 16];

  // command tracker
  logic running_q;
  logic [CMD_BITS:0] cmd_head_q;
  logic [CMD_BITS:0] cmd_tail_q;
  logic [6:0] cmd_ring_index_q [CMD_DEPTH];
  logic [15:0] cmd_id_q [CMD_DEPTH];
  logic [7:0] cmd_tag_q [CMD_DEPTH];
  logic [CMD_DEPTH-1:0] cmd_side_q;
  logic [6:0] cmd_tail_bytes_q [CMD_DEPTH];
  logic [CMD_DEPTH-1:0] cmd_error_q;
  logic [CMD_DEPTH-1:0] cmd_done_q;
  logic error_active_q;
  logic [CMD_BITS-1:0] cmd_head_slot;
  logic [CMD_BITS-1:0] cmd_tail_slot;
  logic [CMD_BITS:0] cmd_head_next;
  logic [CMD_BITS:0] cmd_tail_next;
  logic [CMD_DEPTH-1:0] cmd_write_q;
  logic cmd_room_q;
  logic cmd_accept;

  // completion output
  logic cpl_load;
  logic cpl_gclk;
  logic cpl_valid_q;
  logic [1:0] cpl_status_q;
  logic [6:0] cpl_index_n_q;
  logic [15:0] cpl_id_n_q;

  // current command
  logic cur_valid_q;
  logic [CMD_BITS-1:0] cur_slot_q;
  logic cur_side_q;
  logic [2:0] cur_mps_q;
  logic cur_errored;

  // issue planner
  issue_state_t issue_state_q;
  logic [27:0] issue_page_q;
  logic [7:0] issue_offset_q;
  logic issue_carry_q;
  logic [23:0] issue_remaining_q;
  logic packet_step;
  logic [12:0] packet_remaining_q;
  logic packet_final_q;
  logic [2:0] issue_line_q;
  logic [RING_BITS:0] issue_ring_q;
  logic [5:0] burst_beats_q;
  logic burst_end_q;
  logic [2:0] burst_segs_q;
  logic [2:0] burst_advance_q;
  logic [2:0] burst_line_next_q;
  logic [12:0] burst_sub_q;
  logic burst_cmd_end_q;
  logic [12:0] mps_bytes;
  logic packet_fits;
  logic [8:0] beats_boundary;
  logic [8:0] beats_packet;
  logic [8:0] beats_segment;
  logic [8:0] beats_limit;
  logic plan_end;
  logic [5:0] lines_end;
  logic [2:0] size_segs;
  logic [RING_BITS:0] segs_allocated;
  logic [2:0] segs_needed;
  logic segs_ready_q;
  logic issue_fire;
  logic packet_turn;
  logic page_gclk;
  logic issue_gclk;

  // burst slots
  logic [SLOTS-1:0] slot_busy_q;
  logic [RING_BITS-1:0] slot_ring_q [SLOTS];
  logic [2:0] slot_line_q [SLOTS];
  logic [CMD_BITS-1:0] slot_cmd_q [SLOTS];
  logic slot_free_any;
  logic [3:0] slot_free_index;
  logic slot_pick_valid_q;
  logic [3:0] slot_pick_q;

  // read address output
  logic ar_valid_q;
  logic [3:0] ar_id_q;
  logic [35:0] ar_addr_n_q;
  logic [7:0] ar_len_q;
  logic ar_gclk;

  // read data pipeline
  logic r_ready_q;
  logic r_accept;
  logic s1_valid_q;
  logic [RING_BITS-1:0] s1_ring_q;
  logic [2:0] s1_line_q;
  logic [CMD_BITS-1:0] s1_cmd_q;
  logic s1_bad_q;
  logic [LINE_BITS-1:0] s1_data_n_q;
  logic s1_gclk;
  logic s1_drop;
  logic [8:0] s1_seg;
  logic error_set;
  logic [CMD_BITS-1:0] error_cmd;

  // line writes
  logic write_push;
  logic write_push_ready;
  logic [WRITE_WIDTH-1:0] write_push_data;
  logic write_pop_valid;
  logic write_pop;
  logic [WRITE_WIDTH-1:0] write_pop_data;
  logic [$clog2(WRITE_DEPTH+1)-1:0] write_count;
  logic granted_push;
  logic granted_push_ready;
  logic granted_pop_valid;
  logic [RING_BITS-1:0] granted_ring;
  logic [$clog2(TRACK_DEPTH+1)-1:0] granted_count;

  // segment ring
  logic [RING_BITS:0] alloc_ptr_q;
  logic [8:0] ring_seg_q [RING_DEPTH];
  logic [RING_DEPTH-1:0] ring_last_q;
  logic [RING_DEPTH-1:0] ring_end_q;
  logic [CMD_BITS-1:0] ring_cmd_q [RING_DEPTH];
  logic [3:0] ring_lines_n_q [RING_DEPTH];
  logic [RING_DEPTH-1:0] ring_table_q;
  logic [RING_BITS-1:0] alloc_slot;
  logic alloc_step;
  logic [RING_BITS:0] alloc_ptr_next;
  logic [RING_BITS:0] packet_start_next;
  logic [RING_DEPTH-1:0] ring_write_n_q;
  logic ring_room_q;

  // binding of segments to entries at their first beat
  logic [RING_DEPTH-1:0] ring_bound_q;
  logic [RING_BITS:0] bind_ptr_q;
  logic [RING_BITS-1:0] bind_slot;
  logic bind_step;
  logic bind_pick_valid_q;
  logic [RING_BITS-1:0] bind_pick_q;
  logic [RING_BITS-1:0] bind_pick_next;
  logic [8:0] bind_pick_seg_next;
  logic [8:0] bind_pick_seg_q;
  logic s1_bind;
  logic s1_swap;
  logic [8:0] s1_own_seg;

  // allocation planner
  logic [23:0] alloc_remaining_q;
  logic [4:0] alloc_index_q;
  logic [4:0] alloc_index_last;
  logic alloc_small_q;
  logic [3:0] alloc_tail_lines_q;
  logic alloc_last;
  logic [3:0] alloc_lines;
  logic [RING_BITS:0] ring_used;
  logic [RING_BITS:0] alloc_ahead;
  logic alloc_base;
  logic [2:0] alloc_want;
  logic alloc_want_one_q;
  logic alloc_want_two_q;

  // table writes
  logic [RING_BITS:0] table_ptr_q;
  logic [RING_BITS-1:0] table_slot;
  logic [RING_BITS-1:0] table_next_slot;
  logic table_look;
  logic table_act_q;
  logic table_next_exists_q;
  logic table_errored_q;
  logic table_skip;
  logic table_load;
  logic table_valid_q;
  logic [8:0] table_seg_q;
  logic [8:0] table_next_q;
  logic [7:0] table_tag_q;
  logic [7:0] table_bytes_q;
  logic table_side_q;
  logic table_last_q;
  logic table_gclk;
  logic table_track_ready;
  logic table_pop_valid;
  logic [RING_BITS-1:0] table_done_ring;
  logic [$clog2(TRACK_DEPTH+1)-1:0] table_count;

  // handover and release
  logic retire_act_q;
  logic [RING_BITS:0] retire_ptr_q;
  logic [RING_BITS:0] packet_start_q;
  logic [RING_BITS-1:0] retire_slot;
  logic retire_exists_q;
  logic [8:0] retire_seg_q;
  logic [6:0] retire_bytes_q;
  logic retire_last_q;
  logic retire_end_q;
  logic [CMD_BITS-1:0] retire_cmd_q;
  logic retire_errored_q;
  logic retire_complete_q;
  logic [7:0] retire_tag_q;
  logic retire_side_q;
  logic [8:0] packet_head_q;
  logic [CMD_BITS-1:0] packet_cmd_q;
  logic [4:0] packet_segs_q;
  logic retire_first;
  logic retire_rewind;
  logic retire_free;
  logic retire_pass;
  logic retire_handover;
  logic retire_abort;
  logic out_room;
  logic [8:0] record_head;
  logic [4:0] record_segs;
  logic [12:0] record_bytes;
  logic done_set;
  logic [CMD_BITS-1:0] done_cmd;
  logic done_set_q;
  logic [CMD_BITS-1:0] done_cmd_q;
  logic quiescent_q;
  logic retire_gclk;

  // outputs to the stream ports and the free port
  logic [1:0] out_valid_q;
  logic [PKT_REC_BITS-1:0] out_record_q [2];
  logic free_valid_q;
  logic [8:0] free_seg_q;
  logic [3:0] write_bank_q;
  logic [15:0] busy_banks_q;

  // command acceptance
  assign cmd_head_slot = cmd_head_q[CMD_BITS-1:0];
  assign cmd_tail_slot = cmd_tail_q[CMD_BITS-1:0];
  assign cmd_ready = running_q && !cur_valid_q && cmd_room_q && !error_active_q;
  assign cmd_accept = cmd_valid && cmd_ready;
  assign cmd_head_next = cmd_head_q + {{CMD_BITS{1'b0}}, cpl_load};
  assign cmd_tail_next = cmd_tail_q + {{CMD_BITS{1'b0}}, cmd_accept};

  // write slot and room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_write_q <= CMD_DEPTH'(1);
      cmd_room_q <= 1'b1;
    end else begin
      if (cmd_accept) begin
        cmd_write_q <= {cmd_write_q[CMD_DEPTH-2:0], cmd_write_q[CMD_DEPTH-1]};
      end
      cmd_room_q <= (cmd_head_next[CMD_BITS-1:0] != cmd_tail_next[CMD_BITS-1:0])
                    || (cmd_head_next[CMD_BITS] == cmd_tail_next[CMD_BITS]);
    end
  end

  // command slots
  // the free slot at the tail loads the offered command in every cycle, and acceptance only moves the tail
  for (genvar i = 0; i < CMD_DEPTH; i++) begin : g_cmd
    logic slot_gclk;
    logic [6:0] ring_index_q;
    logic [15:0] id_q;
    logic [7:0] tag_q;
    logic side_q;
    logic [6:0] tail_bytes_q;

    clock_gate u_cg (
      .clk(clk),
      .en(cmd_write_q[i] & cmd_room_q),
      .test_en(scan_en),
      .gclk(slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      ring_index_q <= cmd_index;
      id_q <= desc_id;
      tag_q <= desc_tag;
      side_q <= desc_side;
      tail_bytes_q <= desc_count[6:0];
    end

    assign cmd_ring_index_q[i] = ring_index_q;
    assign cmd_id_q[i] = id_q;
    assign cmd_tag_q[i] = tag_q;
    assign cmd_side_q[i] = side_q;
    assign cmd_tail_bytes_q[i] = tail_bytes_q;
  end

  // command state and error flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      cmd_head_q <= '0;
      cmd_tail_q <= '0;
      cmd_error_q <= '0;
      cmd_done_q <= '0;
      error_active_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
      cmd_tail_q <= cmd_tail_next;
      cmd_head_q <= cmd_head_next;
      for (int i = 0; i < CMD_DEPTH; i++) begin
        if (cmd_accept && cmd_tail_slot == CMD_BITS'(i)) begin
          cmd_error_q[i] <= 1'b0;
          cmd_done_q[i] <= (desc_count == '0);
        end else begin
          if (error_set && error_cmd == CMD_BITS'(i)) begin
            cmd_error_q[i] <= 1'b1;
          end
          if (done_set_q && done_cmd_q == CMD_BITS'(i)) begin
            cmd_done_q[i] <= 1'b1;
          end
        end
      end
      error_active_q <= |(cmd_error_q & ~cmd_done_q);
    end
  end

  // completions in ring order
  assign cpl_load = (cmd_head_q != cmd_tail_q) && cmd_done_q[cmd_head_slot] && (!cpl_valid_q || cpl_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid_q <= 1'b0;
    end else begin
      if (cpl_load) begin
        cpl_valid_q <= 1'b1;
      end else if (cpl_ready) begin
        cpl_valid_q <= 1'b0;
      end
    end
  end

  clock_gate u_cpl_cg (
    .clk(clk),
    .en(cpl_load),
    .test_en(scan_en),
    .gclk(cpl_gclk)
  );

  always_ff @(posedge cpl_gclk) begin
    cpl_status_q <= cmd_error_q[cmd_head_slot] ? CPL_AXI_ERROR : CPL_OK;
    cpl_index_n_q <= ~cmd_ring_index_q[cmd_head_slot];
    cpl_id_n_q <= ~cmd_id_q[cmd_head_slot];
  end

  assign cpl_valid = cpl_valid_q;
  assign cpl_status = cpl_status_q;
  assign cpl_index = ~cpl_index_n_q;
  assign cpl_id = ~cpl_id_n_q;

  // packet and burst cutting
  assign cur_errored = cmd_error_q[cur_slot_q];
  assign mps_bytes = 13'd128 << cur_mps_q;
  assign packet_fits = issue_remaining_q <= {11'd0, mps_bytes};
  assign packet_step = cur_valid_q && (issue_state_q == ISSUE_PACKET) && !packet_fits;

  assign beats_boundary = 9'd256 - {1'b0, issue_offset_q};
  assign beats_packet = packet_remaining_q[12:4] + {8'd0, |packet_remaining_q[3:0]};
  assign beats_segment = 9'd32 - {6'd0, issue_line_q};
  assign beats_limit = (beats_boundary < beats_segment) ? beats_boundary : beats_segment;
  assign plan_end = beats_packet <= beats_limit;

  assign lines_end = {3'd0, issue_line_q} + burst_beats_q;
  assign size_segs = lines_end[5:3] + {2'd0, |lines_end[2:0]};

  assign segs_allocated = alloc_ptr_q - issue_ring_q;
  assign segs_needed = (issue_state_q == ISSUE_SIZE) ? size_segs : burst_segs_q;
  assign issue_fire = cur_valid_q && (issue_state_q == ISSUE_SEND) && !error_active_q && !cur_errored
                      && slot_pick_valid_q && segs_ready_q && (!ar_valid_q || ar_ready);

  always_comb begin
    slot_free_any = 1'b0;
    slot_free_index = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_busy_q[i]) begin
        slot_free_any = 1'b1;
        slot_free_index = 4'(i);
      end
    end
  end

  // the pick and the segment check lag by a cycle, which is safe because a burst is sent at most every third cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pick_valid_q <= 1'b0;
      slot_pick_q <= '0;
      segs_ready_q <= 1'b0;
    end else begin
      slot_pick_valid_q <= slot_free_any;
      slot_pick_q <= slot_free_index;
      case (segs_needed)
        3'd1: segs_ready_q <= segs_allocated != '0;
        3'd2: segs_ready_q <= segs_allocated[RING_BITS:1] != '0;
        3'd3: segs_ready_q <= (segs_allocated[RING_BITS:2] != '0) || (segs_allocated[1:0] == 2'd3);
        default: segs_ready_q <= segs_allocated[RING_BITS:2] != '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid_q <= 1'b0;
      cur_slot_q <= '0;
      cur_side_q <= 1'b0;
      cur_mps_q <= '0;
      issue_state_q <= ISSUE_PACKET;
      packet_remaining_q <= '0;
      packet_final_q <= 1'b0;
      issue_line_q <= '0;
      issue_ring_q <= '0;
      issue_offset_q <= '0;
      issue_carry_q <= 1'b0;
      burst_beats_q <= '0;
      burst_end_q <= 1'b0;
      burst_segs_q <= '0;
      burst_advance_q <= '0;
      burst_line_next_q <= '0;
      burst_sub_q <= '0;
      burst_cmd_end_q <= 1'b0;
    end else begin
      issue_carry_q <= 1'b0;
      if (cmd_accept) begin
        cur_valid_q <= (desc_count != '0);
        cur_slot_q <= cmd_tail_slot;
        cur_side_q <= desc_side;
        cur_mps_q <= (desc_mps > 3'd5) ? 3'd5 : desc_mps;
        issue_state_q <= ISSUE_PACKET;
        issue_line_q <= '0;
        issue_offset_q <= desc_addr[11:4];
      end else if (retire_abort) begin
        cur_valid_q <= 1'b0;
        issue_line_q <= '0;
        issue_ring_q <= alloc_ptr_q;
      end else if (cur_valid_q) begin
        case (issue_state_q)
          ISSUE_PACKET: begin
            packet_remaining_q <= packet_fits ? issue_remaining_q[12:0] : mps_bytes;
            packet_final_q <= packet_fits;
            issue_state_q <= ISSUE_PLAN;
          end
          ISSUE_PLAN: begin
            burst_beats_q <= plan_end ? beats_packet[5:0] : beats_limit[5:0];
            burst_end_q <= plan_end;
            issue_state_q <= ISSUE_SIZE;
          end
          ISSUE_SIZE: begin
            burst_segs_q <= size_segs;
            burst_advance_q <= burst_end_q ? size_segs : lines_end[5:3];
            burst_line_next_q <= burst_end_q ? 3'd0 : lines_end[2:0];
            burst_sub_q <= burst_end_q ? packet_remaining_q : {3'd0, burst_beats_q, 4'd0};
            burst_cmd_end_q <= burst_end_q && packet_final_q;
            issue_state_q <= ISSUE_SEND;
          end
          default: begin
            if (issue_fire) begin
              packet_remaining_q <= packet_remaining_q - burst_sub_q;
              issue_line_q <= burst_line_next_q;
              issue_ring_q <= issue_ring_q + {{(RING_BITS-2){1'b0}}, burst_advance_q};
              {issue_carry_q, issue_offset_q} <= {1'b0, issue_offset_q} + {3'd0, burst_beats_q};
              if (burst_cmd_end_q) begin
                cur_valid_q <= 1'b0;
              end
              issue_state_q <= burst_end_q ? ISSUE_PACKET : ISSUE_PLAN;
            end
          end
        endcase
      end
    end
  end

  // page and command byte count
  // a burst that ends on a 4 KB boundary moves the page one cycle later, well before the next burst is sent
  assign packet_turn = cur_valid_q && (issue_state_q == ISSUE_PACKET);

  clock_gate u_page_cg (
    .clk(clk),
    .en(cmd_accept | issue_carry_q),
    .test_en(scan_en),
    .gclk(page_gclk)
  );

  always_ff @(posedge page_gclk) begin
    issue_page_q <= cmd_accept ? desc_addr[39:12] : issue_page_q + 1'b1;
  end

  // the size compare stays out of the enable, so the count is clocked in every packet cycle
  clock_gate u_issue_cg (
    .clk(clk),
    .en(cmd_accept | packet_turn | !rst_n),
    .test_en(scan_en),
    .gclk(issue_gclk)
  );

  always_ff @(posedge issue_gclk) begin
    if (!rst_n) begin
      issue_remaining_q <= '0;
    end else if (cmd_accept) begin
      issue_remaining_q <= desc_count;
    end else if (packet_step) begin
      issue_remaining_q <= issue_remaining_q - {11'd0, mps_bytes};
    end
  end

  // read address register
  clock_gate u_ar_cg (
    .clk(clk),
    .en(issue_fire),
    .test_en(scan_en),
    .gclk(ar_gclk)
  );

  always_ff @(posedge ar_gclk) begin
    ar_id_q <= slot_pick_q;
    ar_addr_n_q <= ~{issue_page_q, issue_offset_q};
    ar_len_q <= {2'd0, burst_beats_q - 6'd1};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
    end else if (issue_fire) begin
      ar_valid_q <= 1'b1;
    end else if (ar_ready) begin
      ar_valid_q <= 1'b0;
    end
  end

  assign ar_valid = ar_valid_q;
  assign ar_id = ar_id_q;
  assign ar_addr = {~ar_addr_n_q, 4'd0};
  assign ar_len = ar_len_q;

  // burst slots
  assign r_accept = r_valid && r_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy_q <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (issue_fire && slot_pick_q == 4'(i)) begin
          slot_busy_q[i] <= 1'b1;
        end else if (r_accept && r_id == 4'(i) && r_last) begin
          slot_busy_q[i] <= 1'b0;
        end
      end
    end
  end

  // slot positions
  // the picked slot loads the next burst in every cycle while it is free, and a busy slot steps on its beats
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_load;
    logic slot_beat;
    logic slot_gclk;
    logic [RING_BITS-1:0] ring_q;
    logic [2:0] line_q;
    logic [CMD_BITS-1:0] cmd_q;

    assign slot_load = slot_pick_valid_q && (slot_pick_q == 4'(i)) && !slot_busy_q[i];
    assign slot_beat = r_accept && (r_id == 4'(i));

    clock_gate u_cg (
      .clk(clk),
      .en(slot_load | slot_beat),
      .test_en(scan_en),
      .gclk(slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      if (!slot_busy_q[i]) begin
        ring_q <= issue_ring_q[RING_BITS-1:0];
        line_q <= issue_line_q;
        cmd_q <= cur_slot_q;
      end else begin
        {ring_q, line_q} <= {ring_q, line_q} + 1'b1;
      end
    end

    assign slot_ring_q[i] = ring_q;
    assign slot_line_q[i] = line_q;
    assign slot_cmd_q[i] = cmd_q;
  end

  // beat register
  clock_gate u_beat_cg (
    .clk(clk),
    .en(r_accept),
    .test_en(scan_en),
    .gclk(s1_gclk)
  );

  always_ff @(posedge s1_gclk) begin
    s1_data_n_q <= ~r_data;
    s1_ring_q <= slot_ring_q[r_id];
    s1_line_q <= slot_line_q[r_id];
    s1_cmd_q <= slot_cmd_q[r_id];
    s1_bad_q <= (r_resp != RESP_OKAY);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      r_ready_q <= 1'b0;
    end else begin
      s1_valid_q <= r_accept;
      // the write queue must hold every beat already accepted, because the pipeline never stalls
      r_ready_q <= ({1'b0, write_count} + {3'd0, s1_valid_q} + {3'd0, r_accept}) <= 4'(WRITE_DEPTH - 1);
    end
  end

  assign r_ready = r_ready_q;

  // drop the beats of a failed command
  assign s1_drop = s1_bad_q || cmd_error_q[s1_cmd_q];
  assign error_set = s1_valid_q && s1_bad_q;
  assign error_cmd = s1_cmd_q;
  assign s1_own_seg = ring_seg_q[s1_ring_q];
  assign s1_bind = s1_valid_q && !s1_drop && !ring_bound_q[s1_ring_q];
  assign s1_swap = s1_bind && bind_pick_valid_q && (s1_ring_q == bind_slot) && (bind_pick_q != bind_slot);
  assign s1_seg = s1_swap ? bind_pick_seg_q : s1_own_seg;
  assign write_push = s1_valid_q && !s1_drop;
  assign write_push_data = {s1_ring_q, s1_seg, s1_line_q, ~s1_data_n_q};

  fifo #(
    .WIDTH(WRITE_WIDTH),
    .DEPTH(WRITE_DEPTH)
  ) u_write_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(write_push),
    .push_ready(write_push_ready),
    .push_data(write_push_data),
    .pop_valid(write_pop_valid),
    .pop_ready(write_pop),
    .pop_data(write_pop_data),
    .count(write_count)
  );

  // writer port
  assign request_valid = write_pop_valid && granted_push_ready;
  assign write_pop = request_ready && granted_push_ready;
  assign request_bank = write_pop_data[LINE_BITS + LINE_ADDR_BITS +: 4];
  assign request_line = write_pop_data[LINE_BITS +: LINE_ADDR_BITS];
  assign request_wdata = write_pop_data[LINE_BITS-1:0];
  assign granted_push = request_valid && request_ready;

  // ring slots of accepted line writes, popped as each grant is reported
  fifo #(
    .WIDTH(RING_BITS),
    .DEPTH(TRACK_DEPTH)
  ) u_granted_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(granted_push),
    .push_ready(granted_push_ready),
    .push_data(write_pop_data[WRITE_WIDTH-1 -: RING_BITS]),
    .pop_valid(granted_pop_valid),
    .pop_ready(request_done),
    .pop_data(granted_ring),
    .count(granted_count)
  );

  // allocation
  assign alloc_slot = alloc_ptr_q[RING_BITS-1:0];
  assign alloc_step = alloc_grant && !cmd_accept;
  assign alloc_ptr_next = alloc_ptr_q + {{RING_BITS{1'b0}}, alloc_step};
  assign alloc_index_last = 5'((6'd1 << cur_mps_q) - 6'd1);
  assign alloc_lines = alloc_small_q ? alloc_tail_lines_q : 4'd8;
  assign alloc_last = alloc_small_q || (alloc_index_q == alloc_index_last);

  assign ring_used = alloc_ptr_q - packet_start_q;
  assign alloc_ahead = alloc_ptr_q - issue_ring_q;
  assign alloc_base = cur_valid_q && !error_active_q && !cur_errored;
  assign alloc_want[0] = alloc_base && (alloc_remaining_q != '0)
                         && (ring_used < (RING_BITS+1)'(RING_DEPTH)) && (alloc_ahead < (RING_BITS+1)'(ALLOC_AHEAD));
  assign alloc_want[1] = alloc_base && !alloc_small_q
                         && (ring_used < (RING_BITS+1)'(RING_DEPTH - 1)) && (alloc_ahead < (RING_BITS+1)'(ALLOC_AHEAD - 1));
  assign alloc_want[2] = alloc_base && (alloc_remaining_q > 24'd256)
                         && (ring_used < (RING_BITS+1)'(RING_DEPTH - 2)) && (alloc_ahead < (RING_BITS+1)'(ALLOC_AHEAD - 2));
  // a grant answers the request of the cycle before, so the request drops with the grant that fills the need
  assign alloc_request = alloc_want_one_q && (!alloc_grant || alloc_want_two_q);
  assign alloc_side = cur_side_q;
  assign alloc_active = alloc_base && (alloc_remaining_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr_q <= '0;
      alloc_remaining_q <= '0;
      alloc_small_q <= 1'b0;
      alloc_tail_lines_q <= '0;
      alloc_index_q <= '0;
      alloc_want_one_q <= 1'b0;
      alloc_want_two_q <= 1'b0;
    end else begin
      alloc_ptr_q <= alloc_ptr_next;
      alloc_want_one_q <= alloc_grant ? alloc_want[1] : alloc_want[0];
      alloc_want_two_q <= alloc_grant ? alloc_want[2] : alloc_want[1];
      if (cmd_accept) begin
        alloc_remaining_q <= desc_count;
        alloc_small_q <= desc_count <= 24'd128;
        alloc_tail_lines_q <= (desc_count[6:0] == '0) ? 4'd8 : ({1'b0, desc_count[6:4]} + {3'd0, |desc_count[3:0]});
        alloc_index_q <= '0;
      end else if (alloc_grant) begin
        alloc_remaining_q <= alloc_small_q ? 24'd0 : alloc_remaining_q - 24'd128;
        alloc_small_q <= alloc_small_q || (alloc_remaining_q <= 24'd256);
        alloc_index_q <= alloc_last ? 5'd0 : alloc_index_q + 1'b1;
      end
    end
  end

  // segment ring write entry and room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write_n_q <= ~RING_DEPTH'(1);
      ring_room_q <= 1'b1;
    end else begin
      if (alloc_step) begin
        ring_write_n_q <= {ring_write_n_q[RING_DEPTH-2:0], ring_write_n_q[RING_DEPTH-1]};
      end
      ring_room_q <= (alloc_ptr_next - packet_start_next) != (RING_BITS+1)'(RING_DEPTH);
    end
  end

  // segment ring entries
  // the free entry at the allocation pointer loads the grant's fields in every cycle, and a grant only moves
  // the pointer
  for (genvar i = 0; i < RING_DEPTH; i++) begin : g_ring
    logic entry_gclk;
    logic seg_gclk;
    logic swap_in;
    logic swap_out;
    logic [8:0] seg_q;
    logic last_q;
    logic end_q;
    logic [CMD_BITS-1:0] cmd_q;

    clock_gate u_cg (
      .clk(clk),
      .en(!ring_write_n_q[i] & ring_room_q),
      .test_en(scan_en),
      .gclk(entry_gclk)
    );

    assign swap_in = s1_swap && (bind_slot == RING_BITS'(i));
    assign swap_out = s1_swap && (bind_pick_q == RING_BITS'(i));

    clock_gate u_seg_cg (
      .clk(clk),
      .en((!ring_write_n_q[i] & ring_room_q) | swap_in | swap_out),
      .test_en(scan_en),
      .gclk(seg_gclk)
    );

    always_ff @(posedge seg_gclk) begin
      seg_q <= swap_in ? bind_pick_seg_q : swap_out ? s1_own_seg : alloc_seg;
    end

    always_ff @(posedge entry_gclk) begin
      last_q <= alloc_last;
      end_q <= alloc_small_q;
      cmd_q <= cur_slot_q;
    end

    assign ring_seg_q[i] = seg_q;
    assign ring_last_q[i] = last_q;
    assign ring_end_q[i] = end_q;
    assign ring_cmd_q[i] = cmd_q;
  end

  // lines still to be granted and table entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_table_q <= '0;
      ring_bound_q <= '0;
      for (int i = 0; i < RING_DEPTH; i++) begin
        ring_lines_n_q[i] <= '1;
      end
    end else begin
      for (int i = 0; i < RING_DEPTH; i++) begin
        if (alloc_grant && alloc_slot == RING_BITS'(i)) begin
          ring_lines_n_q[i] <= ~alloc_lines;
          ring_table_q[i] <= 1'b0;
          ring_bound_q[i] <= 1'b0;
        end else begin
          if (s1_bind && s1_ring_q == RING_BITS'(i)) begin
            ring_bound_q[i] <= 1'b1;
          end
          if (request_done && granted_ring == RING_BITS'(i)) begin
            ring_lines_n_q[i] <= ring_lines_n_q[i] + 1'b1;
          end
          if (table_write_done && table_done_ring == RING_BITS'(i)) begin
            ring_table_q[i] <= 1'b1;
          end
        end
      end
    end
  end

  // segment binding
  // An entry's segment is fixed only by its first beat. That beat may take instead the segment of one
  // of the next five entries of the same command that are still unbound, in a bank that no reader
  // (the stream-out ports and h2b) is using, so that the write seldom meets a read of the same bank.
  // The choice is made a cycle ahead for the oldest unbound entry, and table entries are written only
  // for bound segments.
  assign bind_slot = bind_ptr_q[RING_BITS-1:0];
  assign bind_step = (bind_ptr_q != alloc_ptr_q) && (ring_bound_q[bind_slot] || cmd_error_q[ring_cmd_q[bind_slot]]
                                                    || (s1_bind && s1_ring_q == bind_slot));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bind_ptr_q <= '0;
      bind_pick_valid_q <= 1'b0;
      bind_pick_q <= '0;
    end else begin
      if (bind_step) begin
        bind_ptr_q <= bind_ptr_q + 1'b1;
      end
      bind_pick_valid_q <= !s1_bind && !bind_step && (bind_ptr_q != alloc_ptr_q) && !ring_bound_q[bind_slot];
      bind_pick_q <= bind_pick_next;
    end
  end

  // each choice's segment is read in parallel, so the pick selects among them and not through the ring
  always_comb begin
    bind_pick_next = bind_slot;
    bind_pick_seg_next = ring_seg_q[bind_slot];
    for (int k = BIND_CHOICES - 1; k >= 0; k--) begin
      logic [RING_BITS-1:0] c;
      logic [8:0] seg;
      c = bind_slot + RING_BITS'(k);
      seg = ring_seg_q[c];
      if (((alloc_ptr_q - bind_ptr_q) > (RING_BITS+1)'(k)) && !ring_bound_q[c]
          && (ring_cmd_q[c] == ring_cmd_q[bind_slot]) && !other_banks[seg[8:5]]) begin
        bind_pick_next = c;
        bind_pick_seg_next = seg;
      end
    end
  end

  always_ff @(posedge clk) begin
    bind_pick_seg_q <= bind_pick_seg_next;
  end

  // table entry writes once the next segment is known
  // an entry is looked up in one cycle and written or skipped in the next
  assign table_slot = table_ptr_q[RING_BITS-1:0];
  assign table_next_slot = table_slot + 1'b1;
  assign table_look = !table_act_q && !table_valid_q && (table_ptr_q != alloc_ptr_q)
                      && (ring_bound_q[table_slot] || cmd_error_q[ring_cmd_q[table_slot]]);
  assign table_skip = table_act_q && table_errored_q;
  assign table_load = table_act_q && !table_errored_q && (table_last_q || table_next_exists_q) && table_track_ready;

  clock_gate u_table_cg (
    .clk(clk),
    .en(table_look),
    .test_en(scan_en),
    .gclk(table_gclk)
  );

  always_ff @(posedge table_gclk) begin
    table_seg_q <= ring_seg_q[table_slot];
    table_next_q <= ring_last_q[table_slot] ? 9'd0 : ring_seg_q[table_next_slot];
    table_tag_q <= cmd_tag_q[ring_cmd_q[table_slot]];
    table_bytes_q <= (!ring_end_q[table_slot] || (cmd_tail_bytes_q[ring_cmd_q[table_slot]] == '0)) ? 8'd128
                     : {1'b0, cmd_tail_bytes_q[ring_cmd_q[table_slot]]};
    table_side_q <= cmd_side_q[ring_cmd_q[table_slot]];
    table_last_q <= ring_last_q[table_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ptr_q <= '0;
      table_act_q <= 1'b0;
      table_next_exists_q <= 1'b0;
      table_errored_q <= 1'b0;
      table_valid_q <= 1'b0;
    end else begin
      table_act_q <= table_look;
      if (table_look) begin
        table_next_exists_q <= ((table_ptr_q + 1'b1) != alloc_ptr_q) && ring_bound_q[table_next_slot];
        table_errored_q <= cmd_error_q[ring_cmd_q[table_slot]];
      end
      if (table_load || table_skip) begin
        table_ptr_q <= table_ptr_q + 1'b1;
      end
      if (table_load) begin
        table_valid_q <= 1'b1;
      end else if (table_write_ready) begin
        table_valid_q <= 1'b0;
      end
    end
  end

  always_comb begin
    table_write_data = '0;
    table_write_data[ENT_NEXT_LSB +: SEG_BITS] = table_next_q;
    table_write_data[ENT_TAG_LSB +: 8] = table_tag_q;
    table_write_data[ENT_BYTES_LSB +: 8] = table_bytes_q;
    table_write_data[ENT_SIDE_BIT] = table_side_q;
    table_write_data[ENT_LAST_BIT] = table_last_q;
  end

  assign table_write_valid = table_valid_q;
  assign table_write_seg = table_seg_q;

  // ring slots of table writes in flight, completed in order
  fifo #(
    .WIDTH(RING_BITS),
    .DEPTH(TRACK_DEPTH)
  ) u_table_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(table_load),
    .push_ready(table_track_ready),
    .push_data(table_slot),
    .pop_valid(table_pop_valid),
    .pop_ready(table_write_done),
    .pop_data(table_done_ring),
    .count(table_count)
  );

  // nothing in flight that could touch a segment of a failed command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiescent_q <= 1'b0;
    end else begin
      quiescent_q <= (slot_busy_q == '0) && !issue_fire && !ar_valid_q && !r_accept && !s1_valid_q
                     && (write_count == '0) && (granted_count == '0)
                     && !table_load && !table_valid_q && (table_count == '0)
                     && !alloc_request && !alloc_grant;
    end
  end

  // handover and release of ring entries
  // an entry is loaded in one cycle and acted on in the next, so one entry passes every second cycle
  assign retire_slot = retire_ptr_q[RING_BITS-1:0];
  assign retire_first = retire_ptr_q == packet_start_q;
  assign out_room = !out_valid_q[retire_side_q] || out_packet_ready[retire_side_q];
  assign retire_rewind = retire_act_q && !retire_first && cmd_error_q[packet_cmd_q];
  assign retire_free = retire_act_q && !retire_rewind && retire_exists_q && retire_errored_q && quiescent_q
                     && (table_ptr_q != retire_ptr_q) && (!free_valid_q || free_ready);
  assign retire_pass = retire_act_q && !retire_rewind && retire_exists_q && !retire_errored_q && retire_complete_q
                     && (!retire_last_q || out_room);
  assign retire_handover = retire_pass && retire_last_q;
  assign retire_abort = retire_act_q && retire_first && (retire_ptr_q == alloc_ptr_q) && cur_valid_q && cur_errored
                      && quiescent_q;
  assign done_set = ((retire_handover || retire_free) && retire_end_q) || retire_abort;
  assign done_cmd = retire_abort ? cur_slot_q : retire_cmd_q;
  assign packet_start_next = (retire_free || retire_handover) ? retire_ptr_q + 1'b1 : packet_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_set_q <= 1'b0;
      done_cmd_q <= '0;
    end else begin
      done_set_q <= done_set;
      done_cmd_q <= done_cmd;
    end
  end

  assign record_head = retire_first ? retire_seg_q : packet_head_q;
  assign record_segs = retire_first ? 5'd0 : packet_segs_q;
  assign record_bytes = (retire_bytes_q == '0) ? {({1'b0, record_segs} + 6'd1), 7'd0} : {1'b0, record_segs, retire_bytes_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_act_q <= 1'b0;
      retire_ptr_q <= '0;
      packet_start_q <= '0;
      retire_exists_q <= 1'b0;
      packet_head_q <= '0;
      packet_cmd_q <= '0;
      packet_segs_q <= '0;
    end else begin
      retire_act_q <= !retire_act_q;
      if (!retire_act_q) begin
        retire_exists_q <= retire_ptr_q != alloc_ptr_q;
      end
      if (retire_rewind) begin
        retire_ptr_q <= packet_start_q;
      end else if (retire_free || retire_pass) begin
        retire_ptr_q <= retire_ptr_q + 1'b1;
      end
      packet_start_q <= packet_start_next;
      if (retire_pass && !retire_last_q) begin
        if (retire_first) begin
          packet_head_q <= retire_seg_q;
          packet_cmd_q <= retire_cmd_q;
          packet_segs_q <= 5'd1;
        end else begin
          packet_segs_q <= packet_segs_q + 1'b1;
        end
      end
    end
  end

  // retired entry, loaded every second cycle
  clock_gate u_retire_cg (
    .clk(clk),
    .en(!retire_act_q),
    .test_en(scan_en),
    .gclk(retire_gclk)
  );

  always_ff @(posedge retire_gclk) begin
    retire_seg_q <= ring_seg_q[retire_slot];
    retire_bytes_q <= ring_end_q[retire_slot] ? cmd_tail_bytes_q[ring_cmd_q[retire_slot]] : 7'd0;
    retire_last_q <= ring_last_q[retire_slot];
    retire_end_q <= ring_end_q[retire_slot];
    retire_cmd_q <= ring_cmd_q[retire_slot];
    retire_errored_q <= cmd_error_q[ring_cmd_q[retire_slot]];
    retire_complete_q <= (ring_lines_n_q[retire_slot] == '1) && ring_table_q[retire_slot];
    retire_tag_q <= cmd_tag_q[ring_cmd_q[retire_slot]];
    retire_side_q <= cmd_side_q[ring_cmd_q[retire_slot]];
  end

  // packet records and frees
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= '0;
      free_valid_q <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (retire_handover && retire_side_q == 1'(s)) begin
          out_valid_q[s] <= 1'b1;
        end else if (out_packet_ready[s]) begin
          out_valid_q[s] <= 1'b0;
        end
      end
      if (retire_free) begin
        free_valid_q <= 1'b1;
      end else if (free_ready) begin
        free_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_free) begin
      free_seg_q <= retire_seg_q;
    end
  end

  // a record loads on each last entry of its side that finds the output free, whether or not the entry
  // is handed over, which keeps the enable off the completion and error terms
  for (genvar s = 0; s < 2; s++) begin : g_record
    logic record_gclk;
    logic [PKT_REC_BITS-1:0] record_n_q;

    clock_gate u_cg (
      .clk(clk),
      .en(retire_act_q & retire_exists_q & retire_last_q & (retire_side_q == 1'(s))
          & (!out_valid_q[s] | out_packet_ready[s])),
      .test_en(scan_en),
      .gclk(record_gclk)
    );

    always_ff @(posedge record_gclk) begin
      record_n_q[REC_HEAD_LSB +: SEG_BITS] <= ~record_head;
      record_n_q[REC_TAG_LSB +: 8] <= ~retire_tag_q;
      record_n_q[REC_BYTES_LSB +: PKT_BYTES_BITS] <= ~record_bytes;
      record_n_q[REC_ERROR_BIT] <= 1'b1;
    end

    assign out_record_q[s] = ~record_n_q;
  end

  assign out_packet_valid = out_valid_q;
  assign out_packet_record[0] = out_record_q[0];
  assign out_packet_record[1] = out_record_q[1];
  assign free_valid = free_valid_q;
  assign free_seg = free_seg_q;

  // banks in use for the allocation of other writers: the bank written now and the bank of the
  // oldest unbound entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank_q <= '0;
      busy_banks_q <= '0;
    end else begin
      if (write_push) begin
        write_bank_q <= s1_seg[8:5];
      end
      busy_banks_q <= ((s1_valid_q || write_pop_valid) ? (16'd1 << write_bank_q) : 16'd0)
                      | ((bind_ptr_q != alloc_ptr_q) ? (16'd1 << ring_seg_q[bind_slot][8:5]) : 16'd0);
    end
  end

  assign busy_banks = busy_banks_q;

  // invariants
  logic [3:0] granted_lines;
  logic [8:0] packet_start_seg;

  assign granted_lines = ~ring_lines_n_q[granted_ring];
  assign packet_start_seg = ring_seg_q[packet_start_q[RING_BITS-1:0]];

  line_written_once: assert property (@(posedge clk) rst_n !== 1'b1
    || (request_done -> granted_pop_valid && (granted_lines != '0)));
  table_written_once: assert property (@(posedge clk) rst_n !== 1'b1
    || (table_write_done -> table_pop_valid && !ring_table_q[table_done_ring]));
  write_queue_room: assert property (@(posedge clk) rst_n !== 1'b1
    || (write_push -> write_push_ready));
  slot_idle_at_issue: assert property (@(posedge clk) rst_n !== 1'b1
    || (issue_fire -> !slot_busy_q[slot_pick_q]));
  slot_busy_at_beat: assert property (@(posedge clk) rst_n !== 1'b1
    || (r_accept -> slot_busy_q[r_id]));
  no_4k_crossing: assert property (@(posedge clk) rst_n !== 1'b1
    || (ar_valid_q -> ({1'b0, ~ar_addr_n_q[7:0]} + {1'b0, ar_len_q}) < 9'd256 && ar_len_q < 8'd32));
  grant_requested: assert property (@(posedge clk) rst_n !== 1'b1
    || (alloc_grant -> $past(alloc_request) && (ring_used < (RING_BITS+1)'(RING_DEPTH))));
  grant_in_range: assert property (@(posedge clk) rst_n !== 1'b1
    || (alloc_grant -> 32'(alloc_seg[8:5]) < NUM_BANKS));
  handover_in_order: assert property (@(posedge clk) rst_n !== 1'b1
    || (retire_handover -> (record_head == packet_start_seg)
                         && ((retire_ptr_q - packet_start_q) == (RING_BITS+1)'(record_segs))));
  free_when_idle: assert property (@(posedge clk) rst_n !== 1'b1
    || (retire_free -> (slot_busy_q == '0) && (granted_count == '0) && (table_count == '0)));

endmodule
