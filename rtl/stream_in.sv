module stream_in import vailima_pkg::*; #(
  parameter logic SIDE = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,
  input  logic [LINE_BITS-1:0]     in_tdata,
  input  logic [LINE_BYTES-1:0]    in_tkeep,
  input  logic                     in_tlast,
  input  logic [7:0]               in_tid,
  input  logic                     in_tvalid,
  output logic                     in_tready,
  output logic                     request_valid,
  input  logic                     request_ready,
  output logic [3:0]               request_bank,
  output logic [LINE_ADDR_BITS-1:0] request_line,
  output logic [LINE_BITS-1:0]     request_wdata,
  input  logic                     request_done,
  output logic                     alloc_request,
  input  logic                     alloc_grant,
  input  logic [SEG_BITS-1:0]      alloc_seg,
  output logic                     table_write_valid,
  input  logic                     table_write_ready,
  output logic [SEG_BITS-1:0]      table_write_seg,
  output logic [63:0]              table_write_data,
  input  logic                     table_write_done,
  output logic                     free_valid,
  input  logic                     free_ready,
  output logic [SEG_BITS-1:0]      free_seg,
  input  logic [MAX_BANKS-1:0]     bank_leaving,
  output logic [MAX_BANKS-1:0]     busy_banks,
  output logic                     spare_held,
  output logic [5:0]               packet_segments,
  input  logic                     start_hold,
  output logic                     packet_valid,
  input  logic                     packet_ready,
  output logic [PKT_REC_BITS-1:0]  packet_record,
  output logic                     packet_pushed
);

  localparam int BEAT_BITS = 8 + 1 + LINE_BYTES + LINE_BITS;

  // receive fifo
  logic                  receive_push_ready;
  logic                  receive_valid;
  logic                  receive_pop;
  logic [BEAT_BITS-1:0]  receive_data;
  logic [3:0]            receive_count;
  logic [LINE_BITS-1:0]  beat_data;
  logic [LINE_BYTES-1:0] beat_keep;
  logic                  beat_last;
  logic [7:0]            beat_tid;

  fifo #(
    .WIDTH(BEAT_BITS),
    .DEPTH(8)
  ) u_receive_fifo (
    .clk,
    .rst_n,
    .scan_en,
    .push_valid(in_tvalid),
    .push_ready(receive_push_ready),
    .push_data({in_tid, in_tlast, in_tkeep, in_tdata}),
    .pop_valid(receive_valid),
    .pop_ready(receive_pop),
    .pop_data(receive_data),
    .count(receive_count)
  );

  assign in_tready = receive_push_ready & rst_n;
  assign {beat_tid, beat_last, beat_keep, beat_data} = receive_data;

  // packet state
  logic                in_packet_q;
  logic                dropping_q;
  logic [2:0]          line_q;
  logic [4:0]          seg_count_q;
  logic [SEG_BITS-1:0] current_seg_q;
  logic [SEG_BITS-1:0] head_seg_q;
  logic [7:0]          tag_q;

  // spare segment
  logic                spare_valid_q;
  logic                spare_leaving_q;
  logic [SEG_BITS-1:0] spare_seg_q;
  logic                spare_take;
  logic                spare_release;

  // segment return
  logic                free_valid_q;
  logic [SEG_BITS-1:0] free_seg_q;

  // entry stage
  logic                entry_valid_q;
  logic                entry_close_q;
  logic                entry_error_q;
  logic [SEG_BITS-1:0] entry_seg_q;
  logic [SEG_BITS-1:0] entry_next_q;
  logic [SEG_BITS-1:0] entry_head_q;
  logic [7:0]          entry_tag_q;
  logic [2:0]          entry_line_q;
  logic [7:0]          entry_beat_q;
  logic [LINE_BYTES-1:0] entry_keep_q;
  logic [2:0]          entry_wait_q;
  logic                entry_go;

  // table write register
  logic                table_valid_q;
  logic                table_busy_q;
  logic                table_busy_close_q;
  logic [SEG_BITS-1:0] table_seg_q;
  logic [SEG_BITS-1:0] table_next_q;
  logic [7:0]          table_tag_q;
  logic [7:0]          table_bytes_q;
  logic                table_last_q;
  logic                table_issue;

  // pending packet record
  logic                    record_valid_q;
  logic [PKT_REC_BITS-1:0] record_n_q;
  logic [2:0]              record_wait_q;
  logic                    record_table_done_q;
  logic                    record_push;
  logic                    record_push_ready;
  logic                    record_leaving;

  // line writes granted but not yet done
  logic [2:0] writes_pending_q;
  logic [2:0] writes_pending_next;
  logic [2:0] writes_after_beat;

  // beat decode
  logic                first_beat;
  logic [SEG_BITS-1:0] beat_seg;
  logic [2:0]          beat_line;
  logic [7:0]          beat_tag;
  logic [7:0]          beat_index;
  logic                at_limit;
  logic                segment_end;
  logic                packet_close;
  logic                entry_event;
  logic                needs_spare;
  logic                start_held;
  logic                request_waiting_q;
  logic                beat_allowed;
  logic                write_valid;
  logic                write_accept;

  assign first_beat = !in_packet_q;
  assign beat_seg = first_beat ? spare_seg_q : current_seg_q;
  assign beat_line = first_beat ? 3'd0 : line_q;
  assign beat_tag = first_beat ? beat_tid : tag_q;
  assign beat_index = first_beat ? 8'd0 : {seg_count_q, line_q};

  // the 256th beat closes the packet at 4096 bytes unless it carries tlast
  assign at_limit = in_packet_q & (seg_count_q == 5'd31) & (line_q == 3'd7);
  assign segment_end = in_packet_q & (line_q == 3'd7) & !beat_last & !at_limit;
  assign packet_close = beat_last | at_limit;
  assign entry_event = segment_end | packet_close;
  assign needs_spare = first_beat | segment_end;

  // a beat waits for the spare it takes and for a free entry stage, and a first beat also for the
  // start hold. A request already presented to the crossbar stays until it is taken, so the hold
  // does not apply to it.
  assign start_held = first_beat & start_hold & !request_waiting_q;
  assign beat_allowed = (!needs_spare | spare_valid_q) & (!entry_event | !entry_valid_q | entry_go) & !start_held;
  assign write_valid = receive_valid & !dropping_q & beat_allowed;
  assign write_accept = write_valid & request_ready;
  assign receive_pop = receive_valid & (dropping_q | (beat_allowed & request_ready));

  assign request_valid = write_valid & rst_n;
  assign request_bank = beat_seg[8:5];
  assign request_line = {beat_seg[4:0], beat_line};
  assign request_wdata = beat_data;

  // request waiting at the crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_waiting_q <= 1'b0;
    end else begin
      request_waiting_q <= request_valid & !request_ready;
    end
  end

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      dropping_q <= 1'b0;
      line_q <= '0;
      seg_count_q <= '0;
      current_seg_q <= '0;
    end else begin
      if (receive_pop && dropping_q && beat_last) begin
        dropping_q <= 1'b0;
      end
      if (write_accept) begin
        line_q <= beat_line + 3'd1;
        if (first_beat) begin
          in_packet_q <= 1'b1;
          seg_count_q <= '0;
          current_seg_q <= spare_seg_q;
        end
        if (segment_end) begin
          seg_count_q <= seg_count_q + 5'd1;
          current_seg_q <= spare_seg_q;
        end
        if (packet_close) begin
          in_packet_q <= 1'b0;
          dropping_q <= !beat_last;
        end
      end
    end
  end

  // Segments that the packet in progress holds, for the b2h reserve. The count falls to 0 once the
  // closing beat is presented, so it is never above the true count in the cycle after the packet ends.
  logic [5:0] packet_segments_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_segments_q <= '0;
    end else begin
      packet_segments_q <= (in_packet_q && !(receive_valid && packet_close)) ? 6'(seg_count_q) + 6'd1 : 6'd0;
    end
  end

  assign packet_segments = packet_segments_q;

  // packet head and tag
  // Both load in every cycle outside a packet while a beat waits, so they hold the
  // first beat's values from its acceptance on without the crossbar grant in the enable.
  logic packet_gclk;

  clock_gate u_packet_gate (
    .clk,
    .en(!in_packet_q & receive_valid),
    .test_en(scan_en),
    .gclk(packet_gclk)
  );

  always_ff @(posedge packet_gclk) begin
    head_seg_q <= spare_seg_q;
    tag_q <= beat_tid;
  end

  // spare segment
  // A spare in a leaving bank is returned unless a beat is already presenting it
  // to the crossbar, so the request stays stable until accepted.
  assign spare_take = write_accept & needs_spare;
  assign spare_release = spare_valid_q & spare_leaving_q & !free_valid_q & !(write_valid & needs_spare);
  assign alloc_request = rst_n & !spare_valid_q & !alloc_grant;
  assign spare_held = spare_valid_q & !spare_leaving_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid_q <= 1'b0;
      spare_seg_q <= '0;
      spare_leaving_q <= 1'b0;
    end else begin
      if (alloc_grant) begin
        spare_valid_q <= 1'b1;
        spare_seg_q <= alloc_seg;
      end else if (spare_take || spare_release) begin
        spare_valid_q <= 1'b0;
      end
      if (alloc_grant) begin
        spare_leaving_q <= bank_leaving[alloc_seg[8:5]];
      end else begin
        spare_leaving_q <= bank_leaving[spare_seg_q[8:5]];
      end
    end
  end

  // segment return
  logic free_gclk;

  clock_gate u_free_gate (
    .clk,
    .en(spare_valid_q & spare_leaving_q & !free_valid_q),
    .test_en(scan_en),
    .gclk(free_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
    end else begin
      if (spare_release) begin
        free_valid_q <= 1'b1;
      end else if (free_ready) begin
        free_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge free_gclk) begin
    free_seg_q <= spare_seg_q;
  end

  assign free_valid = free_valid_q & rst_n;
  assign free_seg = free_seg_q;

  // line writes in flight
  assign writes_after_beat = writes_pending_q + 3'd1 - {2'b0, request_done};
  assign writes_pending_next = write_accept ? writes_after_beat : writes_pending_q - {2'b0, request_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_pending_q <= '0;
    end else begin
      writes_pending_q <= writes_pending_next;
    end
  end

  // entry stage
  logic [4:0]  keep_count;
  logic        keep_full;
  logic [7:0]  segment_bytes;
  logic [12:0] packet_bytes;

  assign entry_go = entry_valid_q & !table_valid_q & (!entry_close_q | !record_valid_q | record_leaving);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
      entry_wait_q <= '0;
    end else begin
      if (write_accept && entry_event) begin
        entry_valid_q <= 1'b1;
        entry_wait_q <= writes_after_beat;
      end else begin
        if (entry_go) begin
          entry_valid_q <= 1'b0;
        end
        if (request_done && entry_wait_q != '0) begin
          entry_wait_q <= entry_wait_q - 3'd1;
        end
      end
    end
  end

  // entry fields
  // The fields load the waiting beat in every cycle in which the stage is free or
  // emptying, since its acceptance depends on the crossbar grant.
  logic entry_gclk;

  clock_gate u_entry_gate (
    .clk,
    .en(receive_valid & (!entry_valid_q | entry_go)),
    .test_en(scan_en),
    .gclk(entry_gclk)
  );

  always_ff @(posedge entry_gclk) begin
    entry_close_q <= packet_close;
    entry_error_q <= at_limit & !beat_last;
    entry_seg_q <= beat_seg;
    entry_next_q <= segment_end ? spare_seg_q : '0;
    entry_head_q <= first_beat ? spare_seg_q : head_seg_q;
    entry_tag_q <= beat_tag;
    entry_line_q <= beat_line;
    entry_beat_q <= beat_index;
    entry_keep_q <= beat_last ? (beat_keep | {15'd0, beat_keep == '0}) : '1;
  end

  // byte count of the last beat
  // A malformed tkeep is counted by popcount, and an empty last beat as one byte, so
  // the record length always spans every segment of the chain.
  logic [1:0] pair_count [8];
  logic [2:0] quad_count [4];
  logic [3:0] octet_count [2];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_count[i] = {1'b0, entry_keep_q[2*i]} + {1'b0, entry_keep_q[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad_count[i] = {1'b0, pair_count[2*i]} + {1'b0, pair_count[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet_count[i] = {1'b0, quad_count[2*i]} + {1'b0, quad_count[2*i+1]};
    end
    keep_count = {1'b0, octet_count[0]} + {1'b0, octet_count[1]};
  end

  assign keep_full = &entry_keep_q;
  assign segment_bytes = {({1'b0, entry_line_q} + {3'b0, keep_full}), keep_count[3:0]};
  assign packet_bytes = {({1'b0, entry_beat_q} + {8'b0, keep_full}), keep_count[3:0]};

  // table write register, one write in flight
  assign table_write_valid = table_valid_q & !table_busy_q & rst_n;
  assign table_issue = table_write_valid & table_write_ready;
  assign table_write_seg = table_seg_q;

  always_comb begin
    table_write_data = '0;
    table_write_data[ENT_NEXT_LSB +: SEG_BITS] = table_next_q;
    table_write_data[ENT_TAG_LSB +: 8] = table_tag_q;
    table_write_data[ENT_BYTES_LSB +: 8] = table_bytes_q;
    table_write_data[ENT_SIDE_BIT] = SIDE;
    table_write_data[ENT_LAST_BIT] = table_last_q;
  end

  logic table_gclk;

  clock_gate u_table_gate (
    .clk,
    .en(entry_go),
    .test_en(scan_en),
    .gclk(table_gclk)
  );

  always_ff @(posedge table_gclk) begin
    table_seg_q <= entry_seg_q;
    table_next_q <= entry_next_q;
    table_tag_q <= entry_tag_q;
    table_bytes_q <= segment_bytes;
    table_last_q <= entry_close_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid_q <= 1'b0;
      table_busy_q <= 1'b0;
      table_busy_close_q <= 1'b0;
    end else begin
      if (entry_go) begin
        table_valid_q <= 1'b1;
      end else if (table_issue) begin
        table_valid_q <= 1'b0;
      end
      if (table_issue) begin
        table_busy_q <= 1'b1;
        table_busy_close_q <= table_last_q;
      end else if (table_write_done) begin
        table_busy_q <= 1'b0;
      end
    end
  end

  // pending packet record
  // The record waits for the done pulses of its own line writes and of its closing
  // table write, so h2b never reads a line or entry before it is written.
  assign record_push = record_valid_q & (record_wait_q == '0) & record_table_done_q;
  assign record_leaving = record_push & record_push_ready;

  logic record_gclk;

  clock_gate u_record_gate (
    .clk,
    .en(entry_go & entry_close_q),
    .test_en(scan_en),
    .gclk(record_gclk)
  );

  always_ff @(posedge record_gclk) begin
    record_n_q[REC_HEAD_LSB +: SEG_BITS] <= ~entry_head_q;
    record_n_q[REC_TAG_LSB +: 8] <= ~entry_tag_q;
    record_n_q[REC_BYTES_LSB +: PKT_BYTES_BITS] <= ~packet_bytes;
    record_n_q[REC_ERROR_BIT] <= ~entry_error_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
      record_wait_q <= '0;
      record_table_done_q <= 1'b0;
    end else begin
      if (entry_go && entry_close_q) begin
        record_valid_q <= 1'b1;
        record_wait_q <= entry_wait_q - {2'b0, request_done && entry_wait_q != '0};
        record_table_done_q <= 1'b0;
      end else begin
        if (record_leaving) begin
          record_valid_q <= 1'b0;
        end
        if (request_done && record_wait_q != '0) begin
          record_wait_q <= record_wait_q - 3'd1;
        end
        if (table_write_done && table_busy_close_q) begin
          record_table_done_q <= 1'b1;
        end
      end
    end
  end

  // inbound packet queue
  logic                    queue_valid;
  logic [3:0]              queue_count;

  fifo #(
    .WIDTH(PKT_REC_BITS),
    .DEPTH(8)
  ) u_packet_queue (
    .clk,
    .rst_n,
    .scan_en,
    .push_valid(record_push),
    .push_ready(record_push_ready),
    .push_data(~record_n_q),
    .pop_valid(queue_valid),
    .pop_ready(packet_ready),
    .pop_data(packet_record),
    .count(queue_count)
  );

  assign packet_valid = queue_valid & rst_n;
  assign packet_pushed = record_leaving;

  // allocation hint
  logic [MAX_BANKS-1:0] busy_banks_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_banks_q <= '0;
    end else begin
      busy_banks_q <= (MAX_BANKS'(in_packet_q) << current_seg_q[8:5])
                    | (MAX_BANKS'(spare_valid_q) << spare_seg_q[8:5]);
    end
  end

  assign busy_banks = busy_banks_q;

  // port rules
  // Properties are plain expressions with $past, because some synthesis front ends
  // read no sequences. Only narrow fields are compared, to keep the $past flops few.
  keep_full_on_body: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(in_tvalid && !in_tlast) || in_tkeep == '1);

  keep_contiguous_on_last: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(in_tvalid && in_tlast) || (in_tkeep != '0 && (in_tkeep & (in_tkeep + 16'd1)) == '0));

  // The host drops tvalid as soon as the shared port reset falls, two edges before rst_n
  // follows, so the raw reset excuses the rule as well.
  input_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1)
    !$past(rst_n && in_tvalid && !in_tready)
    || (in_tvalid && {in_tkeep, in_tlast, in_tid} == $past({in_tkeep, in_tlast, in_tid})));

  // handshakes with the crossbar and the buffer manager
  request_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(rst_n && request_valid && !request_ready)
    || (request_valid && {request_bank, request_line} == $past({request_bank, request_line})));

  grant_only_when_requested: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !alloc_grant || !spare_valid_q);

  done_only_when_pending: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !request_done || writes_pending_q != '0);

  pending_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !write_accept || writes_pending_q != 3'd7);

  table_done_only_when_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !table_write_done || table_busy_q);

endmodule
