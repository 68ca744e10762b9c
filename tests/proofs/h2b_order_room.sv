module h2b_order_room import vailima_pkg::*; #(
  parameter int QUEUE_DEPTH = 8
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic [1:0]              record_push,
  input logic [1:0][30:0]        record,
  input logic                    cmd_valid,
  input logic [127:0]            cmd_desc,
  input logic [6:0]              cmd_index,
  input logic                    cpl_ready
);

  logic [1:0]       push_ready;
  logic [1:0]       queue_valid;
  logic [1:0]       packet_valid;
  logic [1:0]       packet_ready;
  logic [1:0][30:0] packet_record;
  logic [1:0]       packet_pushed;

  // the inbound packet queues as each stream_in port builds them
  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [$clog2(QUEUE_DEPTH+1)-1:0] count;

    fifo #(
      .WIDTH(PKT_REC_BITS),
      .DEPTH(QUEUE_DEPTH)
    ) u_packet_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .push_valid(record_push[s]),
      .push_ready(push_ready[s]),
      .push_data(record[s]),
      .pop_valid(queue_valid[s]),
      .pop_ready(packet_ready[s]),
      .pop_data(packet_record[s]),
      .count(count)
    );

    assign packet_valid[s] = queue_valid[s] & rst_n;
    assign packet_pushed[s] = record_push[s] & push_ready[s];
  end

  h2b_mover u_mover (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cmd_valid(cmd_valid),
    .cmd_ready(),
    .cmd_desc(cmd_desc),
    .cmd_index(cmd_index),
    .cpl_valid(),
    .cpl_ready(cpl_ready),
    .cpl_status(),
    .cpl_index(),
    .cpl_id(),
    .request_valid(),
    .request_ready(1'b0),
    .request_bank(),
    .request_line(),
    .request_done(1'b0),
    .read_valid(1'b0),
    .read_data('0),
    .table_read_valid(),
    .table_read_ready(1'b0),
    .table_read_seg(),
    .table_read_rvalid(1'b0),
    .table_read_rdata('0),
    .free_valid(),
    .free_ready(1'b0),
    .free_seg(),
    .busy_banks(),
    .in_packet_valid(packet_valid),
    .in_packet_ready(packet_ready),
    .in_packet_record(packet_record),
    .in_packet_pushed(packet_pushed),
    .open_uas(),
    .open_pcie(),
    .error_valid(),
    .error_info(),
    .aw_valid(),
    .aw_ready(1'b0),
    .aw_id(),
    .aw_addr(),
    .aw_len(),
    .w_valid(),
    .w_ready(1'b0),
    .w_data(),
    .w_strb(),
    .w_last(),
    .b_valid(1'b0),
    .b_ready(),
    .b_id('0),
    .b_resp('0)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The contexts are cut out. Their intake answers only a side that it was offered, and one
  // side at a time (h2b_contexts, record selection), which is all that the order needs.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume ((packet_ready & ~u_mover.intake_valid) == 2'b00);
    assume (packet_ready != 2'b11);
  end

  // The order holds one entry for each queued record, in a thermometer, and marks as many PCIe
  // entries as the PCIe queue holds. These make the proof inductive.
  logic [4:0] occupied;
  logic [4:0] queued;
  logic [4:0] pcie_marked;

  assign occupied = 5'($countones(u_mover.order_full_q));
  assign queued = 5'(g_side[0].count) + 5'(g_side[1].count);
  assign pcie_marked = 5'($countones(u_mover.order_side_q));

  always_comb begin
    if (started && rst_n) begin
      assert (u_mover.order_full_q == 16'((17'd1 << occupied) - 17'd1));
      assert (occupied == queued);
      assert ((u_mover.order_side_q & ~u_mover.order_full_q) == '0);
      assert (pcie_marked == 5'(g_side[1].count));
      assert (g_side[0].count <= 8 && g_side[1].count <= 8);

      // each queue's registered room flag follows its count
      assert (g_side[0].u_packet_queue.not_full_q == (g_side[0].count != QUEUE_DEPTH));
      assert (g_side[1].u_packet_queue.not_full_q == (g_side[1].count != QUEUE_DEPTH));

      // the mutated term, bit 16 of first_free, is only used together with a push
      assert (!(u_mover.order_full_q[15] && u_mover.push_first));

      // a full order is reached, and popped
      cover (u_mover.order_full_q[15] && u_mover.order_pop);
    end
  end

endmodule
