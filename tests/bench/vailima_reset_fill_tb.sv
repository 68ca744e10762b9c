`timescale 1ns/1ps

module vailima_reset_fill_tb;

  import vailima_pkg::SCAN_CHAINS;
  import vailima_model_pkg::*;
  import vailima_bfm_pkg::*;

  // block ports
  logic clk_core = 0;
  logic clk_ctl = 0;
  logic clk_flash = 0;
  logic rst_core_n = 0;
  logic rst_ctl_n = 0;
  logic rst_flash_n = 0;

  logic [127:0] uas_in_tdata = '0;
  logic [15:0] uas_in_tkeep = '0;
  logic uas_in_tlast = 0;
  logic [7:0] uas_in_tid = '0;
  logic uas_in_tvalid = 0;
  logic uas_in_tready;
  logic [127:0] uas_out_tdata;
  logic [15:0] uas_out_tkeep;
  logic uas_out_tlast;
  logic [7:0] uas_out_tid;
  logic uas_out_tvalid;
  logic uas_out_tready = 0;
  logic [9:0] uas_credit;

  logic [127:0] pcie_in_tdata = '0;
  logic [15:0] pcie_in_tkeep = '0;
  logic pcie_in_tlast = 0;
  logic [7:0] pcie_in_tid = '0;
  logic pcie_in_tvalid = 0;
  logic pcie_in_tready;
  logic [127:0] pcie_out_tdata;
  logic [15:0] pcie_out_tkeep;
  logic pcie_out_tlast;
  logic [7:0] pcie_out_tid;
  logic pcie_out_tvalid;
  logic pcie_out_tready = 0;
  logic [9:0] pcie_credit;

  logic [15:0] cfg_awaddr = '0;
  logic cfg_awvalid = 0;
  logic cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_wvalid = 0;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_bready = 0;
  logic [15:0] cfg_araddr = '0;
  logic cfg_arvalid = 0;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_rready = 0;
  logic cfg_irq;

  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_awvalid;
  logic axi_awready = 0;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready = 0;
  logic [3:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;
  logic axi_bvalid = 0;
  logic axi_bready;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_arvalid;
  logic axi_arready = 0;
  logic [3:0] axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 0;
  logic axi_rvalid = 0;
  logic axi_rready;

  logic [271:0] pass0_in = '0;
  logic [271:0] pass1_in = '0;
  logic [271:0] pass0_out;
  logic [271:0] pass1_out;

  logic scan_en = 0;
  logic test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  vailima_bdm dut (.*);

  // clocks: clk_ctl toggles on every rising edge of clk_core
  real period_ns = 0.943;
  real low_ns;
  real high_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    high_ns = period_ns - low_ns;
    forever begin
      #(low_ns);
      clk_core = 1;
      clk_ctl = !clk_ctl;
      #(high_ns);
      clk_core = 0;
    end
  end

  initial begin
    #0.31;
    forever begin
      clk_flash = 1;
      #0.625;
      clk_flash = 0;
      #0.625;
    end
  end

  // bench state
  bdm_model model;
  stream_source uas_source;
  stream_source pcie_source;
  stream_sink uas_sink;
  stream_sink pcie_sink;
  memory_slave slave;
  cfg_master cfg;

  string test_name = "reset_pins";
  longint watchdog_cycles = 30000;
  int banks;

  bit core_reset_request = 1;
  bit ctl_reset_request = 1;
  bit flash_reset_request = 1;

  // images of the reset synchronizers, -1 until a known level has been sampled
  int core_sync1 = -1;
  int core_sync2 = -1;
  int core_sync2_before = -1;
  int ctl_sync1 = -1;
  int ctl_sync2 = -1;
  int ctl_sync2_before = -1;
  bit core_started = 0;
  bit ctl_edge = 0;
  bit asserting = 0;
  int reset_cycles_checked = 0;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // drive after the falling edge, sample shortly after: the block sees both at the next rising edge
  always begin
    @(negedge clk_core);
    drive_phase();
    #0.1;
    sample_phase();
  end

  function automatic void drive_phase();
    core_sync2_before = core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = int'(rst_core_n);
    ctl_edge = (clk_ctl == 1);
    if (ctl_edge) begin
      ctl_sync2_before = ctl_sync2;
      ctl_sync2 = ctl_sync1;
      ctl_sync1 = int'(rst_ctl_n);
    end

    // the interconnect and the host controllers share the core reset
    if (core_sync2 == 0 && core_sync2_before != 0) begin
      $display("cycle %0d: core reset", cycle);
      if (!asserting) begin
        $asserton;
        asserting = 1;
      end
      model.reset();
      uas_source.reset();
      pcie_source.reset();
      uas_sink.reset();
      pcie_sink.reset();
      slave.reset();
    end
    if (core_sync2 == 1 && core_sync2_before == 0) begin
      core_started = 1;
    end
    if (core_sync2 == 1) begin
      uas_source.drive();
      pcie_source.drive();
      uas_sink.drive();
      pcie_sink.drive();
      slave.drive();
    end
    if (ctl_edge) begin
      if (ctl_sync2 == 0 && ctl_sync2_before != 0) begin
        cfg.reset();
      end
      if (ctl_sync2 == 1) begin
        cfg.drive();
      end
    end

    uas_in_tvalid = uas_source.tvalid;
    uas_in_tdata = uas_source.tdata;
    uas_in_tkeep = uas_source.tkeep;
    uas_in_tlast = uas_source.tlast;
    uas_in_tid = uas_source.tid;
    pcie_in_tvalid = pcie_source.tvalid;
    pcie_in_tdata = pcie_source.tdata;
    pcie_in_tkeep = pcie_source.tkeep;
    pcie_in_tlast = pcie_source.tlast;
    pcie_in_tid = pcie_source.tid;
    uas_out_tready = uas_sink.tready;
    pcie_out_tready = pcie_sink.tready;
    axi_awready = slave.awready;
    axi_wready = slave.wready;
    axi_bid = slave.bid;
    axi_bresp = slave.bresp;
    axi_bvalid = slave.bvalid;
    axi_arready = slave.arready;
    axi_rid = slave.rid;
    axi_rdata = slave.rdata;
    axi_rresp = slave.rresp;
    axi_rlast = slave.rlast;
    axi_rvalid = slave.rvalid;
    if (ctl_edge) begin
      cfg_awaddr = cfg.awaddr;
      cfg_awvalid = cfg.awvalid;
      cfg_wdata = cfg.wdata;
      cfg_wstrb = cfg.wstrb;
      cfg_wvalid = cfg.wvalid;
      cfg_bready = cfg.bready;
      cfg_araddr = cfg.araddr;
      cfg_arvalid = cfg.arvalid;
      cfg_rready = cfg.rready;
    end

    rst_core_n = !core_reset_request;
    rst_flash_n = !flash_reset_request;
    if (ctl_edge) begin
      rst_ctl_n = !ctl_reset_request;
    end
  endfunction

  function automatic void sample_phase();
    cycle++;

    uas_source.tready = uas_in_tready;
    pcie_source.tready = pcie_in_tready;
    uas_sink.tvalid = uas_out_tvalid;
    uas_sink.tdata = uas_out_tdata;
    uas_sink.tkeep = uas_out_tkeep;
    uas_sink.tlast = uas_out_tlast;
    uas_sink.tid = uas_out_tid;
    pcie_sink.tvalid = pcie_out_tvalid;
    pcie_sink.tdata = pcie_out_tdata;
    pcie_sink.tkeep = pcie_out_tkeep;
    pcie_sink.tlast = pcie_out_tlast;
    pcie_sink.tid = pcie_out_tid;
    slave.awid = axi_awid;
    slave.awaddr = axi_awaddr;
    slave.awlen = axi_awlen;
    slave.awvalid = axi_awvalid;
    slave.wdata = axi_wdata;
    slave.wstrb = axi_wstrb;
    slave.wlast = axi_wlast;
    slave.wvalid = axi_wvalid;
    slave.bready = axi_bready;
    slave.arid = axi_arid;
    slave.araddr = axi_araddr;
    slave.arlen = axi_arlen;
    slave.arvalid = axi_arvalid;
    slave.rready = axi_rready;

    // from the first edge after the synchronized reset asserts until it releases
    if (core_sync2_before == 0 && core_sync2 == 0) begin
      check_reset_outputs();
    end

    if (core_sync2 == 1 && core_started) begin
      uas_source.sample();
      pcie_source.sample();
      uas_sink.sample();
      pcie_sink.sample();
      slave.sample();
    end

    if (!ctl_edge) begin
      cfg.awready = cfg_awready;
      cfg.wready = cfg_wready;
      cfg.bresp = cfg_bresp;
      cfg.bvalid = cfg_bvalid;
      cfg.arready = cfg_arready;
      cfg.rdata = cfg_rdata;
      cfg.rresp = cfg_rresp;
      cfg.rvalid = cfg_rvalid;
      if (ctl_sync2 == 1) begin
        cfg.sample();
      end
    end

    if (error_count >= error_limit) begin
      $display("too many errors");
      finish_run();
    end
    if (cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  endfunction

  function automatic void check_reset_outputs();
    reset_cycles_checked++;
    if ({axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} !== 5'b0) begin
      report_error($sformatf("axi valid or ready high in core reset (%b)", {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready}));
    end
    if ({axi_awid, axi_awaddr, axi_awlen} !== '0) begin
      report_error($sformatf("axi AW pins not zero in core reset: id %0h addr 0x%010h len %0d", axi_awid, axi_awaddr, axi_awlen));
    end
    if ({axi_wdata, axi_wstrb, axi_wlast} !== '0) begin
      report_error($sformatf("axi W pins not zero in core reset: data 0x%032h strb 0x%04h last %b", axi_wdata, axi_wstrb, axi_wlast));
    end
    if ({axi_arid, axi_araddr, axi_arlen} !== '0) begin
      report_error($sformatf("axi AR pins not zero in core reset: id %0h addr 0x%010h len %0d", axi_arid, axi_araddr, axi_arlen));
    end
    if ({uas_in_tready, pcie_in_tready, uas_out_tvalid, pcie_out_tvalid} !== 4'b0 || uas_credit !== 0 || pcie_credit !== 0) begin
      report_error($sformatf("stream ready or valid (%b) or credits (%0d, %0d) not zero in core reset",
                             {uas_in_tready, pcie_in_tready, uas_out_tvalid, pcie_out_tvalid}, uas_credit, pcie_credit));
    end
  endfunction

  // firmware access
  localparam logic [15:0] H2B = 16'h0100;
  localparam logic [15:0] B2H = 16'h0200;
  localparam logic [15:0] TAIL = 16'h14;
  localparam logic [15:0] HEAD = 16'h18;
  localparam logic [15:0] CPL = 16'h1C;
  localparam logic [15:0] CPL_COUNT = 16'h20;
  localparam logic [15:0] OPENED = 16'h24;
  localparam logic [15:0] CTRL = 16'h28;
  localparam logic [15:0] MOVE = 16'h0028;

  function automatic logic [15:0] engine(bit h2b);
    return h2b ? H2B : B2H;
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic [1:0] response);
    cfg_request request;
    request = new();
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = 4'hF;
    request.done = 0;
    request.aborted = 0;
    cfg.queue.push_back(request);
    while (!request.done) begin
      @(negedge clk_core);
    end
    if (request.aborted) begin
      report_error($sformatf("cfg access to 0x%04h aborted", address));
    end
    read_data = request.data;
    response = request.response;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic [1:0] response;
    cfg_access(1, address, data, unused, response);
    if (response !== 2'b00) begin
      report_error($sformatf("cfg write 0x%04h answered %0d", address, response));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    cfg_access(0, address, 0, data, response);
    if (response !== 2'b00 || $isunknown(data)) begin
      report_error($sformatf("cfg read 0x%04h answered %0d with 0x%08h", address, response, data));
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) begin
      report_error($sformatf("%s reads 0x%08h, expected 0x%08h", what, data, value));
    end
  endtask

  // rings as the firmware keeps them
  int ring_written[2] = '{0, 0};
  int tag_next[2] = '{8'h20, 8'hA0};
  longint region_next = 40'h46_0000_0000;
  longint read_region_next = 40'h67_0000_0000;

  function automatic void firmware_reset();
    ring_written = '{0, 0};
  endfunction

  function automatic logic [7:0] new_tag(bit side);
    logic [7:0] tag;
    tag = tag_next[side][7:0];
    tag_next[side] = (tag_next[side] + 1) % 256;
    return tag;
  endfunction

  // one command, and its data as one packet of non-zero bytes
  function automatic command new_h2b(bit side, int bytes);
    command c;
    host_packet p;
    c = model.make_command(1, side, new_tag(side), region_next[39:0], bytes, 0);
    region_next += 4096;
    p = new(side, c.tag, c.number);
    for (int i = 0; i < bytes; i++) begin
      p.data.push_back(8'($urandom_range(255, 1)));
    end
    c.packets.push_back(p);
    return c;
  endfunction

  function automatic command new_b2h(bit side, int bytes, int mps);
    command c;
    c = model.make_command(0, side, new_tag(side), read_region_next[39:0], bytes, mps);
    read_region_next += 8192;
    return c;
  endfunction

  task automatic write_descriptor(bit h2b, command c);
    logic [127:0] value;
    value = c.descriptor();
    for (int w = 0; w < 4; w++) begin
      reg_write(engine(h2b) + 16'(4 * w), value[32 * w +: 32]);
    end
    model.submit(c, ring_written[h2b] % 128);
    ring_written[h2b]++;
  endtask

  task automatic doorbell(bit h2b);
    reg_write(engine(h2b) + TAIL, ring_written[h2b] % 256);
  endtask

  task automatic wait_head(bit h2b, string what, int target = -1, int limit = 1500);
    logic [31:0] head;
    int start;
    if (target < 0) begin
      target = ring_written[h2b];
    end
    start = cycle;
    reg_read(engine(h2b) + HEAD, head);
    while (head[7:0] != 8'(target) && cycle - start < limit) begin
      wait_cycles(8);
      reg_read(engine(h2b) + HEAD, head);
    end
    if (head[7:0] != 8'(target)) begin
      report_error($sformatf("%s: HEAD reads %0d, expected %0d", what, head[7:0], target % 256));
    end
  endtask

  // the host sends a command's data once HEAD has passed its descriptor
  function automatic void send_data(command c);
    model.open_command(c);
    foreach (c.packets[i]) begin
      if (c.side) begin
        pcie_source.send(c.packets[i]);
      end else begin
        uas_source.send(c.packets[i]);
      end
    end
  endfunction

  task automatic start_engines();
    reg_write(H2B + CTRL, 1);
    reg_write(B2H + CTRL, 1);
  endtask

  task automatic read_completion(bit h2b);
    logic [31:0] word;
    reg_read(engine(h2b) + CPL, word);
    void'(model.check_completion(h2b, word));
  endtask

  function automatic bit traffic_done();
    return uas_source.idle() && pcie_source.idle() && model.outbound_due(0) == 0 && model.outbound_due(1) == 0
           && model.unwritten_lines() == 0 && slave.idle()
           && model.completions_due(0) == 0 && model.completions_due(1) == 0;
  endfunction

  // completions are read as they come, since a full queue holds its engine back
  task automatic drain(string what, int limit = 8000);
    int start;
    start = cycle;
    while (!traffic_done() && cycle - start < limit) begin
      if (model.completions_due(1) > 0) begin
        read_completion(1);
      end
      if (model.completions_due(0) > 0) begin
        read_completion(0);
      end
      wait_cycles(4);
    end
    if (!traffic_done()) begin
      report_error($sformatf("%s: not drained after %0d cycles: h2b completions due %0d, b2h %0d, lines %0d, bursts %0d",
                             what, limit, model.completions_due(1), model.completions_due(0), model.unwritten_lines(),
                             slave.writes_outstanding));
    end
  endtask

  task automatic reset_all(int cycles = 12);
    core_reset_request = 1;
    ctl_reset_request = 1;
    flash_reset_request = 1;
    wait_cycles(cycles);
    core_reset_request = 0;
    ctl_reset_request = 0;
    flash_reset_request = 0;
    wait_cycles(6);
    firmware_reset();
  endtask

  // a core reset alone, with every checked cycle counted
  task automatic core_reset_pulse(int cycles, string what);
    int checked;
    checked = reset_cycles_checked;
    core_reset_request = 1;
    wait_cycles(cycles);
    core_reset_request = 0;
    while (core_sync2 !== 1) begin
      wait_cycles(1);
    end
    if (reset_cycles_checked - checked != cycles - 1) begin
      report_error($sformatf("%s: outputs checked in %0d cycles of a %0d-cycle core reset", what, reset_cycles_checked - checked, cycles));
    end
    firmware_reset();
    slave.aw_ready_percent = 100;
    slave.w_ready_percent = 100;
    slave.ar_ready_percent = 100;
    wait_cycles(4);
  endtask

  // The W, AW and AR registers keep the last transfer while valid is low, so the core reset
  // must clear a payload that no pop follows, first after idle traffic and then on a held beat.
  task automatic test_reset_pins();
    command write_command;
    command read_command;
    command pcie_write;
    int start;

    // a write with a partial last beat and a read, then idle
    start_engines();
    write_command = new_h2b(0, 200);
    write_descriptor(1, write_command);
    doorbell(1);
    wait_head(1, "write after reset");
    send_data(write_command);
    read_command = new_b2h(1, 256, 0);
    write_descriptor(0, read_command);
    doorbell(0);
    drain("idle traffic");
    wait_cycles(8);
    if (axi_wvalid !== 1'b0 || axi_wlast !== 1'b1 || axi_wstrb !== 16'h00FF || axi_wdata[63:0] == '0
        || axi_awaddr !== write_command.address || axi_awlen !== 8'd12 || axi_araddr == '0) begin
      report_error($sformatf("pins before the reset: W valid %b last %b strb 0x%04h data 0x%032h, AW 0x%010h, AR 0x%010h",
                             axi_wvalid, axi_wlast, axi_wstrb, axi_wdata, axi_awaddr, axi_araddr));
    end
    core_reset_pulse(8, "after idle traffic");

    // a one-beat burst held by awready and wready low
    start_engines();
    slave.aw_ready_percent = 0;
    slave.w_ready_percent = 0;
    write_command = new_h2b(1, 5);
    write_descriptor(1, write_command);
    doorbell(1);
    wait_head(1, "held write");
    send_data(write_command);
    start = cycle;
    while (!(axi_wvalid === 1'b1 && axi_awvalid === 1'b1) && cycle - start < 1000) begin
      wait_cycles(1);
    end
    wait_cycles(4);
    if (axi_wvalid !== 1'b1 || axi_awvalid !== 1'b1 || axi_wlast !== 1'b1 || axi_wstrb !== 16'h001F || axi_awaddr !== write_command.address) begin
      report_error($sformatf("held beat before the reset: AW valid %b addr 0x%010h, W valid %b last %b strb 0x%04h",
                             axi_awvalid, axi_awaddr, axi_wvalid, axi_wlast, axi_wstrb));
    end
    core_reset_pulse(12, "on a held beat");

    // traffic on both sides after the resets
    start_engines();
    write_command = new_h2b(0, 600);
    pcie_write = new_h2b(1, 600);
    write_descriptor(1, write_command);
    write_descriptor(1, pcie_write);
    doorbell(1);
    wait_head(1, "writes after the resets");
    send_data(write_command);
    send_data(pcie_write);
    write_descriptor(0, new_b2h(0, 384, 1));
    doorbell(0);
    drain("traffic after the resets");
    model.check_drained();
    $display("core reset cycles checked %0d, AW bursts %0d, AR bursts %0d", reset_cycles_checked, slave.aw_bursts, slave.ar_bursts);
  endtask

  // Every h2b context of both sides is opened before any data arrive, so the order queue holds
  // 31 sides behind the oldest. Two rounds of 32 put both values in each of its words.
  task automatic fill_orders(bit invert);
    command commands[32];
    bit side;
    int first;
    first = ring_written[1];
    for (int i = 0; i < 32; i++) begin
      side = i[0] ^ i[1] ^ invert;
      commands[i] = new_h2b(side, 16 * (1 + i % 4));
      write_descriptor(1, commands[i]);
    end
    doorbell(1);
    wait_head(1, "fill");
    reg_expect(H2B + OPENED, {3'h0, 5'd16, 3'h0, 5'd16, 8'h0, 8'(ring_written[1])}, "OPENED with every context open");
    reg_expect(H2B + CPL_COUNT, 0, "CPL_COUNT with every context open");

    // UAS data in ring order, PCIe data newest first
    for (int i = 0; i < 32; i++) begin
      if (!commands[i].side) begin
        send_data(commands[i]);
      end
    end
    for (int i = 31; i >= 0; i--) begin
      if (commands[i].side) begin
        send_data(commands[i]);
      end
    end
    drain($sformatf("round from ring index %0d", first));
    reg_expect(H2B + OPENED, {16'h0, 8'h0, 8'(ring_written[1])}, "OPENED after the drain");
    reg_expect(H2B + CPL_COUNT, 0, "CPL_COUNT after the drain");
    reg_expect(H2B + CPL, 0, "CPL after the drain");
  endtask

  // The host then serves only the oldest command, so each completion lets exactly one waiting
  // descriptor in, and the write pointer passes every word with 31 sides queued.
  task automatic rotate_orders();
    command commands[64];
    int first;
    int start;
    first = ring_written[1];
    for (int i = 0; i < 64; i++) begin
      commands[i] = new_h2b(i[0] ^ i[1], 16 * (1 + i % 4));
      write_descriptor(1, commands[i]);
    end
    doorbell(1);
    wait_head(1, "rotation start", first + 32);
    for (int i = 0; i < 64; i++) begin
      send_data(commands[i]);
      start = cycle;
      while (model.completions_due(1) > 63 - i && cycle - start < 2000) begin
        read_completion(1);
      end
      if (model.completions_due(1) > 63 - i) begin
        report_error($sformatf("rotation: no completion of ring index %0d", commands[i].ring_index));
      end
      wait_head(1, $sformatf("rotation after ring index %0d", commands[i].ring_index), first + ((i < 32) ? 33 + i : 64));
    end
    drain("rotation");
    reg_expect(H2B + OPENED, {16'h0, 8'h0, 8'(ring_written[1])}, "OPENED after the rotation");
  endtask

  task automatic test_order_fill();
    reg_write(H2B + CTRL, 1);
    fill_orders(0);
    fill_orders(1);
    rotate_orders();
    model.check_drained();
    $display("h2b commands %0d, AW bursts %0d, W beats %0d", ring_written[1], slave.aw_bursts, slave.w_beats);
  endtask

  // Sustained rates. The interconnect keeps every ready high and answers each address a fixed
  // latency after its handshake, so the rates measure the block alone.
  localparam int RATE_WARMUP = 3000;
  localparam int RATE_WINDOW = 8000;
  localparam int RATE_B2H_BYTES = 76000;
  localparam int RATE_H2B_BYTES = 24'h10_0000;
  localparam logic [39:0] RATE_READ_BASE = 40'h52_0000_0000;
  localparam logic [39:0] RATE_WRITE_BASE = 40'h53_0000_0000;

  typedef struct {
    logic [3:0] id;
    logic [39:0] address;
    int beats;
    longint accepted;
  } write_record;

  bit rate_active = 0;
  bit rate_inbound = 0;
  bit rate_flood = 0;
  int rate_latency = 480;
  int rate_packet_bytes = 4096;
  int rate_seed;
  longint window_first;
  longint window_last;
  command rate_reads[4];
  command rate_writes[2];
  write_record write_records[$];
  int write_bursts_closed = 0;
  longint window_r_beats = 0;
  longint window_w_beats = 0;
  longint window_out_beats = 0;
  longint window_reads_in_flight = 0;
  longint read_lines[2] = '{0, 0};
  longint out_lines[2] = '{0, 0};
  longint written_lines[2] = '{0, 0};
  longint read_lines_total = 0;

  function automatic int read_side(logic [39:0] address);
    foreach (rate_reads[i]) begin
      if (address >= rate_reads[i].address && address < rate_reads[i].address + RATE_B2H_BYTES) begin
        return rate_reads[i].side;
      end
    end
    return -1;
  endfunction

  function automatic int write_side(logic [39:0] address);
    foreach (rate_writes[i]) begin
      if (address >= rate_writes[i].address && address < rate_writes[i].address + RATE_H2B_BYTES) begin
        return rate_writes[i].side;
      end
    end
    return -1;
  endfunction

  function automatic host_packet rate_packet(bit side);
    host_packet p;
    p = new(side, rate_writes[side].tag, rate_writes[side].number);
    for (int i = 0; i < rate_packet_bytes; i++) begin
      p.data.push_back(8'($urandom_range(255, 1)));
    end
    return p;
  endfunction

  // The memory model times B from the last W beat, so each response is held back here until
  // the latency has passed since its AW handshake.
  function automatic void close_write_bursts();
    write_record record;
    int side;
    while (write_records.size() > 0 && write_bursts_closed > 0) begin
      record = write_records.pop_front();
      write_bursts_closed--;
      side = write_side(record.address);
      if (side < 0) begin
        report_error($sformatf("axi AW at 0x%010h outside both h2b commands", record.address));
      end else begin
        written_lines[side] += record.beats;
      end
      for (int i = 0; i < slave.responses[record.id].size(); i++) begin
        if (slave.responses[record.id][i].address == record.address
            && slave.responses[record.id][i].due < record.accepted + rate_latency - 1) begin
          slave.responses[record.id][i].due = record.accepted + rate_latency - 1;
        end
      end
    end
  endfunction

  // handshakes at the coming edge, after the bench has sampled them
  function automatic void rate_sample();
    bit counting;
    int side;
    counting = cycle > window_first && cycle <= window_last;

    if (axi_rvalid && axi_rready) begin
      side = read_side(slave.reading.address);
      if (side < 0) begin
        report_error($sformatf("axi R beat of a burst at 0x%010h outside every b2h command", slave.reading.address));
      end else begin
        read_lines[side]++;
      end
      read_lines_total++;
      window_r_beats += counting;
    end
    if (uas_out_tvalid && uas_out_tready) begin
      out_lines[0]++;
      window_out_beats += counting;
    end
    if (pcie_out_tvalid && pcie_out_tready) begin
      out_lines[1]++;
      window_out_beats += counting;
    end
    if (axi_awvalid && axi_awready) begin
      write_records.push_back('{axi_awid, axi_awaddr, int'(axi_awlen) + 1, cycle});
    end
    if (axi_wvalid && axi_wready) begin
      window_w_beats += counting;
      write_bursts_closed += axi_wlast;
    end
    close_write_bursts();
    if (counting) begin
      window_reads_in_flight += slave.reads_outstanding;
    end

    // inbound offer for the next cycle
    if (rate_inbound) begin
      if (uas_source.queue.size() < 2) begin
        uas_source.send(rate_packet(0));
      end
      if (pcie_source.queue.size() < 2) begin
        pcie_source.send(rate_packet(1));
      end
      if (rate_flood) begin
        uas_source.valid_percent = 100;
        pcie_source.valid_percent = 100;
      end else begin
        uas_source.valid_percent = ($unsigned($random(rate_seed)) % 1000 < 475) ? 100 : 0;
        pcie_source.valid_percent = ($unsigned($random(rate_seed)) % 1000 < 475) ? 100 : 0;
      end
    end
  endfunction

  // A phase above 0 moves the register writes by a few cycles, so that runs of one workload start
  // their traffic at other points of the control clock and of each other.
  task automatic test_rate(int latency, int mps, bit inbound, bit flood, int seed = 1, int phase = 0);
    real r_rate;
    real out_rate;
    real w_rate;
    real in_flight;
    string offer;
    logic [31:0] count;
    longint taken[2];
    int capacity;

    // set here, because the simulator loses the declared value of a variable passed to $random
    rate_seed = seed;
    rate_latency = latency;
    rate_packet_bytes = mps_bytes(mps);
    rate_flood = flood;
    slave.read_latency = latency - 1;
    slave.write_latency = 0;
    uas_source.valid_percent = 0;
    pcie_source.valid_percent = 0;

    // counts of an earlier run
    write_records.delete();
    write_bursts_closed = 0;
    window_r_beats = 0;
    window_w_beats = 0;
    window_out_beats = 0;
    window_reads_in_flight = 0;
    read_lines = '{0, 0};
    out_lines = '{0, 0};
    written_lines = '{0, 0};
    read_lines_total = 0;
    taken = '{uas_source.sent_beats, pcie_source.sent_beats};

    // the credits after reset show the bank count that the model was given
    for (int s = 0; s < 2; s++) begin
      if ((s ? pcie_credit : uas_credit) !== 10'(model.idle_credit(s))) begin
        report_error($sformatf("side %0d credit %0d after reset, expected %0d with %0d banks", s,
                               s ? pcie_credit : uas_credit, model.idle_credit(s), model.num_banks));
      end
    end
    fork
      begin
        rate_active = 1;
        while (rate_active) begin
          @(negedge clk_core);
          #0.2;
          rate_sample();
        end
      end
    join_none

    // four b2h commands, sides alternating
    start_engines();
    for (int i = 0; i < 4; i++) begin
      rate_reads[i] = model.make_command(0, i[0], new_tag(i[0]), RATE_READ_BASE + 40'(i) * 40'h2_0000, RATE_B2H_BYTES, mps);
      write_descriptor(0, rate_reads[i]);
      wait_cycles(phase % 3);
    end
    doorbell(0);
    wait_cycles(phase);
    window_first = cycle + RATE_WARMUP;
    window_last = window_first + RATE_WINDOW;

    // one long h2b command per side
    for (int s = 0; s < 2; s++) begin
      rate_writes[s] = model.make_command(1, s, new_tag(s), RATE_WRITE_BASE + 40'(s) * 40'h100_0000, RATE_H2B_BYTES, 0);
    end
    if (inbound) begin
      write_descriptor(1, rate_writes[0]);
      write_descriptor(1, rate_writes[1]);
      doorbell(1);
      wait_head(1, "rate h2b commands");
      model.open_command(rate_writes[0]);
      model.open_command(rate_writes[1]);
      rate_inbound = 1;
    end

    while (cycle < window_last) begin
      wait_cycles(16);
    end
    wait_cycles(1);
    rate_active = 0;
    rate_inbound = 0;
    uas_source.valid_percent = 0;
    pcie_source.valid_percent = 0;

    r_rate = real'(window_r_beats) / RATE_WINDOW;
    out_rate = real'(window_out_beats) / RATE_WINDOW;
    w_rate = real'(window_w_beats) / RATE_WINDOW;
    in_flight = real'(window_reads_in_flight) / RATE_WINDOW;
    offer = flood ? "flood" : "none";
    if (inbound && !flood) begin
      offer = "0.475";
    end
    $display("RATE %s seed %0d latency %0d packet %0d inbound %s: axi_r %0.3f host_out %0.3f axi_w %0.3f reads_in_flight %0.1f",
             test_name, seed, latency, rate_packet_bytes, offer, r_rate, out_rate, w_rate, in_flight);
    if (r_rate < 0.9) begin
      report_error($sformatf("axi R %0.3f beats per cycle, below 0.9", r_rate));
    end
    if (out_rate < 0.9) begin
      report_error($sformatf("host out %0.3f beats per cycle, below 0.9", out_rate));
    end
    if (inbound && w_rate < 0.9) begin
      report_error($sformatf("axi W %0.3f beats per cycle, below 0.9", w_rate));
    end
    if (read_lines_total >= 4 * RATE_B2H_BYTES / 16) begin
      report_error("b2h commands finished inside the window");
    end

    // Without a drain, each side's lines in flight must fit in the side's banks, with a margin
    // for the port FIFOs.
    taken = '{uas_source.sent_beats - taken[0], pcie_source.sent_beats - taken[1]};
    for (int s = 0; s < 2; s++) begin
      capacity = 256 * model.banks_of(s) + 64;
      if (out_lines[s] > read_lines[s] || read_lines[s] - out_lines[s] > capacity) begin
        report_error($sformatf("side %0d: %0d lines read, %0d sent to the host", s, read_lines[s], out_lines[s]));
      end
      if (written_lines[s] > taken[s] || taken[s] - written_lines[s] > capacity) begin
        report_error($sformatf("side %0d: %0d lines taken from the host, %0d written", s, taken[s], written_lines[s]));
      end
    end

    // completions of the b2h commands finished so far
    reg_read(B2H + CPL_COUNT, count);
    repeat (count[7:0]) begin
      read_completion(0);
    end
  endtask

  // rate_long_both's offer from six seeds of the inbound valid pattern, each after a reset. Each
  // reset starts on the control clock phase of the first one, because the rates move by up to
  // 0.05 with that phase, and each seed then gives the figures of a run of its own.
  task automatic test_rate_seeds();
    watchdog_cycles = 80000;
    for (int seed = 1; seed <= 6; seed++) begin
      if (seed > 1) begin
        while (clk_ctl !== 1'b0) begin
          wait_cycles(1);
        end
        uas_source.reset();
        pcie_source.reset();
        reset_all();
      end
      test_rate(480, 5, 1, 0, seed);
    end
  endtask

  // a bank move that must complete
  task automatic move_bank(int bank, bit side);
    logic [31:0] value;
    int start;
    if (model.request_move(bank, side) != 1) begin
      report_error($sformatf("bench: move of bank %0d to side %0d would be refused", bank, side));
      return;
    end
    reg_write(MOVE, {23'h0, side, 4'h0, bank[3:0]});
    start = cycle;
    reg_read(MOVE, value);
    while (value[1:0] == 1 && cycle - start < 2000) begin
      wait_cycles(8);
      reg_read(MOVE, value);
    end
    if (value[1:0] != 2 || value[7:4] != bank[3:0] || value[8] != side) begin
      report_error($sformatf("move of bank %0d to side %0d reads MOVE 0x%08h", bank, side, value));
    end
    model.complete_move();
  endtask

  // UAS on banks 6 and 7 with inbound packets, b2h commands and h2b reads on the same two banks.
  // b2h sits at its reserve, so the start hold rises with each command while first beats often
  // wait behind a full crossbar queue.
  localparam int HOLD_SEED = 11;
  localparam int HOLD_CYCLES = 30000;

  int hold_seed;
  bit hold_active = 0;
  int hold_valid = 100;
  int hold_ready = 100;
  int hold_reserve_cycles = 0;

  function automatic int hold_random(int low, int high);
    return low + $unsigned($random(hold_seed)) % (high - low + 1);
  endfunction

  function automatic void hold_sample();
    hold_reserve_cycles += (uas_credit <= 32);
    uas_source.valid_percent = (hold_random(0, 99) < hold_valid) ? 100 : 0;
    uas_sink.ready_percent = (hold_random(0, 99) < hold_ready) ? 100 : 0;
    if (hold_random(0, 299) == 0) begin
      hold_valid = hold_random(20, 100);
      hold_ready = hold_random(10, 100);
    end
  endfunction

  // an h2b command of a few packets, mostly short ones
  function automatic command hold_h2b();
    command c;
    host_packet p;
    int packets;
    int bytes;
    c = model.make_command(1, 0, new_tag(0), region_next[39:0], 0, 0);
    packets = hold_random(1, 6);
    for (int i = 0; i < packets; i++) begin
      case (hold_random(0, 7))
        0, 1: bytes = hold_random(129, 4096);
        2, 3, 4: bytes = hold_random(1, 16);
        default: bytes = hold_random(17, 128);
      endcase
      p = new(0, c.tag, c.number);
      for (int j = 0; j < bytes; j++) begin
        p.data.push_back(8'($urandom_range(255, 1)));
      end
      c.packets.push_back(p);
      c.count += bytes;
      region_next += round16(bytes);
    end
    c.remaining = c.count;
    region_next = (region_next + 4095) / 4096 * 4096;
    return c;
  endfunction

  task automatic test_request_hold();
    command c;
    longint stop;
    watchdog_cycles = 60000;

    // set here, because the simulator loses the declared value of a variable passed to $random
    hold_seed = HOLD_SEED;
    void'($value$plusargs("hold_seed=%d", hold_seed));
    $display("hold seed %0d", hold_seed);
    start_engines();
    for (int b = 0; b < 6; b++) begin
      move_bank(b, 1);
    end

    // late write responses keep the inbound segments in the side
    slave.read_latency = hold_random(40, 200);
    slave.write_latency = hold_random(100, 400);
    fork
      begin
        hold_active = 1;
        while (hold_active) begin
          @(negedge clk_core);
          #0.2;
          hold_sample();
        end
      end
    join_none

    stop = cycle + HOLD_CYCLES;
    while (cycle < stop) begin
      if (model.completions_due(0) < 3) begin
        write_descriptor(0, new_b2h(0, hold_random(1, 64) * 128, hold_random(0, 5)));
        doorbell(0);
      end
      if (model.completions_due(1) < 3) begin
        c = hold_h2b();
        write_descriptor(1, c);
        doorbell(1);
        wait_head(1, "hold h2b command");
        send_data(c);
      end
      if (model.completions_due(0) > 0) begin
        read_completion(0);
      end
      if (model.completions_due(1) > 0) begin
        read_completion(1);
      end
      wait_cycles(8);
    end
    hold_active = 0;
    wait_cycles(1);
    uas_source.valid_percent = 100;
    uas_sink.ready_percent = 100;
    drain("request hold", 20000);
    model.check_drained();
    if (hold_reserve_cycles < HOLD_CYCLES / 2) begin
      report_error($sformatf("UAS credit at the b2h reserve in only %0d cycles", hold_reserve_cycles));
    end
    $display("hold: %0d inbound packets, %0d outbound packets, %0d cycles at the reserve", uas_source.sent_packets,
             uas_sink.received_packets, hold_reserve_cycles);
  endtask

  // The W data of a held AW must still reach the port, since AXI4 forbids a master to wait for
  // AWREADY before WVALID. The burst's segments stay in the side until its AW is taken.
  localparam int EARLY_W_BOUND = 200;

  task automatic review_early_w();
    command writes[2];
    int start;
    int bursts;
    longint beats;
    int expected[2];

    start_engines();
    slave.hold_writes = 1;
    writes[0] = new_h2b(0, 1024);
    writes[1] = new_h2b(1, 4096);
    write_descriptor(1, writes[0]);
    write_descriptor(1, writes[1]);
    doorbell(1);
    wait_head(1, "held writes");
    bursts = slave.aw_bursts;
    beats = slave.w_beats;
    send_data(writes[0]);
    send_data(writes[1]);

    // first W beat while the AW waits
    start = cycle;
    while (!uas_source.idle() && cycle - start < 1000) begin
      wait_cycles(1);
    end
    start = cycle;
    while (axi_wvalid !== 1'b1 && cycle - start < EARLY_W_BOUND) begin
      wait_cycles(1);
    end
    if (axi_wvalid !== 1'b1 || axi_awvalid !== 1'b1 || slave.aw_bursts != bursts) begin
      report_error($sformatf("early W: wvalid %b, awvalid %b, %0d AW taken, %0d cycles after the last UAS beat",
                             axi_wvalid, axi_awvalid, slave.aw_bursts - bursts, cycle - start));
    end
    $display("early W: wvalid %b %0d cycles after the last UAS beat, AW valid %b and held", axi_wvalid, cycle - start,
             axi_awvalid);

    // the credits keep both packets while the AW is held
    start = cycle;
    while (!pcie_source.idle() && cycle - start < 1000) begin
      wait_cycles(1);
    end
    wait_cycles(100);
    expected[0] = model.idle_credit(0) - 8;
    expected[1] = model.idle_credit(1) - 32;
    for (int i = 0; i < 200; i++) begin
      if (uas_credit !== 10'(expected[0]) || pcie_credit !== 10'(expected[1])) begin
        report_error($sformatf("credits %0d and %0d with AW held, expected %0d and %0d", uas_credit, pcie_credit,
                               expected[0], expected[1]));
        break;
      end
      wait_cycles(1);
    end
    if (slave.aw_bursts != bursts) begin
      report_error("AW taken while held");
    end
    $display("early W: %0d W beats taken with AW held, credits %0d and %0d", slave.w_beats - beats, uas_credit, pcie_credit);

    slave.hold_writes = 0;
    drain("early W");
    model.check_drained();
    wait_cycles(8);
    if (uas_credit !== 10'(model.idle_credit(0)) || pcie_credit !== 10'(model.idle_credit(1))) begin
      report_error($sformatf("credits %0d and %0d after the drain", uas_credit, pcie_credit));
    end
  endtask

  // A side of two or three banks, whose host offers a packet in every cycle while h2b drains
  // slower, must still hand b2h packets over. Its b2h packets are 4 KB, the whole share that the
  // reserve leaves b2h on two banks, and its inbound packets are first 1 KB and then 4 KB.
  localparam int SMALL_WARMUP = 2000;
  localparam int SMALL_PHASE = 8000;
  localparam int SMALL_GAP = 4000;
  localparam logic [39:0] SMALL_WRITE_BASE = 40'h54_0000_0000;

  bit small_active = 0;
  bit small_counting = 0;
  bit small_side;
  int small_bytes;
  command small_write;
  longint small_last_out;
  longint small_last_in;
  int small_phase;
  longint small_out_gap[2];
  longint small_in_gap[2];
  int small_out_packets[2];
  int small_in_packets[2];
  int small_in_seen;

  function automatic void small_sample();
    stream_source source;
    host_packet p;
    bit handed;
    source = small_side ? pcie_source : uas_source;
    handed = small_side ? (pcie_out_tvalid && pcie_out_tready && pcie_out_tlast)
                        : (uas_out_tvalid && uas_out_tready && uas_out_tlast);
    if (small_counting && handed) begin
      if (cycle - small_last_out > small_out_gap[small_phase]) begin
        small_out_gap[small_phase] = cycle - small_last_out;
      end
      small_last_out = cycle;
      small_out_packets[small_phase]++;
    end
    if (small_counting && source.sent_packets != small_in_seen) begin
      if (cycle - small_last_in > small_in_gap[small_phase]) begin
        small_in_gap[small_phase] = cycle - small_last_in;
      end
      small_last_in = cycle;
      small_in_packets[small_phase]++;
    end
    small_in_seen = source.sent_packets;

    if (source.queue.size() < 2) begin
      p = new(small_side, small_write.tag, small_write.number);
      for (int i = 0; i < small_bytes; i++) begin
        p.data.push_back(8'($urandom_range(255, 1)));
      end
      source.send(p);
    end
  endfunction

  // a gap still open at the end of a phase counts in that phase
  function automatic void small_close_gaps();
    if (cycle - small_last_out > small_out_gap[small_phase]) begin
      small_out_gap[small_phase] = cycle - small_last_out;
    end
    if (cycle - small_last_in > small_in_gap[small_phase]) begin
      small_in_gap[small_phase] = cycle - small_last_in;
    end
  endfunction

  task automatic review_small_side(bit side, int banks);
    longint stop;

    start_engines();
    for (int b = 0; b < model.num_banks; b++) begin
      if (model.bank_side[b] == side && model.banks_of(side) > banks) begin
        move_bank(b, !side);
      end
    end

    // write responses 1,000 cycles after the last W beat hold h2b near half a beat per cycle
    slave.read_latency = 200;
    slave.write_latency = 1000;
    small_side = side;
    small_bytes = 1024;
    small_write = model.make_command(1, side, new_tag(side), SMALL_WRITE_BASE, RATE_H2B_BYTES, 0);
    write_descriptor(1, small_write);
    doorbell(1);
    wait_head(1, "small side h2b command");
    model.open_command(small_write);
    small_counting = 0;
    small_in_seen = side ? pcie_source.sent_packets : uas_source.sent_packets;
    fork
      begin
        small_active = 1;
        while (small_active) begin
          @(negedge clk_core);
          #0.2;
          small_sample();
        end
      end
    join_none
    wait_cycles(SMALL_WARMUP);

    // b2h commands of four packets each, read as they complete
    small_phase = 0;
    small_out_gap = '{0, 0};
    small_in_gap = '{0, 0};
    small_out_packets = '{0, 0};
    small_in_packets = '{0, 0};
    small_last_out = cycle;
    small_last_in = cycle;
    small_counting = 1;
    stop = cycle + 2 * SMALL_PHASE;
    while (cycle < stop) begin
      if (model.completions_due(0) < 3) begin
        write_descriptor(0, new_b2h(side, 16384, 5));
        doorbell(0);
      end
      if (model.completions_due(0) > 0) begin
        read_completion(0);
      end
      if (cycle >= stop - SMALL_PHASE && small_phase == 0) begin
        small_close_gaps();
        small_phase = 1;
        small_bytes = 4096;
      end
      wait_cycles(8);
    end
    small_counting = 0;
    small_active = 0;
    wait_cycles(1);

    small_close_gaps();
    for (int i = 0; i < 2; i++) begin
      $display("side %0d with %0d banks, %0d B inbound: %0d b2h packets, longest gap %0d; %0d inbound packets, longest gap %0d",
               side, banks, i ? 4096 : 1024, small_out_packets[i], small_out_gap[i], small_in_packets[i], small_in_gap[i]);
      if (small_out_gap[i] > SMALL_GAP) begin
        report_error($sformatf("side %0d with %0d banks, %0d B inbound: %0d cycles without a b2h packet", side, banks,
                               i ? 4096 : 1024, small_out_gap[i]));
      end
      if (small_in_gap[i] > SMALL_GAP) begin
        report_error($sformatf("side %0d with %0d banks, %0d B inbound: %0d cycles without an inbound packet", side, banks,
                               i ? 4096 : 1024, small_in_gap[i]));
      end
    end
  endtask

  // each case from a reset, which drops the traffic of the one before
  task automatic test_review_cases();
    watchdog_cycles = 60000;
    review_early_w();
    for (int i = 0; i < 2; i++) begin
      uas_source.reset();
      pcie_source.reset();
      reset_all();
      review_small_side(i[0], 2 + i);
    end
  endtask

  // Both receive FIFOs are filled while the AXI writes are held, so that each input waits with
  // a beat and tready low. The host drops tvalid as rst_core_n falls, as AXI4-Stream requires of
  // a shared reset, two edges before the synchronized reset reaches the stream ports.
  task automatic test_reset_drop();
    command commands[$];
    int start;
    int held;

    // sixteen 4,096-byte commands on each side, more than a side's banks hold
    start_engines();
    slave.aw_ready_percent = 0;
    slave.w_ready_percent = 0;
    for (int i = 0; i < 32; i++) begin
      commands.push_back(new_h2b(i % 2, 4096));
      write_descriptor(1, commands[i]);
    end
    doorbell(1);
    wait_head(1, "commands before the fill");
    foreach (commands[i]) begin
      send_data(commands[i]);
    end

    // both inputs stalled with a beat waiting
    start = cycle;
    held = 0;
    while (held < 16 && cycle - start < 12000) begin
      wait_cycles(1);
      if (uas_in_tvalid === 1'b1 && uas_in_tready === 1'b0 && pcie_in_tvalid === 1'b1 && pcie_in_tready === 1'b0) begin
        held++;
      end else begin
        held = 0;
      end
    end
    if (held < 16) begin
      report_error($sformatf("fill: inputs not held full (UAS valid %b ready %b, PCIe valid %b ready %b, credits %0d, %0d)",
                             uas_in_tvalid, uas_in_tready, pcie_in_tvalid, pcie_in_tready, uas_credit, pcie_credit));
    end
    $display("cycle %0d: both inputs held full, credits %0d and %0d", cycle, uas_credit, pcie_credit);

    // the request and the host's drop reach the pins at the same falling edge
    uas_source.reset();
    pcie_source.reset();
    fork
      begin
        wait (rst_core_n === 1'b0);
        if ({uas_in_tvalid, pcie_in_tvalid, uas_in_tready, pcie_in_tready} !== 4'b0) begin
          report_error($sformatf("rst_core_n fell with tvalid %b%b, tready %b%b", uas_in_tvalid, pcie_in_tvalid,
                                 uas_in_tready, pcie_in_tready));
        end
      end
    join_none
    core_reset_pulse(8, "on full receive FIFOs");

    start = cycle;
    while (!(uas_in_tready === 1'b1 && pcie_in_tready === 1'b1) && cycle - start < 100) begin
      wait_cycles(1);
    end
    if (uas_in_tready !== 1'b1 || pcie_in_tready !== 1'b1) begin
      report_error($sformatf("tready not back after the reset (UAS %b, PCIe %b)", uas_in_tready, pcie_in_tready));
    end

    // a write on each side and a read after the reset
    commands.delete();
    start_engines();
    commands.push_back(new_h2b(0, 300));
    commands.push_back(new_h2b(1, 300));
    write_descriptor(1, commands[0]);
    write_descriptor(1, commands[1]);
    doorbell(1);
    wait_head(1, "writes after the reset");
    send_data(commands[0]);
    send_data(commands[1]);
    write_descriptor(0, new_b2h(0, 256, 0));
    doorbell(0);
    drain("traffic after the reset");
    model.check_drained();
  endtask

  // the block may start from any state, so its assertions wait for the core reset
  initial begin
    $assertoff;
    model = new();
    uas_source = new("uas_in", 0, model);
    pcie_source = new("pcie_in", 1, model);
    uas_sink = new("uas_out", 0, model);
    pcie_sink = new("pcie_out", 1, model);
    slave = new(model);
    cfg = new();
    void'($value$plusargs("test=%s", test_name));

    // a build with fewer banks says so, since the bench cannot read the parameter
    banks = 16;
    void'($value$plusargs("banks=%d", banks));
    model.num_banks = banks;
    model.reset();
    $display("test %s period %0.3f ns", test_name, period_ns);
    reset_all();
    case (test_name)
      "reset_pins": test_reset_pins();
      "order_fill": test_order_fill();
      "rate_long_4k": test_rate(480, 5, 0, 0);
      "rate_long_2k": test_rate(480, 4, 0, 0);
      "rate_long_both": test_rate(480, 5, 1, 0);
      "rate_short_both": test_rate(64, 3, 1, 0);
      "rate_flood": test_rate(64, 5, 1, 1);
      "rate_flood_long": test_rate(480, 5, 1, 1);
      "rate_short_4k_both": test_rate(64, 5, 1, 0);
      "rate_long_seeds": test_rate_seeds();
      "request_hold": test_request_hold();
      // any rate workload, from plusargs
      "rate": begin
        int latency;
        int mps;
        int inbound;
        int flood;
        int seed;
        int phase;
        latency = 480;
        mps = 5;
        inbound = 1;
        flood = 0;
        seed = 1;
        phase = 0;
        void'($value$plusargs("latency=%d", latency));
        void'($value$plusargs("mps=%d", mps));
        void'($value$plusargs("inbound=%d", inbound));
        void'($value$plusargs("flood=%d", flood));
        void'($value$plusargs("rate_seed=%d", seed));
        void'($value$plusargs("phase=%d", phase));
        // a phase also starts the run from a second reset of another length
        if (phase > 0) begin
          wait_cycles(phase);
          uas_source.reset();
          pcie_source.reset();
          reset_all(12 + phase % 5);
        end
        test_rate(latency, mps, inbound[0], flood[0], seed, phase);
      end
      "reset_drop": test_reset_drop();
      "review_cases": test_review_cases();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    if (reset_cycles_checked == 0) begin
      report_error("no cycle of core reset checked");
    end
    finish_run();
  end

endmodule
