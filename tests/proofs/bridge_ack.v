module bridge_ack #(
  parameter RESPONSE_CYCLES = 2
) (
  input        rst_core_pin,
  input        rst_ctl_pin,
  input        access_valid_next,
  input        access_write_next,
  input [15:0] access_addr_next,
  input [31:0] access_wdata_next,
  input [3:0]  access_wstrb_next,
  input [31:0] regs_rdata_next,
  input [1:0]  regs_resp_next
);

  // clk_ctl is clk_core divided by two, rising edges aligned
  reg clk_core = 1'b0;
  reg clk_ctl = 1'b0;

  always @($global_clock) begin
    clk_core <= !clk_core;
    if (!clk_core) begin
      clk_ctl <= !clk_ctl;
    end
  end

  // resets
  wire core_rst_n;
  wire ctl_rst_n;

  reset_sync u_rst_core (
    .clk(clk_core),
    .rst_in_n(rst_core_pin),
    .test_mode(1'b0),
    .rst_n(core_rst_n)
  );

  reset_sync u_rst_ctl (
    .clk(clk_ctl),
    .rst_in_n(rst_ctl_pin),
    .test_mode(1'b0),
    .rst_n(ctl_rst_n)
  );

  // the slave's side changes on clk_ctl edges
  reg        access_valid;
  reg        access_write;
  reg [15:0] access_addr;
  reg [31:0] access_wdata;
  reg [3:0]  access_wstrb;

  always @(posedge clk_ctl) begin
    access_valid <= access_valid_next;
    access_write <= access_write_next;
    access_addr <= access_addr_next;
    access_wdata <= access_wdata_next;
    access_wstrb <= access_wstrb_next;
  end

  // The register file answers two core cycles after a request, from two registers that the
  // core reset clears (reg_file, first stage and response). A third stage stands for a slower
  // answer, which the mutation does not survive.
  wire [1:0]  regs_request;
  reg         valid_q;
  reg         extra_q;
  reg         response_q;
  reg  [31:0] regs_rdata;
  reg  [1:0]  regs_resp;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
      extra_q <= 1'b0;
      response_q <= 1'b0;
    end else begin
      valid_q <= regs_request[0];
      extra_q <= valid_q;
      response_q <= (RESPONSE_CYCLES == 3) ? extra_q : valid_q;
    end
    regs_rdata <= regs_rdata_next;
    regs_resp <= regs_resp_next;
  end

  // the bridge as designed and with the mutation
  wire [1:0]  access_ready;
  wire [1:0]  done_valid;
  wire [31:0] done_rdata [0:1];
  wire [1:0]  done_resp [0:1];
  wire [1:0]  regs_write;
  wire [15:0] regs_addr [0:1];
  wire [31:0] regs_wdata [0:1];
  wire [3:0]  regs_wstrb [0:1];

  cfg_bridge u_design (
    .clk_ctl(clk_ctl),
    .rst_ctl_n(ctl_rst_n),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .scan_en(1'b0),
    .access_valid(access_valid),
    .access_ready(access_ready[0]),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_wstrb(access_wstrb),
    .done_valid(done_valid[0]),
    .done_rdata(done_rdata[0]),
    .done_resp(done_resp[0]),
    .regs_request(regs_request[0]),
    .regs_write(regs_write[0]),
    .regs_addr(regs_addr[0]),
    .regs_wdata(regs_wdata[0]),
    .regs_wstrb(regs_wstrb[0]),
    .regs_response(response_q),
    .regs_rdata(regs_rdata),
    .regs_resp(regs_resp)
  );

  cfg_bridge_mutant u_mutant (
    .clk_ctl(clk_ctl),
    .rst_ctl_n(ctl_rst_n),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .scan_en(1'b0),
    .access_valid(access_valid),
    .access_ready(access_ready[1]),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_wstrb(access_wstrb),
    .done_valid(done_valid[1]),
    .done_rdata(done_rdata[1]),
    .done_resp(done_resp[1]),
    .regs_request(regs_request[1]),
    .regs_write(regs_write[1]),
    .regs_addr(regs_addr[1]),
    .regs_wdata(regs_wdata[1]),
    .regs_wstrb(regs_wstrb[1]),
    .regs_response(response_q),
    .regs_rdata(regs_rdata),
    .regs_resp(regs_resp)
  );

  // Each reset pin is low at the start and stays low for its minimum length: 8 clk_core
  // cycles and 4 clk_ctl cycles.
  reg        started = 1'b0;
  reg [3:0]  core_low = 4'd0;
  reg [2:0]  ctl_low = 3'd0;
  reg        core_cleared = 1'b0;
  reg        ctl_cleared = 1'b0;

  reg        core_pin_before;
  reg        ctl_pin_before;

  always @($global_clock) begin
    started <= 1'b1;
    core_pin_before <= rst_core_pin;
    ctl_pin_before <= rst_ctl_pin;
  end

  always @(posedge clk_core) begin
    if (rst_core_pin) begin
      core_low <= 4'd0;
    end else if (core_low != 4'd15) begin
      core_low <= core_low + 4'd1;
    end
    if (!core_rst_n) begin
      core_cleared <= 1'b1;
    end
  end

  always @(posedge clk_ctl) begin
    if (rst_ctl_pin) begin
      ctl_low <= 3'd0;
    end else if (ctl_low != 3'd7) begin
      ctl_low <= ctl_low + 3'd1;
    end
    if (!ctl_rst_n) begin
      ctl_cleared <= 1'b1;
    end
  end

  always @* begin
    if (!started) begin
      assume (!rst_core_pin && !rst_ctl_pin);
    end
    if (started && rst_core_pin && !core_pin_before) begin
      assume (core_low >= 4'd8);
    end
    if (started && rst_ctl_pin && !ctl_pin_before) begin
      assume (ctl_low >= 3'd4);
    end
  end

  // once both domains have been reset, the two bridges match at every port in every step
  always @* begin
    if (core_cleared && ctl_cleared) begin
      assert (access_ready[0] == access_ready[1]);
      assert (done_valid[0] == done_valid[1]);
      assert (done_rdata[0] == done_rdata[1]);
      assert (done_resp[0] == done_resp[1]);
      assert (regs_request[0] == regs_request[1]);
      assert (regs_write[0] == regs_write[1]);
      assert (regs_addr[0] == regs_addr[1]);
      assert (regs_wdata[0] == regs_wdata[1]);
      assert (regs_wstrb[0] == regs_wstrb[1]);
      cover (done_valid[0] && access_valid && access_write);
    end
  end

endmodule
