module h2b_writer import vailima_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // packets and segments from the walker
  input  logic packet_valid,
  output logic packet_ready,
  input  logic [53:0] packet_data,
  input  logic segment_valid,
  output logic segment_ready,
  input  logic [11:0] segment_data,
  // crossbar reader port
  output logic request_valid,
  input  logic request_ready,
  output logic [3:0] request_bank,
  output logic [7:0] request_line,
  input  logic read_valid,
  input  logic [127:0] read_data,
  // burst events to the contexts
  output logic burst_open,
  output logic [4:0] burst_open_ctx,
  output logic burst_done,
  output logic [4:0] burst_done_ctx,
  output logic burst_done_error,
  // segment release
  input  logic drop_free_valid,
  output logic drop_free_ready,
  input  logic [8:0] drop_free_seg,
  output logic free_valid,
  input  logic free_ready,
  output logic [8:0] free_seg,
  // axi write side
  output logic aw_valid,
  input  logic aw_ready,
  output logic [3:0] aw_id,
  output logic [39:0] aw_addr,
  output logic [7:0] aw_len,
  input  logic aw_taken,
  output logic w_valid,
  input  logic w_ready,
  output logic [127:0] w_data,
  output logic [15:0] w_strb,
  output logic w_last,
  input  logic b_valid,
  output logic b_ready,
  input  logic [3:0] b_id,
  input  logic [1:0] b_resp
);

  localparam int SLOTS = 16;
  localparam int RELEASE_DEPTH = 4;

  // burst slots, one per AWID
  logic [SLOTS-1:0] slot_busy_q;
  logic [SLOTS-1:0][4:0] slot_ctx;
  logic slot_available;
  logic [3:0] slot_free;

  always_comb begin
    slot_free = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_busy_q[i]) begin
        slot_free = 4'(i);
      end
    end
  end

  assign slot_available = !(&slot_busy_q);

  // burst planning
  logic plan_loaded_q;
  logic plan_length_valid_q;
  logic [4:0] plan_ctx_q;
  logic [35:0] plan_addr_q;
  logic [8:0] plan_lines_q;
  logic [3:0] plan_tail_q;
  logic [5:0] plan_length_q;
  logic [8:0] lines_to_boundary;
  logic [8:0] length_limit;
  logic plan_final;
  logic plan_issue;
  logic aw_free;
  logic burst_queue_ready;
  logic [12:0] packet_bytes;
  logic plan_take;
  logic plan_step;
  logic packet_gclk;
  logic position_gclk;
  logic length_gclk;

  logic aw_valid_q;
  logic [3:0] aw_id_n_q;
  logic [35:0] aw_addr_n_q;
  logic [4:0] aw_len_n_q;
  logic aw_gclk;

  assign packet_bytes = packet_data[12:0];
  assign packet_ready = !plan_loaded_q;
  assign lines_to_boundary = 9'd256 - {1'b0, plan_addr_q[7:0]};
  assign length_limit = (lines_to_boundary < plan_lines_q) ? lines_to_boundary : plan_lines_q;
  assign plan_final = (plan_lines_q == {3'b0, plan_length_q});
  assign aw_free = !aw_valid_q | aw_ready;
  assign plan_issue = plan_length_valid_q & slot_available & aw_free & burst_queue_ready;

  // A burst takes two cycles to plan: its length from the address and the
  // lines left, then the slot, the AW and the address step.
  assign plan_take = !plan_loaded_q & packet_valid;
  assign plan_step = plan_loaded_q & !plan_length_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_loaded_q <= 1'b0;
      plan_length_valid_q <= 1'b0;
    end else begin
      if (plan_take) begin
        plan_loaded_q <= 1'b1;
      end else if (plan_step) begin
        plan_length_valid_q <= 1'b1;
      end else if (plan_issue) begin
        plan_length_valid_q <= 1'b0;
        if (plan_final) begin
          plan_loaded_q <= 1'b0;
        end
      end
    end
  end

  // plan registers
  clock_gate u_cg_packet (
    .clk(clk),
    .en(plan_take),
    .test_en(scan_en),
    .gclk(packet_gclk)
  );

  always_ff @(posedge packet_gclk) begin
    plan_ctx_q <= packet_data[53:49];
    plan_tail_q <= packet_bytes[3:0];
  end

  clock_gate u_cg_position (
    .clk(clk),
    .en(plan_take | plan_issue),
    .test_en(scan_en),
    .gclk(position_gclk)
  );

  always_ff @(posedge position_gclk) begin
    if (plan_take) begin
      plan_addr_q <= packet_data[48:13];
      plan_lines_q <= 9'((14'(packet_bytes) + 14'd15) >> 4);
    end else begin
      plan_addr_q <= plan_addr_q + 36'(plan_length_q);
      plan_lines_q <= plan_lines_q - 9'(plan_length_q);
    end
  end

  clock_gate u_cg_length (
    .clk(clk),
    .en(plan_step),
    .test_en(scan_en),
    .gclk(length_gclk)
  );

  always_ff @(posedge length_gclk) begin
    plan_length_q <= (length_limit > 9'd32) ? 6'd32 : length_limit[5:0];
  end

  // every burst but a packet's last holds the context open; the packet itself
  // did so until its last burst opened
  assign burst_open = plan_issue & !plan_final;
  assign burst_open_ctx = plan_ctx_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
    end else if (plan_issue) begin
      aw_valid_q <= 1'b1;
    end else if (aw_ready) begin
      aw_valid_q <= 1'b0;
    end
  end

  clock_gate u_cg_aw (
    .clk(clk),
    .en(plan_issue),
    .test_en(scan_en),
    .gclk(aw_gclk)
  );

  // The AW register holds the request inverted, so the plan's inverted outputs load it and
  // its own drive the AXI address queue.
  always_ff @(posedge aw_gclk) begin
    aw_id_n_q <= ~slot_free;
    aw_addr_n_q <= ~plan_addr_q;
    aw_len_n_q <= ~5'(plan_length_q - 6'd1);
  end

  assign aw_valid = aw_valid_q;
  assign aw_id = ~aw_id_n_q;
  assign aw_addr = {~aw_addr_n_q, 4'd0};
  assign aw_len = {3'b0, ~aw_len_n_q};

  // bursts waiting for their lines: {length - 1, final, tail}
  logic burst_valid;
  logic burst_pop;
  logic [9:0] burst_data;
  logic [2:0] burst_count;
  logic [4:0] burst_last_beat;
  logic burst_is_final;
  logic [3:0] burst_tail;

  fifo #(.WIDTH(10), .DEPTH(4)) u_bursts (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(plan_issue),
    .push_ready(burst_queue_ready),
    .push_data({5'(plan_length_q - 6'd1), plan_final, plan_tail_q}),
    .pop_valid(burst_valid),
    .pop_ready(burst_pop),
    .pop_data(burst_data),
    .count(burst_count)
  );

  assign burst_last_beat = burst_data[9:5];
  assign burst_is_final = burst_data[4];
  assign burst_tail = burst_data[3:0];

  // burst numbers, modulo 32, of the burst being read and of the next AW to be taken at the port
  logic [4:0] read_burst_q;
  logic [4:0] aw_burst_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_burst_q <= '0;
      aw_burst_q <= '0;
    end else begin
      read_burst_q <= read_burst_q + 5'(burst_pop);
      aw_burst_q <= aw_burst_q + 5'(aw_taken);
    end
  end

  // line reads
  // Each read becomes a W beat without a handshake when it returns, so a read
  // is issued only while the W FIFO reserves room for every read in flight.
  logic request_valid_q;
  logic [3:0] request_bank_q;
  logic [7:0] request_line_q;
  logic [4:0] beat_q;
  logic [2:0] line_q;
  logic info_ready;
  logic info_valid;
  logic [20:0] info_data;
  logic [3:0] info_count;
  logic release_room;
  logic issue;
  logic beat_last;
  logic line_last;
  logic [8:0] segment;

  assign segment = segment_data[11:3];
  assign beat_last = (beat_q == burst_last_beat);
  assign line_last = (line_q == segment_data[2:0]);
  assign issue = burst_valid & segment_valid & info_ready & w_ready & (!request_valid_q | request_ready)
                 & (!line_last | release_room);
  assign burst_pop = issue & beat_last;
  assign segment_ready = issue & line_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_bank_q <= '0;
      request_line_q <= '0;
      beat_q <= '0;
      line_q <= '0;
    end else begin
      if (issue) begin
        request_valid_q <= 1'b1;
        request_bank_q <= segment[8:5];
        request_line_q <= {segment[4:0], line_q};
        beat_q <= beat_last ? 5'd0 : beat_q + 5'd1;
        line_q <= line_last ? 3'd0 : line_q + 3'd1;
      end else if (request_ready) begin
        request_valid_q <= 1'b0;
      end
    end
  end

  assign request_valid = request_valid_q;
  assign request_bank = request_bank_q;
  assign request_line = request_line_q;

  // beat attributes of the reads in flight: {burst, segment end, segment, last, packet end, tail}
  fifo #(.WIDTH(21), .DEPTH(8)) u_info (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(issue),
    .push_ready(info_ready),
    .push_data({read_burst_q, line_last, segment, beat_last, burst_is_final & beat_last, burst_tail}),
    .pop_valid(info_valid),
    .pop_ready(read_valid),
    .pop_data(info_data),
    .count(info_count)
  );

  // W register
  logic w_valid_q;
  logic w_last_n_q;
  logic [15:0] w_strb_n_q;
  logic [127:0] w_data_n_q;
  logic w_gclk;
  logic [15:0] tail_strobes;

  assign tail_strobes = (info_data[4] && info_data[3:0] != '0) ? ((16'd1 << info_data[3:0]) - 16'd1) : 16'hFFFF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
    end else begin
      w_valid_q <= read_valid;
    end
  end

  clock_gate u_cg_w (
    .clk(clk),
    .en(read_valid),
    .test_en(scan_en),
    .gclk(w_gclk)
  );

  // The W register holds the beat inverted, so the flops' inverted outputs drive the W FIFO
  // and the read data loads from the return register's inverted outputs.
  always_ff @(posedge w_gclk) begin
    w_last_n_q <= ~info_data[5];
    w_strb_n_q <= ~tail_strobes;
    w_data_n_q <= ~read_data;
  end

  assign w_valid = w_valid_q;
  assign w_last = ~w_last_n_q;
  assign w_strb = ~w_strb_n_q;
  assign w_data = ~w_data_n_q;

  // segment release
  // A segment is freed once the read of its last line has returned and its burst's AW has been
  // taken at the port. The line is then in the W FIFO, and while the interconnect holds the
  // address the inbound data keep their segments.
  logic release_push;
  logic release_push_ready;
  logic release_valid;
  logic release_pop;
  logic [8:0] release_seg;
  logic [4:0] release_burst;
  logic [4:0] release_lead;
  logic release_taken;
  logic [2:0] release_count;
  logic [2:0] release_in_flight_q;
  logic free_valid_q;
  logic [8:0] free_seg_q;
  logic free_load;
  logic free_load_segment;
  logic free_gclk;

  assign release_push = read_valid & info_data[15];

  fifo #(.WIDTH(14), .DEPTH(RELEASE_DEPTH)) u_release (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(release_push),
    .push_ready(release_push_ready),
    .push_data({info_data[20:16], info_data[14:6]}),
    .pop_valid(release_valid),
    .pop_ready(release_pop),
    .pop_data({release_burst, release_seg}),
    .count(release_count)
  );

  // a segment's last line is read only while the release FIFO keeps room for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_in_flight_q <= '0;
    end else begin
      release_in_flight_q <= release_in_flight_q + 3'(issue & line_last) - 3'(release_push);
    end
  end

  assign release_room = (release_count + release_in_flight_q) < 3'(RELEASE_DEPTH);

  // The bursts read ahead of their AW are at most the AW register and queue, and a taken burst's
  // segments leave within a few cycles, so the lead of the AW count stays far inside 16.
  assign release_lead = aw_burst_q - release_burst;
  assign release_taken = (release_lead != '0) & !release_lead[4];

  // free register
  assign free_load = !free_valid_q | free_ready;
  assign release_pop = release_valid & release_taken & free_load;
  assign drop_free_ready = free_load & !release_pop;
  assign free_load_segment = release_pop | (drop_free_valid & drop_free_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
    end else if (free_load_segment) begin
      free_valid_q <= 1'b1;
    end else if (free_ready) begin
      free_valid_q <= 1'b0;
    end
  end

  clock_gate u_cg_free (
    .clk(clk),
    .en(free_load_segment),
    .test_en(scan_en),
    .gclk(free_gclk)
  );

  always_ff @(posedge free_gclk) begin
    free_seg_q <= release_pop ? release_seg : drop_free_seg;
  end

  assign free_valid = free_valid_q;
  assign free_seg = free_seg_q;

  // B responses
  logic burst_done_q;
  logic [4:0] burst_done_ctx_q;
  logic burst_done_error_q;
  logic response_gclk;

  assign b_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_done_q <= 1'b0;
    end else begin
      burst_done_q <= b_valid;
    end
  end

  clock_gate u_cg_response (
    .clk(clk),
    .en(b_valid),
    .test_en(scan_en),
    .gclk(response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    burst_done_ctx_q <= slot_ctx[b_id];
    burst_done_error_q <= (b_resp != RESP_OKAY);
  end

  assign burst_done = burst_done_q;
  assign burst_done_ctx = burst_done_ctx_q;
  assign burst_done_error = burst_done_error_q;

  // slot bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy_q <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (plan_issue && slot_free == 4'(i)) begin
          slot_busy_q[i] <= 1'b1;
        end else if (b_valid && b_id == 4'(i)) begin
          slot_busy_q[i] <= 1'b0;
        end
      end
    end
  end

  // slot contexts
  // The first free slot loads the planned context in every cycle until a burst takes it,
  // so the enables come from flops alone.
  logic [SLOTS-1:0] slot_first_free;

  always_comb begin
    slot_first_free = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_first_free[i] = !slot_busy_q[i] & (slot_free == 4'(i));
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic ctx_gclk;
    logic [4:0] ctx_q;

    clock_gate u_cg_ctx (
      .clk(clk),
      .en(slot_first_free[i]),
      .test_en(scan_en),
      .gclk(ctx_gclk)
    );

    always_ff @(posedge ctx_gclk) begin
      ctx_q <= plan_ctx_q;
    end

    assign slot_ctx[i] = ctx_q;
  end

  response_slot_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !b_valid || slot_busy_q[b_id]);
  release_room_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !release_push || release_push_ready);
  release_lead_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !release_valid || (release_lead < 5'd16) || (release_lead >= 5'd24));
  return_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !read_valid || info_valid);

endmodule
