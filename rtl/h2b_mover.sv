module h2b_mover import vailima_pkg::*; #(
  parameter int NUM_BANKS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // commands from the ring, in ring order
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_desc,
  input  logic [6:0] cmd_index,
  // completions, in ring order
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [1:0] cpl_status,
  output logic [6:0] cpl_index,
  output logic [15:0] cpl_id,
  // crossbar reader port 5
  output logic request_valid,
  input  logic request_ready,
  output logic [3:0] request_bank,
  output logic [7:0] request_line,
  input  logic request_done,
  input  logic read_valid,
  input  logic [127:0] read_data,
  // buffer manager: table read client 2, free client 2
  output logic table_read_valid,
  input  logic table_read_ready,
  output logic [8:0] table_read_seg,
  input  logic table_read_rvalid,
  input  logic [63:0] table_read_rdata,
  output logic free_valid,
  input  logic free_ready,
  output logic [8:0] free_seg,
  output logic [15:0] busy_banks,
  // inbound packet queues of the two stream_in ports
  input  logic [1:0] in_packet_valid,
  output logic [1:0] in_packet_ready,
  input  logic [1:0][30:0] in_packet_record,
  input  logic [1:0] in_packet_pushed,
  output logic [4:0] open_uas,
  output logic [4:0] open_pcie,
  output logic error_valid,
  output logic [9:0] error_info,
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

  logic job_valid;
  logic job_ready;
  logic [63:0] job_data;
  logic packet_valid;
  logic packet_ready;
  logic [53:0] packet_data;
  logic segment_valid;
  logic segment_ready;
  logic [11:0] segment_data;
  logic drop_free_valid;
  logic drop_free_ready;
  logic [8:0] drop_free_seg;
  logic burst_open;
  logic [4:0] burst_open_ctx;
  logic burst_done;
  logic [4:0] burst_done_ctx;
  logic burst_done_error;

  // arrival order of inbound records
  // The order is a shift register with its head in entry 0 and a thermometer of the
  // occupied entries, so the intake mask and the insert position come from flops.
  // Each stream_in queue holds 8 records, so 16 entries cover both.
  logic [15:0] order_side_q;
  logic [15:0] order_full_q;
  logic push_first;
  logic push_second;
  logic first_side;
  logic [16:0] first_free;
  logic [15:0] stay_first;
  logic [15:0] stay_second;
  logic [15:0] shift_first;
  logic [15:0] shift_second;
  logic [15:0] shifted_side;
  logic [15:0] stay_side;
  logic [15:0] shift_side;
  logic [15:0] stay_full;
  logic [15:0] shift_full;
  logic [1:0] intake_valid;
  logic order_pop;

  // uas first when both sides push in one cycle
  assign push_first = |in_packet_pushed;
  assign push_second = &in_packet_pushed;
  assign first_side = !in_packet_pushed[SIDE_UAS];
  assign first_free = {order_full_q, 1'b1} & ~{1'b0, order_full_q};

  // insert without a pop
  assign stay_first = first_free[15:0] & {16{push_first}};
  assign stay_second = {first_free[14:0], 1'b0} & {16{push_second}};
  assign stay_side = (order_side_q & ~stay_first & ~stay_second) | (stay_first & {16{first_side}}) | stay_second;
  assign stay_full = push_second ? {order_full_q[13:0], 2'b11} : push_first ? {order_full_q[14:0], 1'b1} : order_full_q;

  // insert with a pop
  assign shifted_side = {1'b0, order_side_q[15:1]};
  assign shift_first = first_free[16:1] & {16{push_first}};
  assign shift_second = first_free[15:0] & {16{push_second}};
  assign shift_side = (shifted_side & ~shift_first & ~shift_second) | (shift_first & {16{first_side}}) | shift_second;
  assign shift_full = push_second ? {order_full_q[14:0], 1'b1} : push_first ? order_full_q : {1'b0, order_full_q[15:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_side_q <= '0;
      order_full_q <= '0;
    end else if (order_pop) begin
      order_side_q <= shift_side;
      order_full_q <= shift_full;
    end else begin
      order_side_q <= stay_side;
      order_full_q <= stay_full;
    end
  end

  // only the side at the head may be taken
  assign intake_valid[SIDE_UAS] = in_packet_valid[SIDE_UAS] & order_full_q[0] & !order_side_q[0];
  assign intake_valid[SIDE_PCIE] = in_packet_valid[SIDE_PCIE] & order_full_q[0] & order_side_q[0];
  assign order_pop = |(intake_valid & in_packet_ready);

  h2b_contexts u_contexts (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_desc(cmd_desc),
    .cmd_index(cmd_index),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_status(cpl_status),
    .cpl_index(cpl_index),
    .cpl_id(cpl_id),
    .in_packet_valid(intake_valid),
    .in_packet_ready(in_packet_ready),
    .in_packet_record(in_packet_record),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .burst_open(burst_open),
    .burst_open_ctx(burst_open_ctx),
    .burst_done(burst_done),
    .burst_done_ctx(burst_done_ctx),
    .burst_done_error(burst_done_error),
    .open_uas(open_uas),
    .open_pcie(open_pcie),
    .error_valid(error_valid),
    .error_info(error_info)
  );

  h2b_walker u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .packet_valid(packet_valid),
    .packet_ready(packet_ready),
    .packet_data(packet_data),
    .segment_valid(segment_valid),
    .segment_ready(segment_ready),
    .segment_data(segment_data),
    .table_read_valid(table_read_valid),
    .table_read_ready(table_read_ready),
    .table_read_seg(table_read_seg),
    .table_read_rvalid(table_read_rvalid),
    .table_read_rdata(table_read_rdata),
    .drop_free_valid(drop_free_valid),
    .drop_free_ready(drop_free_ready),
    .drop_free_seg(drop_free_seg),
    .busy_banks(busy_banks)
  );

  h2b_writer u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .packet_valid(packet_valid),
    .packet_ready(packet_ready),
    .packet_data(packet_data),
    .segment_valid(segment_valid),
    .segment_ready(segment_ready),
    .segment_data(segment_data),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_bank(request_bank),
    .request_line(request_line),
    .read_valid(read_valid),
    .read_data(read_data),
    .burst_open(burst_open),
    .burst_open_ctx(burst_open_ctx),
    .burst_done(burst_done),
    .burst_done_ctx(burst_done_ctx),
    .burst_done_error(burst_done_error),
    .drop_free_valid(drop_free_valid),
    .drop_free_ready(drop_free_ready),
    .drop_free_seg(drop_free_seg),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_seg(free_seg),
    .aw_valid(aw_valid),
    .aw_ready(aw_ready),
    .aw_id(aw_id),
    .aw_addr(aw_addr),
    .aw_len(aw_len),
    .aw_taken(aw_taken),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .w_strb(w_strb),
    .w_last(w_last),
    .b_valid(b_valid),
    .b_ready(b_ready),
    .b_id(b_id),
    .b_resp(b_resp)
  );

  order_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(push_first && order_full_q[15] && !order_pop) && !(push_second && (order_full_q[15] || (order_full_q[14] && !order_pop))));

  head_waiting: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !order_full_q[0] || in_packet_valid[order_side_q[0]]);

endmodule
