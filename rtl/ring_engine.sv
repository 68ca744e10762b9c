module ring_engine import vailima_pkg::*; #(
  parameter logic IS_H2B = 1'b1,
  parameter int NUM_BANKS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // register file
  input  logic desc_write,
  input  logic [6:0] desc_index,
  input  logic [127:0] desc_data,
  input  logic enable,
  input  logic [7:0] tail,
  output logic [7:0] head,
  output logic cpl_valid,
  output logic [31:0] cpl_data,
  input  logic cpl_pop,
  output logic [7:0] cpl_count,
  output logic cpl_posted,
  output logic [4:0] open_uas,
  output logic [4:0] open_pcie,
  output logic error_valid,
  output logic [9:0] error_info,
  // crossbar port
  output logic request_valid,
  input  logic request_ready,
  output logic [3:0] request_bank,
  output logic [7:0] request_line,
  output logic [127:0] request_wdata,
  input  logic request_done,
  input  logic read_valid,
  input  logic [127:0] read_data,
  // buffer manager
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
  output logic table_read_valid,
  input  logic table_read_ready,
  output logic [8:0] table_read_seg,
  input  logic table_read_rvalid,
  input  logic [63:0] table_read_rdata,
  output logic free_valid,
  input  logic free_ready,
  output logic [8:0] free_seg,
  output logic [15:0] busy_banks,
  input  logic [15:0] other_banks,
  // packet queues
  input  logic [1:0] in_packet_valid,
  output logic [1:0] in_packet_ready,
  input  logic [1:0][30:0] in_packet_record,
  input  logic [1:0] in_packet_pushed,
  output logic [1:0] out_packet_valid,
  input  logic [1:0] out_packet_ready,
  output logic [1:0][30:0] out_packet_record,
  // axi master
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
  input  logic [1:0] b_resp,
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

  logic [7:0] head_q;
  logic fetch_pending_q;
  logic held_valid_q;
  logic [127:0] ring_wdata;
  logic [127:0] held_desc;
  logic [6:0] held_index_n_q;
  logic ring_fetch;
  logic ring_read;
  logic ring_ce;
  logic [6:0] ring_addr;
  logic [63:0] ring_rdata_lo;
  logic [63:0] ring_rdata_hi;
  logic held_gclk;
  logic capture;
  logic cmd_valid;
  logic cmd_ready;
  logic cmd_take;
  logic mover_cpl_valid;
  logic mover_cpl_ready;
  logic [1:0] mover_cpl_status;
  logic [6:0] mover_cpl_index;
  logic [15:0] mover_cpl_id;
  logic cpl_fifo_valid;
  logic [24:0] cpl_fifo_data;
  logic [4:0] cpl_fifo_count;
  logic cpl_posted_q;

  // ring macros
  // A descriptor write takes the macros for its cycle, so the fetch read waits.
  // ce leaves desc_write out of the read term, to keep the macro clock gate's enable short
  assign ring_fetch = enable & (head_q != tail) & !held_valid_q & !fetch_pending_q;
  assign ring_read = ring_fetch & !desc_write;
  assign ring_ce = desc_write | ring_fetch;
  assign ring_addr = desc_write ? desc_index : head_q[6:0];

  ring_ram u_ring_lo (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ring_ce),
    .we(desc_write),
    .addr(ring_addr),
    .wdata(ring_wdata[63:0]),
    .rdata(ring_rdata_lo)
  );

  ring_ram u_ring_hi (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ring_ce),
    .we(desc_write),
    .addr(ring_addr),
    .wdata(ring_wdata[127:64]),
    .rdata(ring_rdata_hi)
  );

  // fetch and hand-off
  // Clearing enable drops a fetched but untaken descriptor, so head stops at once
  // and the entry is read again once enable returns.
  assign capture = fetch_pending_q & enable;
  assign cmd_valid = held_valid_q & enable;
  assign cmd_take = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      fetch_pending_q <= 1'b0;
      held_valid_q <= 1'b0;
    end else begin
      fetch_pending_q <= ring_read;
      if (capture) begin
        held_valid_q <= 1'b1;
      end else if (cmd_take || !enable) begin
        held_valid_q <= 1'b0;
      end
      if (cmd_take) begin
        head_q <= head_q + 8'd1;
      end
    end
  end

  // held descriptor
  clock_gate u_cg_held (
    .clk(clk),
    .en(capture),
    .test_en(scan_en),
    .gclk(held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held_index_n_q <= ~head_q[6:0];
  end

  // the b2h ring keeps its descriptors inverted, which the b2h command slots take directly;
  // the h2b contexts merge the fields with true-valued registers and keep them true
  if (IS_H2B) begin : g_held
    logic [127:0] held_desc_q;

    assign ring_wdata = desc_data;

    always_ff @(posedge held_gclk) begin
      held_desc_q <= {ring_rdata_hi, ring_rdata_lo};
    end

    assign held_desc = held_desc_q;
  end else begin : g_held
    logic [127:0] held_desc_n_q;

    assign ring_wdata = ~desc_data;

    always_ff @(posedge held_gclk) begin
      held_desc_n_q <= {ring_rdata_hi, ring_rdata_lo};
    end

    assign held_desc = ~held_desc_n_q;
  end

  assign head = head_q;

  // movers
  generate
    if (IS_H2B) begin : g_h2b
      h2b_mover #(.NUM_BANKS(NUM_BANKS)) u_mover (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_desc(held_desc),
        .cmd_index(~held_index_n_q),
        .cpl_valid(mover_cpl_valid),
        .cpl_ready(mover_cpl_ready),
        .cpl_status(mover_cpl_status),
        .cpl_index(mover_cpl_index),
        .cpl_id(mover_cpl_id),
        .request_valid(request_valid),
        .request_ready(request_ready),
        .request_bank(request_bank),
        .request_line(request_line),
        .request_done(request_done),
        .read_valid(read_valid),
        .read_data(read_data),
        .table_read_valid(table_read_valid),
        .table_read_ready(table_read_ready),
        .table_read_seg(table_read_seg),
        .table_read_rvalid(table_read_rvalid),
        .table_read_rdata(table_read_rdata),
        .free_valid(free_valid),
        .free_ready(free_ready),
        .free_seg(free_seg),
        .busy_banks(busy_banks),
        .in_packet_valid(in_packet_valid),
        .in_packet_ready(in_packet_ready),
        .in_packet_record(in_packet_record),
        .in_packet_pushed(in_packet_pushed),
        .open_uas(open_uas),
        .open_pcie(open_pcie),
        .error_valid(error_valid),
        .error_info(error_info),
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

      assign request_wdata = '0;
      assign alloc_request = 1'b0;
      assign alloc_active = 1'b0;
      assign alloc_side = 1'b0;
      assign table_write_valid = 1'b0;
      assign table_write_seg = '0;
      assign table_write_data = '0;
      assign out_packet_valid = '0;
      assign out_packet_record = '0;
      assign ar_valid = 1'b0;
      assign ar_id = '0;
      assign ar_addr = '0;
      assign ar_len = '0;
      assign r_ready = 1'b0;
    end else begin : g_b2h
      b2h_mover #(.NUM_BANKS(NUM_BANKS)) u_mover (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_desc(held_desc),
        .cmd_index(~held_index_n_q),
        .cpl_valid(mover_cpl_valid),
        .cpl_ready(mover_cpl_ready),
        .cpl_status(mover_cpl_status),
        .cpl_index(mover_cpl_index),
        .cpl_id(mover_cpl_id),
        .request_valid(request_valid),
        .request_ready(request_ready),
        .request_bank(request_bank),
        .request_line(request_line),
        .request_wdata(request_wdata),
        .request_done(request_done),
        .alloc_request(alloc_request),
        .alloc_active(alloc_active),
        .alloc_side(alloc_side),
        .alloc_grant(alloc_grant),
        .alloc_seg(alloc_seg),
        .table_write_valid(table_write_valid),
        .table_write_ready(table_write_ready),
        .table_write_seg(table_write_seg),
        .table_write_data(table_write_data),
        .table_write_done(table_write_done),
        .free_valid(free_valid),
        .free_ready(free_ready),
        .free_seg(free_seg),
        .busy_banks(busy_banks),
        .other_banks(other_banks),
        .out_packet_valid(out_packet_valid),
        .out_packet_ready(out_packet_ready),
        .out_packet_record(out_packet_record),
        .ar_valid(ar_valid),
        .ar_ready(ar_ready),
        .ar_id(ar_id),
        .ar_addr(ar_addr),
        .ar_len(ar_len),
        .r_valid(r_valid),
        .r_ready(r_ready),
        .r_id(r_id),
        .r_data(r_data),
        .r_resp(r_resp),
        .r_last(r_last)
      );

      assign open_uas = '0;
      assign open_pcie = '0;
      assign error_valid = 1'b0;
      assign error_info = '0;
      assign in_packet_ready = '0;
      assign table_read_valid = 1'b0;
      assign table_read_seg = '0;
      assign aw_valid = 1'b0;
      assign aw_id = '0;
      assign aw_addr = '0;
      assign aw_len = '0;
      assign w_valid = 1'b0;
      assign w_data = '0;
      assign w_strb = '0;
      assign w_last = 1'b0;
      assign b_ready = 1'b0;
    end
  endgenerate

  // completion queue
  fifo #(.WIDTH(25), .DEPTH(16)) u_cpl_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(mover_cpl_valid),
    .push_ready(mover_cpl_ready),
    .push_data({mover_cpl_status, mover_cpl_index, mover_cpl_id}),
    .pop_valid(cpl_fifo_valid),
    .pop_ready(cpl_pop),
    .pop_data(cpl_fifo_data),
    .count(cpl_fifo_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_posted_q <= 1'b0;
    end else begin
      cpl_posted_q <= mover_cpl_valid & mover_cpl_ready;
    end
  end

  assign cpl_valid = cpl_fifo_valid;
  assign cpl_data = cpl_fifo_valid ? {1'b1, cpl_fifo_data[24:23], 6'b0, cpl_fifo_data[22:16], cpl_fifo_data[15:0]} : 32'd0;
  assign cpl_count = {3'b0, cpl_fifo_count};
  assign cpl_posted = cpl_posted_q;

endmodule
