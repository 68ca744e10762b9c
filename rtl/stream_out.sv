module stream_out import vailima_pkg::*; #(
  parameter logic SIDE = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  output logic [LINE_BITS-1:0]     out_tdata,
  output logic [LINE_BYTES-1:0]    out_tkeep,
  output logic                     out_tlast,
  output logic [7:0]               out_tid,
  output logic                     out_tvalid,
  input  logic                     out_tready,
  output logic                     request_valid,
  input  logic                     request_ready,
  output logic [3:0]               request_bank,
  output logic [LINE_ADDR_BITS-1:0] request_line,
  input  logic                     read_valid,
  input  logic [LINE_BITS-1:0]     read_data,
  output logic                     table_read_valid,
  input  logic                     table_read_ready,
  output logic [SEG_BITS-1:0]      table_read_seg,
  input  logic                     table_read_rvalid,
  input  logic [63:0]              table_read_rdata,
  output logic                     free_valid,
  input  logic                     free_ready,
  output logic [SEG_BITS-1:0]      free_seg,
  output logic [MAX_BANKS-1:0]     busy_banks,
  input  logic                     packet_valid,
  output logic                     packet_ready,
  input  logic [PKT_REC_BITS-1:0]  packet_record
);

  // segment queue entry: tag, keep code, packet last, last line, segment
  localparam int SEGMENT_BITS = 8 + 4 + 1 + 3 + SEG_BITS;
  // in-flight read: tag, keep code, packet last, segment end, segment
  localparam int READ_BITS = 8 + 4 + 1 + 1 + SEG_BITS;
  // transmit entry: tag, keep code, last, data
  localparam int BEAT_BITS = 8 + 4 + 1 + LINE_BITS;
  localparam int TRANSMIT_DEPTH = 8;
  localparam int FREE_DEPTH = 8;

  // outbound packet queue
  logic                    record_push_ready;
  logic                    record_valid;
  logic                    record_pop;
  logic [PKT_REC_BITS-1:0] record;
  logic [3:0]              record_count;

  fifo #(
    .WIDTH(PKT_REC_BITS),
    .DEPTH(8)
  ) u_packet_queue (
    .clk,
    .rst_n,
    .scan_en,
    .push_valid(packet_valid),
    .push_ready(record_push_ready),
    .push_data(packet_record),
    .pop_valid(record_valid),
    .pop_ready(record_pop),
    .pop_data(record),
    .count(record_count)
  );

  assign packet_ready = record_push_ready & rst_n;

  // record decode
  // Segments after the head and the last line index are (bytes - 1) / 128 and
  // ((bytes - 1) / 16) mod 8, built from short decrements to keep the path shallow.
  logic [PKT_BYTES_BITS-1:0] record_bytes;
  logic                      record_line_aligned;
  logic                      record_segment_aligned;
  logic [4:0]                record_segments_left;
  logic [2:0]                record_last_line;

  assign record_bytes = record[REC_BYTES_LSB +: PKT_BYTES_BITS];
  assign record_line_aligned = (record_bytes[3:0] == 4'd0);
  assign record_segment_aligned = record_line_aligned & (record_bytes[6:4] == 3'd0);
  assign record_segments_left = record_bytes[11:7] - {4'd0, record_segment_aligned};
  assign record_last_line = record_bytes[6:4] - {2'd0, record_line_aligned};

  // chain walk
  logic                segment_push_ready;
  logic                segment_push;
  logic [SEGMENT_BITS-1:0] segment_push_data;
  logic                walk_active_q;
  logic                walk_pushed_q;
  logic                walk_reading_q;
  logic [SEG_BITS-1:0] walk_seg_q;
  logic [4:0]          walk_left_q;
  logic [2:0]          walk_last_line_q;
  logic [3:0]          walk_keep_q;
  logic [7:0]          walk_tag_q;
  logic                walk_final;

  assign walk_final = (walk_left_q == '0);
  assign segment_push = walk_active_q & !walk_pushed_q & segment_push_ready;
  assign record_pop = record_valid & (!walk_active_q | (segment_push & walk_final));
  assign segment_push_data = {walk_tag_q, walk_keep_q, walk_final,
                              walk_final ? walk_last_line_q : 3'd7, walk_seg_q};

  // The next pointer is read while the segment enters the queue, and only once it
  // has, so a returning entry never overwrites a segment still waiting to be queued.
  assign table_read_valid = walk_active_q & !walk_final & !walk_reading_q
                          & (walk_pushed_q | segment_push_ready) & rst_n;
  assign table_read_seg = walk_seg_q;

  logic walk_gclk;

  clock_gate u_walk_gate (
    .clk,
    .en(record_pop),
    .test_en(scan_en),
    .gclk(walk_gclk)
  );

  always_ff @(posedge walk_gclk) begin
    walk_last_line_q <= record_last_line;
    walk_keep_q <= record_bytes[3:0];
    walk_tag_q <= record[REC_TAG_LSB +: 8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active_q <= 1'b0;
      walk_pushed_q <= 1'b0;
      walk_reading_q <= 1'b0;
      walk_seg_q <= '0;
      walk_left_q <= '0;
    end else begin
      if (record_pop) begin
        walk_active_q <= 1'b1;
        walk_pushed_q <= 1'b0;
        walk_reading_q <= 1'b0;
        walk_seg_q <= record[REC_HEAD_LSB +: SEG_BITS];
        walk_left_q <= record_segments_left;
      end else begin
        if (segment_push && walk_final) begin
          walk_active_q <= 1'b0;
        end
        if (segment_push) begin
          walk_pushed_q <= 1'b1;
        end
        if (table_read_valid && table_read_ready) begin
          walk_reading_q <= 1'b1;
        end
        if (table_read_rvalid) begin
          walk_pushed_q <= 1'b0;
          walk_reading_q <= 1'b0;
          walk_seg_q <= table_read_rdata[ENT_NEXT_LSB +: SEG_BITS];
          walk_left_q <= walk_left_q - 5'd1;
        end
      end
    end
  end

  // segment queue
  logic                    segment_valid;
  logic                    segment_pop;
  logic [SEGMENT_BITS-1:0] segment_head;
  logic [1:0]              segment_count;

  fifo #(
    .WIDTH(SEGMENT_BITS),
    .DEPTH(2)
  ) u_segment_queue (
    .clk,
    .rst_n,
    .scan_en,
    .push_valid(segment_push),
    .push_ready(segment_push_ready),
    .push_data(segment_push_data),
    .pop_valid(segment_valid),
    .pop_ready(segment_pop),
    .pop_data(segment_head),
    .count(segment_count)
  );

  // line reads
  logic                current_valid_q;
  logic [SEG_BITS-1:0] current_seg_q;
  logic [2:0]          current_line_q;
  logic [2:0]          current_last_line_q;
  logic                current_packet_last_q;
  logic [3:0]          current_keep_q;
  logic [7:0]          current_tag_q;
  logic                segment_done;
  logic                read_accept;
  logic                fill;
  logic [3:0]          reserved_q;
  logic [3:0]          free_reserved_q;
  logic                free_pop;

  // A read is issued only when the transmit fifo can hold every read in flight, and
  // a segment's last read only when the free queue can hold every pending release.
  assign segment_done = (current_line_q == current_last_line_q);
  assign request_valid = current_valid_q & (reserved_q < 4'(TRANSMIT_DEPTH))
                       & (!segment_done | (free_reserved_q < 4'(FREE_DEPTH))) & rst_n;
  assign request_bank = current_seg_q[8:5];
  assign request_line = {current_seg_q[4:0], current_line_q};
  assign read_accept = request_valid & request_ready;
  assign segment_pop = segment_valid & (!current_valid_q | (read_accept & segment_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
      current_seg_q <= '0;
      current_line_q <= '0;
    end else begin
      if (segment_pop) begin
        current_valid_q <= 1'b1;
        current_line_q <= '0;
        current_seg_q <= segment_head[SEG_BITS-1:0];
      end else if (read_accept) begin
        current_line_q <= current_line_q + 3'd1;
        if (segment_done) begin
          current_valid_q <= 1'b0;
        end
      end
    end
  end

  // The segment's attributes keep a hold multiplexer, because the crossbar grant
  // decides the pop and must not reach a clock gate's enable.
  always_ff @(posedge clk) begin
    if (segment_pop) begin
      {current_tag_q, current_keep_q, current_packet_last_q, current_last_line_q} <= segment_head[SEGMENT_BITS-1:SEG_BITS];
    end
  end

  // credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
      free_reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + {3'b0, read_accept} - {3'b0, fill};
      free_reserved_q <= free_reserved_q + {3'b0, read_accept & segment_done} - {3'b0, free_pop};
    end
  end

  // reads in flight
  logic                 inflight_push_ready;
  logic                 inflight_valid;
  logic [READ_BITS-1:0] inflight_head;
  logic [3:0]           inflight_count;
  logic [7:0]           return_tag;
  logic [3:0]           return_keep;
  logic                 return_last;
  logic                 return_segment_end;
  logic [SEG_BITS-1:0]  return_seg;

  fifo #(
    .WIDTH(READ_BITS),
    .DEPTH(TRANSMIT_DEPTH)
  ) u_inflight_queue (
    .clk,
    .rst_n,
    .scan_en,
    .push_valid(read_accept),
    .push_ready(inflight_push_ready),
    .push_data({current_tag_q, current_keep_q, current_packet_last_q & segment_done, segment_done, current_seg_q}),
    .pop_valid(inflight_valid),
    .pop_ready(read_valid),
    .pop_data(inflight_head),
    .count(inflight_count)
  );

  assign {return_tag, return_keep, return_last, return_segment_end, return_seg} = inflight_head;

  // segment release
  logic free_push_ready;
  logic free_queue_valid;
  logic [3:0] free_count;

  fifo #(
    .WIDTH(SEG_BITS),
    .DEPTH(FREE_DEPTH)
  ) u_free_queue (
    .clk,
    .rst_n,
    .scan_en,
    .push_valid(read_valid & return_segment_end),
    .push_ready(free_push_ready),
    .push_data(return_seg),
    .pop_valid(free_queue_valid),
    .pop_ready(free_ready),
    .pop_data(free_seg),
    .count(free_count)
  );

  assign free_valid = free_queue_valid & rst_n;
  assign free_pop = free_queue_valid & free_ready;

  // transmit fifo
  logic                 transmit_push;
  logic                 transmit_push_ready;
  logic                 transmit_valid;
  logic                 transmit_pop;
  logic [BEAT_BITS-1:0] transmit_head;
  logic [3:0]           transmit_count;
  logic                 output_load;

  assign output_load = !out_tvalid | out_tready;
  assign transmit_push = read_valid & (transmit_valid | !output_load);
  assign transmit_pop = transmit_valid & output_load;
  assign fill = output_load & (transmit_valid | read_valid);

  fifo #(
    .WIDTH(BEAT_BITS),
    .DEPTH(TRANSMIT_DEPTH)
  ) u_transmit_fifo (
    .clk,
    .rst_n,
    .scan_en,
    .push_valid(transmit_push),
    .push_ready(transmit_push_ready),
    .push_data({return_tag, return_keep, return_last, read_data}),
    .pop_valid(transmit_valid),
    .pop_ready(transmit_pop),
    .pop_data(transmit_head),
    .count(transmit_count)
  );

  // output register
  // A return bypasses the empty transmit fifo straight into the output register,
  // which keeps the request-to-tdata latency at five cycles.
  logic [BEAT_BITS-1:0]  next_beat;
  logic [7:0]            next_tag;
  logic [3:0]            next_keep_code;
  logic                  next_last;
  logic [LINE_BITS-1:0]  next_data;
  logic [LINE_BYTES-1:0] next_keep;
  logic                  output_gclk;
  logic                  output_valid_q;
  logic [LINE_BITS-1:0]  output_data_n_q;
  logic [LINE_BYTES-1:0] output_keep_n_q;
  logic                  output_last_q;
  logic [7:0]            output_tid_q;

  assign next_beat = transmit_valid ? transmit_head : {return_tag, return_keep, return_last, read_data};
  assign {next_tag, next_keep_code, next_last, next_data} = next_beat;

  // keep code 0 stands for a full last beat
  always_comb begin
    for (int i = 0; i < LINE_BYTES; i++) begin
      next_keep[i] = !next_last | (next_keep_code == 4'd0) | (4'(i) < next_keep_code);
    end
  end

  // The gate opens whenever a beat is ready, and tready only selects the load, since a
  // port input must not reach a clock gate's enable.
  clock_gate u_output_gate (
    .clk,
    .en(transmit_valid | read_valid | !rst_n),
    .test_en(scan_en),
    .gclk(output_gclk)
  );

  // Data and keep are held inverted, so the flops' inverted outputs drive the pins
  // without an inverter; their reset of all ones still reads as zero at the pins.
  always_ff @(posedge output_gclk) begin
    if (!rst_n) begin
      output_data_n_q <= '1;
      output_keep_n_q <= '1;
      output_last_q <= 1'b0;
      output_tid_q <= '0;
    end else if (output_load) begin
      output_data_n_q <= ~next_data;
      output_keep_n_q <= ~next_keep;
      output_last_q <= next_last;
      output_tid_q <= next_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
    end else begin
      output_valid_q <= transmit_valid | read_valid | (output_valid_q & !out_tready);
    end
  end

  assign out_tvalid = output_valid_q & rst_n;
  assign out_tdata = ~output_data_n_q;
  assign out_tkeep = ~output_keep_n_q;
  assign out_tlast = output_last_q;
  assign out_tid = output_tid_q;

  // allocation hint
  logic [MAX_BANKS-1:0] busy_banks_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_banks_q <= '0;
    end else begin
      busy_banks_q <= (current_valid_q ? (MAX_BANKS'(1) << current_seg_q[8:5]) : '0)
                    | (segment_valid ? (MAX_BANKS'(1) << segment_head[8:5]) : '0);
    end
  end

  assign busy_banks = busy_banks_q;

  // record and handshake rules
  // Properties are plain expressions with $past, because some synthesis front ends
  // read no sequences. Only narrow fields are compared, to keep the $past flops few.
  record_length_legal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(packet_valid && packet_ready)
    || (packet_record[REC_BYTES_LSB +: PKT_BYTES_BITS] != '0
        && packet_record[REC_BYTES_LSB +: PKT_BYTES_BITS] <= 13'(MAX_PKT_BYTES)));

  record_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(rst_n && packet_valid && !packet_ready)
    || (packet_valid && packet_record == $past(packet_record)));

  output_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(rst_n && out_tvalid && !out_tready)
    || (out_tvalid && {out_tkeep, out_tlast, out_tid} == $past({out_tkeep, out_tlast, out_tid})));

  request_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(rst_n && request_valid && !request_ready)
    || (request_valid && {request_bank, request_line} == $past({request_bank, request_line})));

  return_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !read_valid || inflight_valid);

  table_return_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !table_read_rvalid || walk_reading_q);

  chain_continues_on_side: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !table_read_rvalid || (!table_read_rdata[ENT_LAST_BIT] && table_read_rdata[ENT_SIDE_BIT] == SIDE));

  inflight_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !read_accept || inflight_push_ready);

  transmit_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !transmit_push || transmit_push_ready);

  free_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(read_valid && return_segment_end) || free_push_ready);

endmodule
