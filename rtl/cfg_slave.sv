module cfg_slave import vailima_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_in_reset,
  input  logic        core_irq,

  // axi4-lite slave
  input  logic [15:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [15:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq,

  // bridge
  output logic        access_valid,
  input  logic        access_ready,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        done_valid,
  input  logic [31:0] done_rdata,
  input  logic [1:0]  done_resp
);

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        read_held_q;
  logic        read_cancel_q;
  logic [15:2] read_addr_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        write_cancel_q;
  logic [15:2] write_addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        busy_q;
  logic        busy_write_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_n_q;
  logic        irq_q;

  logic ar_take;
  logic aw_take;
  logic w_take;
  logic read_waiting;
  logic write_waiting;
  logic done_accept;
  logic read_done;
  logic write_done;
  logic read_abort;
  logic write_abort;
  logic read_held_next;
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;
  logic rvalid_next;
  logic empty_next;
  logic rdata_load;
  logic read_addr_clk;
  logic write_addr_clk;
  logic wdata_clk;
  logic rdata_clk;

  // handshakes
  assign ar_take = cfg_arvalid & arready_q;
  assign aw_take = cfg_awvalid & awready_q;
  assign w_take = cfg_wvalid & wready_q;

  // dispatch, read first on a tie
  assign read_waiting = read_held_q & !read_cancel_q & !busy_q;
  assign write_waiting = aw_held_q & w_held_q & !write_cancel_q & !busy_q & !read_held_q;
  assign access_valid = read_waiting | write_waiting;
  assign access_write = !read_held_q;
  assign access_addr = read_held_q ? {read_addr_q, 2'b00} : {write_addr_q, 2'b00};
  assign access_wdata = wdata_q;
  assign access_wstrb = wstrb_q;

  // responses from the bridge or for a cancelled access
  assign done_accept = busy_q & done_valid;
  assign read_done = done_accept & !busy_write_q;
  assign write_done = done_accept & busy_write_q;
  assign read_abort = read_held_q & read_cancel_q & !busy_q;
  assign write_abort = aw_held_q & w_held_q & write_cancel_q & !busy_q & !read_held_q;

  // next state of the slots
  assign read_held_next = (read_held_q & !read_done & !read_abort) | ar_take;
  assign aw_held_next = (aw_held_q & !write_done & !write_abort) | aw_take;
  assign w_held_next = (w_held_q & !write_done & !write_abort) | w_take;
  assign bvalid_next = (bvalid_q & !cfg_bready) | write_done | write_abort;
  assign rvalid_next = (rvalid_q & !cfg_rready) | read_done | read_abort;
  assign empty_next = !read_held_next & !aw_held_next & !w_held_next & !bvalid_next & !rvalid_next;

  // channel readies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      arready_q <= !core_in_reset & empty_next;
      awready_q <= !core_in_reset & !aw_held_next & (empty_next | w_held_next);
      wready_q <= !w_held_next & (aw_held_next | (!core_in_reset & empty_next));
    end
  end

  // held read and write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held_q <= 1'b0;
      read_cancel_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      write_cancel_q <= 1'b0;
    end else begin
      read_held_q <= read_held_next;
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      read_cancel_q <= read_held_next & (read_cancel_q | core_in_reset);
      write_cancel_q <= (aw_held_next | w_held_next) & (write_cancel_q | core_in_reset);
    end
  end

  // held address and data
  // A channel's register loads in every cycle in which its ready is high, so the pins' valid
  // reaches only the held flag and not the clock gate. A ready implies an empty slot.
  clock_gate u_cg_read_addr (
    .clk(clk),
    .en(arready_q),
    .test_en(scan_en),
    .gclk(read_addr_clk)
  );

  always_ff @(posedge read_addr_clk) begin
    read_addr_q <= cfg_araddr[15:2];
  end

  clock_gate u_cg_write_addr (
    .clk(clk),
    .en(awready_q),
    .test_en(scan_en),
    .gclk(write_addr_clk)
  );

  always_ff @(posedge write_addr_clk) begin
    write_addr_q <= cfg_awaddr[15:2];
  end

  clock_gate u_cg_wdata (
    .clk(clk),
    .en(wready_q),
    .test_en(scan_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= cfg_wdata;
    wstrb_q <= cfg_wstrb;
  end

  // access in the bridge
  // a core reset drops it, and its slot stays held and cancelled until it answers slverr
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      busy_write_q <= 1'b0;
    end else if (core_in_reset) begin
      busy_q <= 1'b0;
    end else if (access_valid & access_ready) begin
      busy_q <= 1'b1;
      busy_write_q <= access_write;
    end else if (done_accept) begin
      busy_q <= 1'b0;
    end
  end

  // write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      bvalid_q <= bvalid_next;
      if (write_done) begin
        bresp_q <= done_resp;
      end else if (write_abort) begin
        bresp_q <= RESP_SLVERR;
      end
    end
  end

  // read response
  assign rdata_load = read_done | read_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else begin
      rvalid_q <= rvalid_next;
      if (read_done) begin
        rresp_q <= done_resp;
      end else if (read_abort) begin
        rresp_q <= RESP_SLVERR;
      end
    end
  end

  clock_gate u_cg_rdata (
    .clk(clk),
    .en(rdata_load | !rst_n),
    .test_en(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      rdata_n_q <= '1;
    end else begin
      rdata_n_q <= read_done ? ~done_rdata : '1;
    end
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= core_irq;
    end
  end

  assign cfg_awready = awready_q & rst_n;
  assign cfg_wready = wready_q & rst_n;
  assign cfg_arready = arready_q & rst_n;
  assign cfg_bvalid = bvalid_q & rst_n;
  assign cfg_bresp = bresp_q;
  assign cfg_rvalid = rvalid_q & rst_n;
  assign cfg_rresp = rresp_q;
  assign cfg_rdata = ~rdata_n_q;
  assign cfg_irq = irq_q;

endmodule
