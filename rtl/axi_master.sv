module axi_master (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // write side, from h2b
  input  logic aw_valid,
  output logic aw_ready,
  input  logic [3:0] aw_id,
  input  logic [39:0] aw_addr,
  input  logic [7:0] aw_len,
  output logic aw_taken,
  input  logic w_valid,
  output logic w_ready,
  input  logic [127:0] w_data,
  input  logic [15:0] w_strb,
  input  logic w_last,
  output logic b_valid,
  input  logic b_ready,
  output logic [3:0] b_id,
  output logic [1:0] b_resp,
  // read side, from b2h
  input  logic ar_valid,
  output logic ar_ready,
  input  logic [3:0] ar_id,
  input  logic [39:0] ar_addr,
  input  logic [7:0] ar_len,
  output logic r_valid,
  input  logic r_ready,
  output logic [3:0] r_id,
  output logic [127:0] r_data,
  output logic [1:0] r_resp,
  output logic r_last,
  // AXI4 port
  output logic [3:0] axi_awid,
  output logic [39:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0] axi_wstrb,
  output logic axi_wlast,
  output logic axi_wvalid,
  input  logic axi_wready,
  input  logic [3:0] axi_bid,
  input  logic [1:0] axi_bresp,
  input  logic axi_bvalid,
  output logic axi_bready,
  output logic [3:0] axi_arid,
  output logic [39:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic axi_arvalid,
  input  logic axi_arready,
  input  logic [3:0] axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  input  logic axi_rvalid,
  output logic axi_rready
);

  // w_ready is a reservation: it is high while the W FIFO has room for
  // W_RESERVE more beats, because h2b issues buffer reads on it and pushes
  // their lines when they return, without a handshake.
  localparam int W_DEPTH = 16;
  localparam int W_RESERVE = 12;
  localparam int RESPONSE_DEPTH = 4;

  axi_addr_channel u_aw (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(aw_valid),
    .in_ready(aw_ready),
    .in_id(aw_id),
    .in_addr(aw_addr),
    .in_len(aw_len),
    .port_id(axi_awid),
    .port_addr(axi_awaddr),
    .port_len(axi_awlen),
    .port_valid(axi_awvalid),
    .port_ready(axi_awready)
  );

  axi_addr_channel u_ar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(ar_valid),
    .in_ready(ar_ready),
    .in_id(ar_id),
    .in_addr(ar_addr),
    .in_len(ar_len),
    .port_id(axi_arid),
    .port_addr(axi_araddr),
    .port_len(axi_arlen),
    .port_valid(axi_arvalid),
    .port_ready(axi_arready)
  );

  // AW handshakes at the port, registered for h2b
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_taken <= 1'b0;
    end else begin
      aw_taken <= axi_awvalid & axi_awready;
    end
  end

  // W data FIFO
  logic w_fifo_push_ready;
  logic w_fifo_valid;
  logic w_fifo_pop;
  logic [144:0] w_fifo_data;
  logic [$clog2(W_DEPTH+1)-1:0] w_fifo_count;

  axi_data_fifo #(.WIDTH(145), .DEPTH(W_DEPTH)) u_w_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(w_valid),
    .push_ready(w_fifo_push_ready),
    .push_data({w_last, w_strb, w_data}),
    .pop_valid(w_fifo_valid),
    .pop_ready(w_fifo_pop),
    .pop_data(w_fifo_data),
    .count(w_fifo_count)
  );

  assign w_ready = (w_fifo_count <= ($clog2(W_DEPTH+1))'(W_DEPTH - W_RESERVE));

  // bursts whose AW is queued and whose last W beat has not left
  logic [4:0] w_bursts_q;
  logic aw_issued;
  logic aw_sent;
  logic w_load;
  logic w_pop_possible;
  logic w_last_loaded;
  logic w_gclk;
  logic axi_wvalid_q;
  logic [144:0] axi_w_n_q;

  // a burst's W beats may leave once its AW is queued: AXI lets a slave wait for WVALID before AWREADY
  assign aw_issued = aw_valid & aw_ready;
  assign aw_sent = axi_awvalid & axi_awready;
  assign w_load = !axi_wvalid_q | axi_wready;
  assign w_pop_possible = w_fifo_valid & (w_bursts_q != '0);
  assign w_fifo_pop = w_load & w_pop_possible;
  assign w_last_loaded = w_fifo_pop & w_fifo_data[144];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_bursts_q <= '0;
      axi_wvalid_q <= 1'b0;
    end else begin
      if (aw_issued && !w_last_loaded) begin
        w_bursts_q <= w_bursts_q + 5'd1;
      end else if (!aw_issued && w_last_loaded) begin
        w_bursts_q <= w_bursts_q - 5'd1;
      end
      if (w_load) begin
        axi_wvalid_q <= w_fifo_pop;
      end
    end
  end

  // The W register drives pins, so it keeps its reset and loads only on a pop. The gate opens
  // while a beat may leave, because axi_wready must not reach the enable. It holds the beat
  // inverted, so the flops' inverted outputs drive the pins.
  clock_gate u_cg_w (
    .clk(clk),
    .en(w_pop_possible | !rst_n),
    .test_en(scan_en),
    .gclk(w_gclk)
  );

  always_ff @(posedge w_gclk) begin
    if (!rst_n) begin
      axi_w_n_q <= '1;
    end else if (w_fifo_pop) begin
      axi_w_n_q <= ~w_fifo_data;
    end
  end

  assign axi_wvalid = axi_wvalid_q & rst_n;
  assign axi_wlast = ~axi_w_n_q[144];
  assign axi_wstrb = ~axi_w_n_q[143:128];
  assign axi_wdata = ~axi_w_n_q[127:0];

  // B and R
  axi_response_channel #(.WIDTH(6), .DEPTH(RESPONSE_DEPTH)) u_b (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_valid(axi_bvalid),
    .port_ready(axi_bready),
    .port_data({axi_bid, axi_bresp}),
    .out_valid(b_valid),
    .out_ready(b_ready),
    .out_data({b_id, b_resp})
  );

  axi_response_channel #(.WIDTH(135), .DEPTH(RESPONSE_DEPTH)) u_r (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_valid(axi_rvalid),
    .port_ready(axi_rready),
    .port_data({axi_rid, axi_rresp, axi_rlast, axi_rdata}),
    .out_valid(r_valid),
    .out_ready(r_ready),
    .out_data({r_id, r_resp, r_last, r_data})
  );

  // protocol checks
  logic [5:0] writes_outstanding_q;
  logic [5:0] aw_ahead_q;
  logic [5:0] reads_outstanding_q;
  logic b_received;
  logic r_last_received;

  assign b_received = axi_bvalid & axi_bready;
  assign r_last_received = axi_rvalid & axi_rready & axi_rlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_outstanding_q <= '0;
      reads_outstanding_q <= '0;
      aw_ahead_q <= '0;
    end else begin
      aw_ahead_q <= aw_ahead_q + {5'd0, aw_issued} - {5'd0, axi_wvalid & axi_wready & axi_wlast};
      writes_outstanding_q <= writes_outstanding_q + {5'd0, aw_sent} - {5'd0, b_received};
      reads_outstanding_q <= reads_outstanding_q + {5'd0, axi_arvalid & axi_arready} - {5'd0, r_last_received};
    end
  end

  logic aw_stalled_q;
  logic w_stalled_q;
  logic ar_stalled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_stalled_q <= 1'b0;
      w_stalled_q <= 1'b0;
      ar_stalled_q <= 1'b0;
    end else begin
      aw_stalled_q <= axi_awvalid & !axi_awready;
      w_stalled_q <= axi_wvalid & !axi_wready;
      ar_stalled_q <= axi_arvalid & !axi_arready;
    end
  end

  w_after_aw: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !axi_wvalid || (aw_ahead_q != '0));
  w_reserve_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !w_valid || w_fifo_push_ready);
  aw_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !aw_stalled_q || axi_awvalid);
  w_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !w_stalled_q || axi_wvalid);
  ar_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !ar_stalled_q || axi_arvalid);
  aw_in_page: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !axi_awvalid || ((axi_awlen <= 8'd31) && ({1'b0, axi_awaddr[11:4]} + {1'b0, axi_awlen} <= 9'd255) && (axi_awaddr[3:0] == 4'd0)));
  ar_in_page: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !axi_arvalid || ((axi_arlen <= 8'd31) && ({1'b0, axi_araddr[11:4]} + {1'b0, axi_arlen} <= 9'd255) && (axi_araddr[3:0] == 4'd0)));
  outstanding_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (writes_outstanding_q <= 6'd16) && (reads_outstanding_q <= 6'd16));

endmodule
