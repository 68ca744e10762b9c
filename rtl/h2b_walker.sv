module h2b_walker import vailima_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // packet jobs: {discard, ctx[4:0], addr[39:4], bytes[12:0], head[8:0]}
  input  logic job_valid,
  output logic job_ready,
  input  logic [63:0] job_data,
  // packets for the writer: {ctx[4:0], addr[39:4], bytes[12:0]}
  output logic packet_valid,
  input  logic packet_ready,
  output logic [53:0] packet_data,
  // segments for the writer: {seg[8:0], lines - 1}
  output logic segment_valid,
  input  logic segment_ready,
  output logic [11:0] segment_data,
  // table reads
  output logic table_read_valid,
  input  logic table_read_ready,
  output logic [8:0] table_read_seg,
  input  logic table_read_rvalid,
  input  logic [63:0] table_read_rdata,
  // segments of dropped packets
  output logic drop_free_valid,
  input  logic drop_free_ready,
  output logic [8:0] drop_free_seg,
  output logic [15:0] busy_banks
);

  typedef enum logic [1:0] {
    IDLE,
    SEGMENT,
    WAIT
  } state_t;

  state_t state_q;
  logic discard_q;
  logic [8:0] segment_q;
  logic [4:0] segments_left_q;
  logic [2:0] last_lines_q;
  logic table_read_valid_q;
  logic [8:0] table_read_seg_q;
  logic drop_free_valid_q;
  logic [8:0] drop_free_seg_q;
  logic [15:0] busy_banks_q;

  logic job_discard;
  logic [12:0] job_bytes;
  logic packet_queue_ready;
  logic segment_queue_ready;
  logic segment_push;
  logic last_segment;
  logic job_take;
  logic segment_step;
  logic read_issue;
  logic [12:0] bytes_minus_one;
  logic segment_return;
  logic drop_load;
  logic segment_gclk;
  logic read_gclk;
  logic drop_gclk;

  assign job_discard = job_data[63];
  assign job_bytes = job_data[21:9];
  assign bytes_minus_one = job_bytes - 13'd1;
  assign last_segment = (segments_left_q == '0);

  // Only segments that are followed by another need their table entry: the
  // record's byte count gives the chain's length and the lines of each segment.
  assign job_take = (state_q == IDLE) & job_valid & (job_discard | packet_queue_ready);
  assign job_ready = job_take;
  assign segment_step = (state_q == SEGMENT) & (last_segment | !table_read_valid_q)
                        & (discard_q ? !drop_free_valid_q : segment_queue_ready);
  assign segment_push = segment_step & !discard_q;
  assign read_issue = segment_step & !last_segment;

  assign segment_return = (state_q == WAIT) & table_read_rvalid;

  // a dropped segment is freed once its next pointer has been read
  assign drop_load = (segment_step & discard_q & last_segment) | (segment_return & discard_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      discard_q <= 1'b0;
      table_read_valid_q <= 1'b0;
      drop_free_valid_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (job_take) begin
            state_q <= SEGMENT;
            discard_q <= job_discard;
          end
        end
        SEGMENT: begin
          if (segment_step) begin
            state_q <= last_segment ? IDLE : WAIT;
          end
        end
        default: begin
          if (table_read_rvalid) begin
            state_q <= SEGMENT;
          end
        end
      endcase

      if (read_issue) begin
        table_read_valid_q <= 1'b1;
      end else if (table_read_ready) begin
        table_read_valid_q <= 1'b0;
      end

      if (drop_load) begin
        drop_free_valid_q <= 1'b1;
      end else if (drop_free_ready) begin
        drop_free_valid_q <= 1'b0;
      end
    end
  end

  // chain position, gated on a job or a table return
  // The segment count keeps its reset, so the gate is open during reset.
  clock_gate u_cg_segment (
    .clk(clk),
    .en(job_take | segment_return | !rst_n),
    .test_en(scan_en),
    .gclk(segment_gclk)
  );

  always_ff @(posedge segment_gclk) begin
    if (!rst_n) begin
      segments_left_q <= '0;
    end else if (job_take) begin
      segments_left_q <= bytes_minus_one[11:7];
    end else begin
      segments_left_q <= segments_left_q - 5'd1;
    end
  end

  always_ff @(posedge segment_gclk) begin
    if (job_take) begin
      segment_q <= job_data[8:0];
      last_lines_q <= bytes_minus_one[6:4];
    end else begin
      segment_q <= table_read_rdata[ENT_NEXT_LSB +: 9];
    end
  end

  // request registers
  clock_gate u_cg_read (
    .clk(clk),
    .en(read_issue),
    .test_en(scan_en),
    .gclk(read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    table_read_seg_q <= segment_q;
  end

  clock_gate u_cg_drop (
    .clk(clk),
    .en(drop_load),
    .test_en(scan_en),
    .gclk(drop_gclk)
  );

  always_ff @(posedge drop_gclk) begin
    drop_free_seg_q <= segment_q;
  end

  assign table_read_valid = table_read_valid_q;
  assign table_read_seg = table_read_seg_q;
  assign drop_free_valid = drop_free_valid_q;
  assign drop_free_seg = drop_free_seg_q;

  // packet and segment queues
  logic [2:0] packet_count;
  logic [2:0] segment_count;

  fifo #(.WIDTH(54), .DEPTH(4)) u_packets (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(job_take & !job_discard),
    .push_ready(packet_queue_ready),
    .push_data(job_data[62:9]),
    .pop_valid(packet_valid),
    .pop_ready(packet_ready),
    .pop_data(packet_data),
    .count(packet_count)
  );

  fifo #(.WIDTH(12), .DEPTH(4)) u_segments (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(segment_push),
    .push_ready(segment_queue_ready),
    .push_data({segment_q, last_segment ? last_lines_q : 3'd7}),
    .pop_valid(segment_valid),
    .pop_ready(segment_ready),
    .pop_data(segment_data),
    .count(segment_count)
  );

  // banks read now and next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_banks_q <= '0;
    end else begin
      busy_banks_q <= (segment_valid ? (16'd1 << segment_data[11:8]) : 16'd0)
                      | ((state_q != IDLE && !discard_q) ? (16'd1 << segment_q[8:5]) : 16'd0);
    end
  end

  assign busy_banks = busy_banks_q;

  return_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !table_read_rvalid || (state_q == WAIT));
  one_read_in_flight: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !read_issue || !table_read_valid_q);

endmodule
