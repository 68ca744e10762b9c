module cfg_bridge (
  input  logic        clk_ctl,
  input  logic        rst_ctl_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // ctl side
  input  logic        access_valid,
  output logic        access_ready,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_wstrb,
  output logic        done_valid,
  output logic [31:0] done_rdata,
  output logic [1:0]  done_resp,

  // core side
  output logic        regs_request,
  output logic        regs_write,
  output logic [15:0] regs_addr,
  output logic [31:0] regs_wdata,
  output logic [3:0]  regs_wstrb,
  input  logic        regs_response,
  input  logic [31:0] regs_rdata,
  input  logic [1:0]  regs_resp
);

  logic        both_up;

  // ctl half
  logic        request_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_n_q;
  logic [3:0]  wstrb_q;
  logic        access_take;
  logic        hold_clk;

  // core half
  logic        issued_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic [1:0]  resp_q;
  logic        response_clk;

  // the clocks are related (clk_ctl = clk_core / 2, rising edges aligned), so every signal
  // between the halves is a timed synchronous path with no synchronizer. Either domain's
  // synchronized reset holds both halves in reset.
  assign both_up = rst_ctl_n & rst_core_n;

  // request, level until the acknowledge is seen. The acknowledge falls one core cycle
  // after the request does, before the next clk_ctl edge, so a new request can follow at once.
  assign access_ready = !request_q;
  assign access_take = access_valid & access_ready;
  assign done_valid = request_q & ack_q & both_up;

  always_ff @(posedge clk_ctl) begin
    if (!both_up) begin
      request_q <= 1'b0;
    end else if (access_take) begin
      request_q <= 1'b1;
    end else if (ack_q) begin
      request_q <= 1'b0;
    end
  end

  // held access
  clock_gate u_cg_hold (
    .clk(clk_ctl),
    .en(access_take | !rst_ctl_n),
    .test_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_ctl_n) begin
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_n_q <= '1;
      wstrb_q <= '0;
    end else begin
      write_q <= access_write;
      addr_q <= access_addr;
      wdata_n_q <= ~access_wdata;
      wstrb_q <= access_wstrb;
    end
  end

  // issue to the register file
  assign regs_request = request_q & !issued_q & both_up;
  assign regs_write = write_q;
  assign regs_addr = addr_q;
  assign regs_wdata = ~wdata_n_q;
  assign regs_wstrb = wstrb_q;

  // acknowledge, level until the request falls. The register file answers two cycles after
  // the request, so the response to a request dropped by a ctl reset arrives while this half
  // is still held in reset and is never taken for a later request.
  always_ff @(posedge clk_core) begin
    if (!both_up) begin
      issued_q <= 1'b0;
      ack_q <= 1'b0;
    end else if (regs_request) begin
      issued_q <= 1'b1;
    end else if (regs_response) begin
      ack_q <= 1'b1;
    end else if (ack_q & !request_q) begin
      issued_q <= 1'b0;
      ack_q <= 1'b0;
    end
  end

  // held response
  clock_gate u_cg_response (
    .clk(clk_core),
    .en(regs_response | !rst_core_n),
    .test_en(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_core_n) begin
      rdata_q <= '0;
      resp_q <= '0;
    end else begin
      rdata_q <= regs_rdata;
      resp_q <= regs_resp;
    end
  end

  assign done_rdata = rdata_q;
  assign done_resp = resp_q;

endmodule
