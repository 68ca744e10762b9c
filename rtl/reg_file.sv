module reg_file import vailima_pkg::*; #(
  parameter int NUM_BANKS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // access from the bridge
  input  logic                      request,
  input  logic                      write,
  input  logic [15:0]               addr,
  input  logic [31:0]               wdata,
  input  logic [3:0]                wstrb,
  output logic                      response,
  output logic [31:0]               rdata,
  output logic [1:0]                resp,
  output logic                      irq,

  // buffer manager
  input  logic [MAX_BANKS-1:0]      bank_side,
  input  logic [MAX_BANKS-1:0]      bank_leaving,
  output logic                      move_request,
  output logic [3:0]                move_bank,
  output logic                      move_side,
  input  logic [1:0]                move_state,
  input  logic                      move_refused,
  input  logic                      move_done,
  input  logic [9:0]                uas_free,
  input  logic [9:0]                pcie_free,
  input  logic [MAX_BANKS-1:0][5:0] bank_free,

  // ring engines, 0 h2b and 1 b2h
  output logic [1:0]                desc_write,
  output logic [1:0][6:0]           desc_index,
  output logic [1:0][127:0]         desc_data,
  output logic [1:0]                engine_enable,
  output logic [1:0][7:0]           tail,
  input  logic [1:0][7:0]           head,
  input  logic [1:0]                cpl_valid,
  input  logic [1:0][31:0]          cpl_data,
  output logic [1:0]                cpl_pop,
  input  logic [1:0][7:0]           cpl_count,
  input  logic [1:0]                cpl_posted,
  input  logic [4:0]                open_uas,
  input  logic [4:0]                open_pcie,
  input  logic                      error_valid,
  input  logic [9:0]                error_info
);

  localparam logic [31:0] ID_VALUE = 32'h5644_4D01;
  // revision bits set on top of ID_VALUE after the read multiplexer, so that a later change in metal
  // alone can set a further bit with one gate
  localparam logic [7:0] REVISION_SET = 8'h02;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd128, 3'd0, 5'd16, 3'd0, 5'(NUM_BANKS)};

  // register selects
  localparam int SEL_ID = 0;
  localparam int SEL_CONFIG = 1;
  localparam int SEL_IRQ_STATUS = 2;
  localparam int SEL_IRQ_ENABLE = 3;
  localparam int SEL_PART_MAP = 4;
  localparam int SEL_LEAVING = 5;
  localparam int SEL_MOVE = 6;
  localparam int SEL_UAS_FREE = 7;
  localparam int SEL_PCIE_FREE = 8;
  localparam int SEL_BANK_FREE = 9;
  localparam int SEL_ERR_COUNT = 10;
  localparam int SEL_ERR_LAST = 11;
  localparam int SEL_ENGINE = 12;
  localparam int ENGINE_REGS = 11;
  localparam int NUM_SEL = SEL_ENGINE + 2 * ENGINE_REGS;

  // engine registers, word offsets
  localparam int ENG_DESC_W3 = 3;
  localparam int ENG_DESC_INDEX = 4;
  localparam int ENG_TAIL = 5;
  localparam int ENG_HEAD = 6;
  localparam int ENG_CPL = 7;
  localparam int ENG_CPL_COUNT = 8;
  localparam int ENG_OPENED = 9;
  localparam int ENG_CTRL = 10;

  // irq status bits
  localparam int IRQ_H2B_CPL = 0;
  localparam int IRQ_B2H_CPL = 1;
  localparam int IRQ_PACKET_ERROR = 2;
  localparam int IRQ_MOVE_DONE = 3;

  logic [NUM_SEL-1:0] decode;
  logic [NUM_SEL-1:0] select_q;
  logic               valid_q;
  logic               write_q;
  logic [3:0]         wstrb_q;
  logic [3:0]         bank_q;
  logic [31:0]        wdata_q;
  logic               response_q;
  logic [1:0]         resp_q;
  logic [31:0]        rdata_q;
  (* keep *) logic [31:0] read_value;
  logic [NUM_SEL-1:0] write_hit;
  logic               strobed;
  logic [31:0]        byte_mask;
  logic               request_clk;
  logic               rdata_clk;

  logic [3:0]         irq_status_q;
  logic [3:0]         irq_enable_q;
  logic [3:0]         irq_events;
  logic               irq_q;
  logic               move_request_q;
  logic [3:0]         move_bank_q;
  logic               move_side_q;
  logic [15:0]        err_count_q;
  logic [9:0]         err_last_q;

  // address decode
  always_comb begin
    decode = '0;
    case (addr[15:2])
      14'h000: decode[SEL_ID] = 1'b1;
      14'h001: decode[SEL_CONFIG] = 1'b1;
      14'h004: decode[SEL_IRQ_STATUS] = 1'b1;
      14'h005: decode[SEL_IRQ_ENABLE] = 1'b1;
      14'h008: decode[SEL_PART_MAP] = 1'b1;
      14'h009: decode[SEL_LEAVING] = 1'b1;
      14'h00a: decode[SEL_MOVE] = 1'b1;
      14'h00c: decode[SEL_UAS_FREE] = 1'b1;
      14'h00d: decode[SEL_PCIE_FREE] = 1'b1;
      14'h020: decode[SEL_ERR_COUNT] = 1'b1;
      14'h021: decode[SEL_ERR_LAST] = 1'b1;
      default: decode = '0;
    endcase
    if (addr[15:6] == 10'h001) begin
      decode[SEL_BANK_FREE] = 1'b1;
    end
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < ENGINE_REGS; k++) begin
        if (addr[15:8] == 8'(e + 1) && addr[7:2] == 6'(k)) begin
          decode[SEL_ENGINE + e * ENGINE_REGS + k] = 1'b1;
        end
      end
    end
  end

  // first stage, decoded access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= request;
    end
  end

  clock_gate u_cg_request (
    .clk(clk),
    .en(request),
    .test_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    select_q <= decode;
    write_q <= write;
    wstrb_q <= wstrb;
    bank_q <= addr[5:2];
    wdata_q <= wdata;
  end

  // second stage, read, write and response
  assign write_hit = (valid_q & write_q) ? select_q : '0;
  assign strobed = |wstrb_q;
  assign byte_mask = {{8{wstrb_q[3]}}, {8{wstrb_q[2]}}, {8{wstrb_q[1]}}, {8{wstrb_q[0]}}};

  always_comb begin
    read_value = '0;
    if (select_q[SEL_ID]) begin
      read_value = read_value | ID_VALUE;
    end
    if (select_q[SEL_CONFIG]) begin
      read_value = read_value | CONFIG_VALUE;
    end
    if (select_q[SEL_IRQ_STATUS]) begin
      read_value = read_value | {28'd0, irq_status_q};
    end
    if (select_q[SEL_IRQ_ENABLE]) begin
      read_value = read_value | {28'd0, irq_enable_q};
    end
    if (select_q[SEL_PART_MAP]) begin
      read_value = read_value | {16'd0, bank_side};
    end
    if (select_q[SEL_LEAVING]) begin
      read_value = read_value | {16'd0, bank_leaving};
    end
    if (select_q[SEL_MOVE]) begin
      read_value = read_value | {23'd0, move_side_q, move_bank_q, 1'd0, move_refused, move_state};
    end
    if (select_q[SEL_UAS_FREE]) begin
      read_value = read_value | {22'd0, uas_free};
    end
    if (select_q[SEL_PCIE_FREE]) begin
      read_value = read_value | {22'd0, pcie_free};
    end
    if (select_q[SEL_BANK_FREE]) begin
      read_value = read_value | {26'd0, bank_free[bank_q]};
    end
    if (select_q[SEL_ERR_COUNT]) begin
      read_value = read_value | {16'd0, err_count_q};
    end
    if (select_q[SEL_ERR_LAST]) begin
      read_value = read_value | {22'd0, err_last_q};
    end
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 4; k++) begin
        if (select_q[SEL_ENGINE + e * ENGINE_REGS + k]) begin
          read_value = read_value | desc_data[e][32 * k +: 32];
        end
      end
      if (select_q[SEL_ENGINE + e * ENGINE_REGS + ENG_DESC_INDEX]) begin
        read_value = read_value | {25'd0, desc_index[e]};
      end
      if (select_q[SEL_ENGINE + e * ENGINE_REGS + ENG_TAIL]) begin
        read_value = read_value | {24'd0, tail[e]};
      end
      if (select_q[SEL_ENGINE + e * ENGINE_REGS + ENG_HEAD]) begin
        read_value = read_value | {24'd0, head[e]};
      end
      if (select_q[SEL_ENGINE + e * ENGINE_REGS + ENG_CPL]) begin
        read_value = read_value | cpl_data[e];
      end
      if (select_q[SEL_ENGINE + e * ENGINE_REGS + ENG_CPL_COUNT]) begin
        read_value = read_value | {24'd0, cpl_count[e]};
      end
      if (select_q[SEL_ENGINE + e * ENGINE_REGS + ENG_CTRL]) begin
        read_value = read_value | {31'd0, engine_enable[e]};
      end
    end
    if (select_q[SEL_ENGINE + ENG_OPENED]) begin
      read_value = read_value | {3'd0, open_pcie, 3'd0, open_uas, 8'd0, head[0]};
    end
    if (select_q[SEL_ENGINE + ENGINE_REGS + ENG_OPENED]) begin
      read_value = read_value | {24'd0, head[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_q <= 1'b0;
    end else begin
      response_q <= valid_q;
    end
  end

  clock_gate u_cg_rdata (
    .clk(clk),
    .en(valid_q),
    .test_en(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    resp_q <= (|select_q) ? RESP_OKAY : RESP_DECERR;
    rdata_q <= read_value | {24'd0, select_q[SEL_ID] ? REVISION_SET : 8'd0};
  end

  // interrupt status, an event wins over a clear
  assign irq_events[IRQ_H2B_CPL] = cpl_posted[0];
  assign irq_events[IRQ_B2H_CPL] = cpl_posted[1];
  assign irq_events[IRQ_PACKET_ERROR] = error_valid;
  assign irq_events[IRQ_MOVE_DONE] = move_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq_q <= 1'b0;
    end else begin
      if (write_hit[SEL_IRQ_STATUS]) begin
        irq_status_q <= (irq_status_q & ~(wdata_q[3:0] & byte_mask[3:0])) | irq_events;
      end else begin
        irq_status_q <= irq_status_q | irq_events;
      end
      if (write_hit[SEL_IRQ_ENABLE] && wstrb_q[0]) begin
        irq_enable_q <= wdata_q[3:0];
      end
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  // bank move, the stored fields follow the strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_request_q <= 1'b0;
      move_bank_q <= '0;
      move_side_q <= 1'b0;
    end else begin
      move_request_q <= write_hit[SEL_MOVE] & strobed;
      if (write_hit[SEL_MOVE] && wstrb_q[0]) begin
        move_bank_q <= wdata_q[3:0];
      end
      if (write_hit[SEL_MOVE] && wstrb_q[1]) begin
        move_side_q <= wdata_q[8];
      end
    end
  end

  // dropped inbound packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_count_q <= '0;
      err_last_q <= '0;
    end else begin
      if (write_hit[SEL_ERR_COUNT] && strobed) begin
        err_count_q <= {15'd0, error_valid};
      end else if (error_valid && err_count_q != 16'hffff) begin
        err_count_q <= err_count_q + 16'd1;
      end
      if (error_valid) begin
        err_last_q <= error_info;
      end
    end
  end

  // ring engine registers
  for (genvar e = 0; e < 2; e++) begin : g_engine
    localparam int BASE = SEL_ENGINE + e * ENGINE_REGS;

    logic [127:0] staging_q;
    logic [6:0]   desc_index_q;
    logic [7:0]   tail_q;
    logic         enable_q;
    logic         desc_write_q;
    logic         cpl_pop_q;
    logic         staging_write;
    logic         staging_clk;

    assign staging_write = |write_hit[BASE +: 4];

    clock_gate u_cg_staging (
      .clk(clk),
      .en(staging_write | !rst_n),
      .test_en(scan_en),
      .gclk(staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      if (!rst_n) begin
        staging_q <= '0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (write_hit[BASE + k]) begin
            staging_q[32 * k +: 32] <= (staging_q[32 * k +: 32] & ~byte_mask) | (wdata_q & byte_mask);
          end
        end
      end
    end

    // the commit writes the ring in the next cycle and then advances the index
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        desc_write_q <= 1'b0;
        desc_index_q <= '0;
        tail_q <= '0;
        enable_q <= 1'b0;
        cpl_pop_q <= 1'b0;
      end else begin
        desc_write_q <= write_hit[BASE + ENG_DESC_W3] & strobed;
        if (write_hit[BASE + ENG_DESC_INDEX] && wstrb_q[0]) begin
          desc_index_q <= wdata_q[6:0];
        end else if (desc_write_q) begin
          desc_index_q <= desc_index_q + 7'd1;
        end
        if (write_hit[BASE + ENG_TAIL] && wstrb_q[0]) begin
          tail_q <= wdata_q[7:0];
        end
        if (write_hit[BASE + ENG_CTRL] && wstrb_q[0]) begin
          enable_q <= wdata_q[0];
        end
        cpl_pop_q <= valid_q & !write_q & select_q[BASE + ENG_CPL] & cpl_valid[e];
      end
    end

    assign desc_write[e] = desc_write_q;
    assign desc_index[e] = desc_index_q;
    assign desc_data[e] = staging_q;
    assign engine_enable[e] = enable_q;
    assign tail[e] = tail_q;
    assign cpl_pop[e] = cpl_pop_q;
  end

  assign response = response_q;
  assign rdata = rdata_q;
  assign resp = resp_q;
  assign irq = irq_q;
  assign move_request = move_request_q;
  assign move_bank = move_bank_q;
  assign move_side = move_side_q;

endmodule
