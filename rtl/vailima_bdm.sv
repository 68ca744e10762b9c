module vailima_bdm import vailima_pkg::*; #(
  parameter int NUM_BANKS = 16
) (
  input  logic                   clk_core,
  input  logic                   clk_ctl,
  input  logic                   clk_flash,
  input  logic                   rst_core_n,
  input  logic                   rst_ctl_n,
  input  logic                   rst_flash_n,

  // uas stream ports
  input  logic [127:0]           uas_in_tdata,
  input  logic [15:0]            uas_in_tkeep,
  input  logic                   uas_in_tlast,
  input  logic [7:0]             uas_in_tid,
  input  logic                   uas_in_tvalid,
  output logic                   uas_in_tready,
  output logic [127:0]           uas_out_tdata,
  output logic [15:0]            uas_out_tkeep,
  output logic                   uas_out_tlast,
  output logic [7:0]             uas_out_tid,
  output logic                   uas_out_tvalid,
  input  logic                   uas_out_tready,
  output logic [9:0]             uas_credit,

  // pcie tunnel stream ports
  input  logic [127:0]           pcie_in_tdata,
  input  logic [15:0]            pcie_in_tkeep,
  input  logic                   pcie_in_tlast,
  input  logic [7:0]             pcie_in_tid,
  input  logic                   pcie_in_tvalid,
  output logic                   pcie_in_tready,
  output logic [127:0]           pcie_out_tdata,
  output logic [15:0]            pcie_out_tkeep,
  output logic                   pcie_out_tlast,
  output logic [7:0]             pcie_out_tid,
  output logic                   pcie_out_tvalid,
  input  logic                   pcie_out_tready,
  output logic [9:0]             pcie_credit,

  // axi4-lite configuration slave
  input  logic [15:0]            cfg_awaddr,
  input  logic                   cfg_awvalid,
  output logic                   cfg_awready,
  input  logic [31:0]            cfg_wdata,
  input  logic [3:0]             cfg_wstrb,
  input  logic                   cfg_wvalid,
  output logic                   cfg_wready,
  output logic [1:0]             cfg_bresp,
  output logic                   cfg_bvalid,
  input  logic                   cfg_bready,
  input  logic [15:0]            cfg_araddr,
  input  logic                   cfg_arvalid,
  output logic                   cfg_arready,
  output logic [31:0]            cfg_rdata,
  output logic [1:0]             cfg_rresp,
  output logic                   cfg_rvalid,
  input  logic                   cfg_rready,
  output logic                   cfg_irq,

  // axi4 master
  output logic [3:0]             axi_awid,
  output logic [39:0]            axi_awaddr,
  output logic [7:0]             axi_awlen,
  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [127:0]           axi_wdata,
  output logic [15:0]            axi_wstrb,
  output logic                   axi_wlast,
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  input  logic [3:0]             axi_bid,
  input  logic [1:0]             axi_bresp,
  input  logic                   axi_bvalid,
  output logic                   axi_bready,
  output logic [3:0]             axi_arid,
  output logic [39:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  input  logic [3:0]             axi_rid,
  input  logic [127:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,

  // flash pass-through buses
  input  logic [271:0]           pass0_in,
  input  logic [271:0]           pass1_in,
  output logic [271:0]           pass0_out,
  output logic [271:0]           pass1_out,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // buffer manager client indices
  localparam int ALLOC_UAS_IN = 0;
  localparam int ALLOC_PCIE_IN = 1;
  localparam int ALLOC_B2H = 2;
  localparam int TABLE_READ_UAS_OUT = 0;
  localparam int TABLE_READ_PCIE_OUT = 1;
  localparam int TABLE_READ_H2B = 2;
  localparam int FREE_UAS_OUT = 0;
  localparam int FREE_PCIE_OUT = 1;
  localparam int FREE_H2B = 2;
  localparam int FREE_B2H = 3;
  localparam int FREE_UAS_IN = 4;
  localparam int FREE_PCIE_IN = 5;

  // register file engine index
  localparam int ENGINE_H2B = 0;
  localparam int ENGINE_B2H = 1;

  // synchronized resets
  logic core_rst_n;
  logic ctl_rst_n;
  logic flash_rst_n;

  // crossbar requesters
  logic [NUM_REQ-1:0]                       xbar_request_valid;
  logic [NUM_REQ-1:0]                       xbar_request_ready;
  logic [NUM_REQ-1:0][3:0]                  xbar_request_bank;
  logic [NUM_REQ-1:0][LINE_ADDR_BITS-1:0]   xbar_request_line;
  logic [NUM_WRITERS-1:0][LINE_BITS-1:0]    xbar_request_wdata;
  logic [NUM_REQ-1:0]                       xbar_request_done;
  logic [NUM_READERS-1:0]                   xbar_read_valid;
  logic [NUM_READERS-1:0][LINE_BITS-1:0]    xbar_read_data;

  // banks
  logic [NUM_BANKS-1:0]                     bank_ce;
  logic [NUM_BANKS-1:0]                     bank_we;
  logic [NUM_BANKS-1:0][LINE_ADDR_BITS-1:0] bank_addr;
  logic [NUM_BANKS-1:0][LINE_BITS-1:0]      bank_wdata;
  logic [NUM_BANKS-1:0]                     bank_capture;
  logic [NUM_BANKS-1:0][LINE_BITS-1:0]      bank_rdata;

  // buffer manager clients
  logic [2:0]                               alloc_request;
  logic                                     alloc_b2h_side;
  logic                                     alloc_b2h_active;
  logic                                     h2b_alloc_active;
  logic [2:0]                               alloc_grant;
  logic [SEG_BITS-1:0]                      alloc_seg;
  logic [2:0]                               table_write_valid;
  logic [2:0]                               table_write_ready;
  logic [2:0][SEG_BITS-1:0]                 table_write_seg;
  logic [2:0][63:0]                         table_write_data;
  logic [2:0]                               table_write_done;
  logic [2:0]                               table_read_valid;
  logic [2:0]                               table_read_ready;
  logic [2:0][SEG_BITS-1:0]                 table_read_seg;
  logic [2:0]                               table_read_rvalid;
  logic [2:0][63:0]                         table_read_rdata;
  logic [5:0]                               free_valid;
  logic [5:0]                               free_ready;
  logic [5:0][SEG_BITS-1:0]                 free_seg;
  logic [NUM_REQ-1:0][MAX_BANKS-1:0]        busy_banks;
  logic [1:0]                               spare_held;
  logic [1:0][5:0]                          packet_segments;
  logic [1:0]                               start_hold;

  // partition, moves and credits
  logic [MAX_BANKS-1:0]                     bank_side;
  logic [MAX_BANKS-1:0]                     bank_leaving;
  logic                                     move_request;
  logic [3:0]                               move_bank;
  logic                                     move_side;
  logic [1:0]                               move_state;
  logic                                     move_refused;
  logic                                     move_done;
  logic [9:0]                               uas_free;
  logic [9:0]                               pcie_free;
  logic [MAX_BANKS-1:0][5:0]                bank_free;

  // packet queues, index 0 uas and 1 pcie
  logic [1:0]                               in_packet_valid;
  logic [1:0]                               in_packet_ready;
  logic [1:0][PKT_REC_BITS-1:0]             in_packet_record;
  logic [1:0]                               in_packet_pushed;
  logic [1:0]                               out_packet_valid;
  logic [1:0]                               out_packet_ready;
  logic [1:0][PKT_REC_BITS-1:0]             out_packet_record;

  // ring engine registers
  logic [1:0]                               ring_desc_write;
  logic [1:0][6:0]                          ring_desc_index;
  logic [1:0][127:0]                        ring_desc_data;
  logic [1:0]                               ring_enable;
  logic [1:0][7:0]                          ring_tail;
  logic [1:0][7:0]                          ring_head;
  logic [1:0]                               ring_cpl_valid;
  logic [1:0][31:0]                         ring_cpl_data;
  logic [1:0]                               ring_cpl_pop;
  logic [1:0][7:0]                          ring_cpl_count;
  logic [1:0]                               ring_cpl_posted;
  logic [4:0]                               h2b_open_uas;
  logic [4:0]                               h2b_open_pcie;
  logic                                     h2b_error_valid;
  logic [9:0]                               h2b_error_info;

  // h2b write side of the axi master
  logic                                     aw_valid;
  logic                                     aw_ready;
  logic [3:0]                               aw_id;
  logic [39:0]                              aw_addr;
  logic [7:0]                               aw_len;
  logic                                     aw_taken;
  logic                                     w_valid;
  logic                                     w_ready;
  logic [127:0]                             w_data;
  logic [15:0]                              w_strb;
  logic                                     w_last;
  logic                                     b_valid;
  logic                                     b_ready;
  logic [3:0]                               b_id;
  logic [1:0]                               b_resp;

  // b2h read side of the axi master
  logic                                     ar_valid;
  logic                                     ar_ready;
  logic [3:0]                               ar_id;
  logic [39:0]                              ar_addr;
  logic [7:0]                               ar_len;
  logic                                     r_valid;
  logic                                     r_ready;
  logic [3:0]                               r_id;
  logic [127:0]                             r_data;
  logic [1:0]                               r_resp;
  logic                                     r_last;

  // ring engine ports that one direction leaves open
  logic [127:0]                             h2b_request_wdata;
  logic                                     h2b_alloc_request;
  logic                                     h2b_alloc_side;
  logic                                     h2b_table_write_valid;
  logic [8:0]                               h2b_table_write_seg;
  logic [63:0]                              h2b_table_write_data;
  logic [1:0]                               h2b_out_packet_valid;
  logic [1:0][30:0]                         h2b_out_packet_record;
  logic                                     h2b_ar_valid;
  logic [3:0]                               h2b_ar_id;
  logic [39:0]                              h2b_ar_addr;
  logic [7:0]                               h2b_ar_len;
  logic                                     h2b_r_ready;
  logic [4:0]                               b2h_open_uas;
  logic [4:0]                               b2h_open_pcie;
  logic                                     b2h_error_valid;
  logic [9:0]                               b2h_error_info;
  logic                                     b2h_table_read_valid;
  logic [8:0]                               b2h_table_read_seg;
  logic [1:0]                               b2h_in_packet_ready;
  logic                                     b2h_aw_valid;
  logic [3:0]                               b2h_aw_id;
  logic [39:0]                              b2h_aw_addr;
  logic [7:0]                               b2h_aw_len;
  logic                                     b2h_w_valid;
  logic [127:0]                             b2h_w_data;
  logic [15:0]                              b2h_w_strb;
  logic                                     b2h_w_last;
  logic                                     b2h_b_ready;

  // configuration path
  logic                                     access_valid;
  logic                                     access_ready;
  logic                                     access_write;
  logic [15:0]                              access_addr;
  logic [31:0]                              access_wdata;
  logic [3:0]                               access_wstrb;
  logic                                     done_valid;
  logic [31:0]                              done_rdata;
  logic [1:0]                               done_resp;
  logic                                     regs_request;
  logic                                     regs_write;
  logic [15:0]                              regs_addr;
  logic [31:0]                              regs_wdata;
  logic [3:0]                               regs_wstrb;
  logic                                     regs_response;
  logic [31:0]                              regs_rdata;
  logic [1:0]                               regs_resp;
  logic                                     core_irq;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // resets
  reset_sync u_rst_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  reset_sync u_rst_ctl (
    .clk(clk_ctl),
    .rst_in_n(rst_ctl_n),
    .test_mode(test_mode),
    .rst_n(ctl_rst_n)
  );

  reset_sync u_rst_flash (
    .clk(clk_flash),
    .rst_in_n(rst_flash_n),
    .test_mode(test_mode),
    .rst_n(flash_rst_n)
  );

  // host stream ports
  stream_in #(
    .SIDE(SIDE_UAS)
  ) u_uas_in (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .port_rst_n(rst_core_n),
    .scan_en(scan_en),
    .in_tdata(uas_in_tdata),
    .in_tkeep(uas_in_tkeep),
    .in_tlast(uas_in_tlast),
    .in_tid(uas_in_tid),
    .in_tvalid(uas_in_tvalid),
    .in_tready(uas_in_tready),
    .request_valid(xbar_request_valid[REQ_UAS_IN]),
    .request_ready(xbar_request_ready[REQ_UAS_IN]),
    .request_bank(xbar_request_bank[REQ_UAS_IN]),
    .request_line(xbar_request_line[REQ_UAS_IN]),
    .request_wdata(xbar_request_wdata[REQ_UAS_IN]),
    .request_done(xbar_request_done[REQ_UAS_IN]),
    .alloc_request(alloc_request[ALLOC_UAS_IN]),
    .alloc_grant(alloc_grant[ALLOC_UAS_IN]),
    .alloc_seg(alloc_seg),
    .table_write_valid(table_write_valid[ALLOC_UAS_IN]),
    .table_write_ready(table_write_ready[ALLOC_UAS_IN]),
    .table_write_seg(table_write_seg[ALLOC_UAS_IN]),
    .table_write_data(table_write_data[ALLOC_UAS_IN]),
    .table_write_done(table_write_done[ALLOC_UAS_IN]),
    .free_valid(free_valid[FREE_UAS_IN]),
    .free_ready(free_ready[FREE_UAS_IN]),
    .free_seg(free_seg[FREE_UAS_IN]),
    .bank_leaving(bank_leaving),
    .busy_banks(busy_banks[REQ_UAS_IN]),
    .spare_held(spare_held[SIDE_UAS]),
    .packet_segments(packet_segments[SIDE_UAS]),
    .start_hold(start_hold[SIDE_UAS]),
    .packet_valid(in_packet_valid[SIDE_UAS]),
    .packet_ready(in_packet_ready[SIDE_UAS]),
    .packet_record(in_packet_record[SIDE_UAS]),
    .packet_pushed(in_packet_pushed[SIDE_UAS])
  );

  stream_in #(
    .SIDE(SIDE_PCIE)
  ) u_pcie_in (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .port_rst_n(rst_core_n),
    .scan_en(scan_en),
    .in_tdata(pcie_in_tdata),
    .in_tkeep(pcie_in_tkeep),
    .in_tlast(pcie_in_tlast),
    .in_tid(pcie_in_tid),
    .in_tvalid(pcie_in_tvalid),
    .in_tready(pcie_in_tready),
    .request_valid(xbar_request_valid[REQ_PCIE_IN]),
    .request_ready(xbar_request_ready[REQ_PCIE_IN]),
    .request_bank(xbar_request_bank[REQ_PCIE_IN]),
    .request_line(xbar_request_line[REQ_PCIE_IN]),
    .request_wdata(xbar_request_wdata[REQ_PCIE_IN]),
    .request_done(xbar_request_done[REQ_PCIE_IN]),
    .alloc_request(alloc_request[ALLOC_PCIE_IN]),
    .alloc_grant(alloc_grant[ALLOC_PCIE_IN]),
    .alloc_seg(alloc_seg),
    .table_write_valid(table_write_valid[ALLOC_PCIE_IN]),
    .table_write_ready(table_write_ready[ALLOC_PCIE_IN]),
    .table_write_seg(table_write_seg[ALLOC_PCIE_IN]),
    .table_write_data(table_write_data[ALLOC_PCIE_IN]),
    .table_write_done(table_write_done[ALLOC_PCIE_IN]),
    .free_valid(free_valid[FREE_PCIE_IN]),
    .free_ready(free_ready[FREE_PCIE_IN]),
    .free_seg(free_seg[FREE_PCIE_IN]),
    .bank_leaving(bank_leaving),
    .busy_banks(busy_banks[REQ_PCIE_IN]),
    .spare_held(spare_held[SIDE_PCIE]),
    .packet_segments(packet_segments[SIDE_PCIE]),
    .start_hold(start_hold[SIDE_PCIE]),
    .packet_valid(in_packet_valid[SIDE_PCIE]),
    .packet_ready(in_packet_ready[SIDE_PCIE]),
    .packet_record(in_packet_record[SIDE_PCIE]),
    .packet_pushed(in_packet_pushed[SIDE_PCIE])
  );

  stream_out #(
    .SIDE(SIDE_UAS)
  ) u_uas_out (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .out_tdata(uas_out_tdata),
    .out_tkeep(uas_out_tkeep),
    .out_tlast(uas_out_tlast),
    .out_tid(uas_out_tid),
    .out_tvalid(uas_out_tvalid),
    .out_tready(uas_out_tready),
    .request_valid(xbar_request_valid[REQ_UAS_OUT]),
    .request_ready(xbar_request_ready[REQ_UAS_OUT]),
    .request_bank(xbar_request_bank[REQ_UAS_OUT]),
    .request_line(xbar_request_line[REQ_UAS_OUT]),
    .read_valid(xbar_read_valid[REQ_UAS_OUT - NUM_WRITERS]),
    .read_data(xbar_read_data[REQ_UAS_OUT - NUM_WRITERS]),
    .table_read_valid(table_read_valid[TABLE_READ_UAS_OUT]),
    .table_read_ready(table_read_ready[TABLE_READ_UAS_OUT]),
    .table_read_seg(table_read_seg[TABLE_READ_UAS_OUT]),
    .table_read_rvalid(table_read_rvalid[TABLE_READ_UAS_OUT]),
    .table_read_rdata(table_read_rdata[TABLE_READ_UAS_OUT]),
    .free_valid(free_valid[FREE_UAS_OUT]),
    .free_ready(free_ready[FREE_UAS_OUT]),
    .free_seg(free_seg[FREE_UAS_OUT]),
    .busy_banks(busy_banks[REQ_UAS_OUT]),
    .packet_valid(out_packet_valid[SIDE_UAS]),
    .packet_ready(out_packet_ready[SIDE_UAS]),
    .packet_record(out_packet_record[SIDE_UAS])
  );

  stream_out #(
    .SIDE(SIDE_PCIE)
  ) u_pcie_out (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .out_tdata(pcie_out_tdata),
    .out_tkeep(pcie_out_tkeep),
    .out_tlast(pcie_out_tlast),
    .out_tid(pcie_out_tid),
    .out_tvalid(pcie_out_tvalid),
    .out_tready(pcie_out_tready),
    .request_valid(xbar_request_valid[REQ_PCIE_OUT]),
    .request_ready(xbar_request_ready[REQ_PCIE_OUT]),
    .request_bank(xbar_request_bank[REQ_PCIE_OUT]),
    .request_line(xbar_request_line[REQ_PCIE_OUT]),
    .read_valid(xbar_read_valid[REQ_PCIE_OUT - NUM_WRITERS]),
    .read_data(xbar_read_data[REQ_PCIE_OUT - NUM_WRITERS]),
    .table_read_valid(table_read_valid[TABLE_READ_PCIE_OUT]),
    .table_read_ready(table_read_ready[TABLE_READ_PCIE_OUT]),
    .table_read_seg(table_read_seg[TABLE_READ_PCIE_OUT]),
    .table_read_rvalid(table_read_rvalid[TABLE_READ_PCIE_OUT]),
    .table_read_rdata(table_read_rdata[TABLE_READ_PCIE_OUT]),
    .free_valid(free_valid[FREE_PCIE_OUT]),
    .free_ready(free_ready[FREE_PCIE_OUT]),
    .free_seg(free_seg[FREE_PCIE_OUT]),
    .busy_banks(busy_banks[REQ_PCIE_OUT]),
    .packet_valid(out_packet_valid[SIDE_PCIE]),
    .packet_ready(out_packet_ready[SIDE_PCIE]),
    .packet_record(out_packet_record[SIDE_PCIE])
  );

  // buffer manager
  buffer_manager #(
    .NUM_BANKS(NUM_BANKS)
  ) u_bufmgr (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .alloc_request(alloc_request),
    .alloc_b2h_side(alloc_b2h_side),
    .alloc_b2h_active(alloc_b2h_active),
    .alloc_grant(alloc_grant),
    .alloc_seg(alloc_seg),
    .table_write_valid(table_write_valid),
    .table_write_ready(table_write_ready),
    .table_write_seg(table_write_seg),
    .table_write_data(table_write_data),
    .table_write_done(table_write_done),
    .table_read_valid(table_read_valid),
    .table_read_ready(table_read_ready),
    .table_read_seg(table_read_seg),
    .table_read_rvalid(table_read_rvalid),
    .table_read_rdata(table_read_rdata),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_seg(free_seg),
    .busy_banks(busy_banks),
    .spare_held(spare_held),
    .packet_segments(packet_segments),
    .start_hold(start_hold),
    .bank_side(bank_side),
    .bank_leaving(bank_leaving),
    .move_request(move_request),
    .move_bank(move_bank),
    .move_side(move_side),
    .move_state(move_state),
    .move_refused(move_refused),
    .move_done(move_done),
    .uas_free(uas_free),
    .pcie_free(pcie_free),
    .bank_free(bank_free)
  );

  assign uas_credit = uas_free;
  assign pcie_credit = pcie_free;

  // ring engines
  ring_engine #(
    .IS_H2B(1'b1),
    .NUM_BANKS(NUM_BANKS)
  ) u_ring_h2b (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .desc_write(ring_desc_write[ENGINE_H2B]),
    .desc_index(ring_desc_index[ENGINE_H2B]),
    .desc_data(ring_desc_data[ENGINE_H2B]),
    .enable(ring_enable[ENGINE_H2B]),
    .tail(ring_tail[ENGINE_H2B]),
    .head(ring_head[ENGINE_H2B]),
    .cpl_valid(ring_cpl_valid[ENGINE_H2B]),
    .cpl_data(ring_cpl_data[ENGINE_H2B]),
    .cpl_pop(ring_cpl_pop[ENGINE_H2B]),
    .cpl_count(ring_cpl_count[ENGINE_H2B]),
    .cpl_posted(ring_cpl_posted[ENGINE_H2B]),
    .open_uas(h2b_open_uas),
    .open_pcie(h2b_open_pcie),
    .error_valid(h2b_error_valid),
    .error_info(h2b_error_info),
    .request_valid(xbar_request_valid[REQ_H2B]),
    .request_ready(xbar_request_ready[REQ_H2B]),
    .request_bank(xbar_request_bank[REQ_H2B]),
    .request_line(xbar_request_line[REQ_H2B]),
    .request_wdata(h2b_request_wdata),
    .request_done(xbar_request_done[REQ_H2B]),
    .read_valid(xbar_read_valid[REQ_H2B - NUM_WRITERS]),
    .read_data(xbar_read_data[REQ_H2B - NUM_WRITERS]),
    .alloc_request(h2b_alloc_request),
    .alloc_active(h2b_alloc_active),
    .alloc_side(h2b_alloc_side),
    .alloc_grant(1'b0),
    .alloc_seg('0),
    .table_write_valid(h2b_table_write_valid),
    .table_write_ready(1'b0),
    .table_write_seg(h2b_table_write_seg),
    .table_write_data(h2b_table_write_data),
    .table_write_done(1'b0),
    .table_read_valid(table_read_valid[TABLE_READ_H2B]),
    .table_read_ready(table_read_ready[TABLE_READ_H2B]),
    .table_read_seg(table_read_seg[TABLE_READ_H2B]),
    .table_read_rvalid(table_read_rvalid[TABLE_READ_H2B]),
    .table_read_rdata(table_read_rdata[TABLE_READ_H2B]),
    .free_valid(free_valid[FREE_H2B]),
    .free_ready(free_ready[FREE_H2B]),
    .free_seg(free_seg[FREE_H2B]),
    .busy_banks(busy_banks[REQ_H2B]),
    .other_banks('0),
    .in_packet_valid(in_packet_valid),
    .in_packet_ready(in_packet_ready),
    .in_packet_record(in_packet_record),
    .in_packet_pushed(in_packet_pushed),
    .out_packet_valid(h2b_out_packet_valid),
    .out_packet_ready(2'b00),
    .out_packet_record(h2b_out_packet_record),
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
    .b_resp(b_resp),
    .ar_valid(h2b_ar_valid),
    .ar_ready(1'b0),
    .ar_id(h2b_ar_id),
    .ar_addr(h2b_ar_addr),
    .ar_len(h2b_ar_len),
    .r_valid(1'b0),
    .r_ready(h2b_r_ready),
    .r_id('0),
    .r_data('0),
    .r_resp('0),
    .r_last(1'b0)
  );

  ring_engine #(
    .IS_H2B(1'b0),
    .NUM_BANKS(NUM_BANKS)
  ) u_ring_b2h (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .desc_write(ring_desc_write[ENGINE_B2H]),
    .desc_index(ring_desc_index[ENGINE_B2H]),
    .desc_data(ring_desc_data[ENGINE_B2H]),
    .enable(ring_enable[ENGINE_B2H]),
    .tail(ring_tail[ENGINE_B2H]),
    .head(ring_head[ENGINE_B2H]),
    .cpl_valid(ring_cpl_valid[ENGINE_B2H]),
    .cpl_data(ring_cpl_data[ENGINE_B2H]),
    .cpl_pop(ring_cpl_pop[ENGINE_B2H]),
    .cpl_count(ring_cpl_count[ENGINE_B2H]),
    .cpl_posted(ring_cpl_posted[ENGINE_B2H]),
    .open_uas(b2h_open_uas),
    .open_pcie(b2h_open_pcie),
    .error_valid(b2h_error_valid),
    .error_info(b2h_error_info),
    .request_valid(xbar_request_valid[REQ_B2H]),
    .request_ready(xbar_request_ready[REQ_B2H]),
    .request_bank(xbar_request_bank[REQ_B2H]),
    .request_line(xbar_request_line[REQ_B2H]),
    .request_wdata(xbar_request_wdata[REQ_B2H]),
    .request_done(xbar_request_done[REQ_B2H]),
    .read_valid(1'b0),
    .read_data('0),
    .alloc_request(alloc_request[ALLOC_B2H]),
    .alloc_active(alloc_b2h_active),
    .alloc_side(alloc_b2h_side),
    .alloc_grant(alloc_grant[ALLOC_B2H]),
    .alloc_seg(alloc_seg),
    .table_write_valid(table_write_valid[ALLOC_B2H]),
    .table_write_ready(table_write_ready[ALLOC_B2H]),
    .table_write_seg(table_write_seg[ALLOC_B2H]),
    .table_write_data(table_write_data[ALLOC_B2H]),
    .table_write_done(table_write_done[ALLOC_B2H]),
    .table_read_valid(b2h_table_read_valid),
    .table_read_ready(1'b0),
    .table_read_seg(b2h_table_read_seg),
    .table_read_rvalid(1'b0),
    .table_read_rdata('0),
    .free_valid(free_valid[FREE_B2H]),
    .free_ready(free_ready[FREE_B2H]),
    .free_seg(free_seg[FREE_B2H]),
    .busy_banks(busy_banks[REQ_B2H]),
    .other_banks(busy_banks[REQ_UAS_OUT] | busy_banks[REQ_PCIE_OUT] | busy_banks[REQ_H2B]),
    .in_packet_valid(2'b00),
    .in_packet_ready(b2h_in_packet_ready),
    .in_packet_record('0),
    .in_packet_pushed(in_packet_pushed),
    .out_packet_valid(out_packet_valid),
    .out_packet_ready(out_packet_ready),
    .out_packet_record(out_packet_record),
    .aw_valid(b2h_aw_valid),
    .aw_ready(1'b0),
    .aw_id(b2h_aw_id),
    .aw_addr(b2h_aw_addr),
    .aw_len(b2h_aw_len),
    .aw_taken(1'b0),
    .w_valid(b2h_w_valid),
    .w_ready(1'b0),
    .w_data(b2h_w_data),
    .w_strb(b2h_w_strb),
    .w_last(b2h_w_last),
    .b_valid(1'b0),
    .b_ready(b2h_b_ready),
    .b_id('0),
    .b_resp('0),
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

  // axi4 master
  axi_master u_axi (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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
    .b_resp(b_resp),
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
    .r_last(r_last),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // crossbar and banks
  xbar #(
    .NUM_BANKS(NUM_BANKS)
  ) u_xbar (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bank_side(bank_side),
    .request_valid(xbar_request_valid),
    .request_ready(xbar_request_ready),
    .request_bank(xbar_request_bank),
    .request_line(xbar_request_line),
    .request_wdata(xbar_request_wdata),
    .request_done(xbar_request_done),
    .read_valid(xbar_read_valid),
    .read_data(xbar_read_data),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_capture(bank_capture),
    .bank_rdata(bank_rdata)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    sram_bank u_bank (
      .clk(clk_core),
      .scan_en(scan_en),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b]),
      .capture(bank_capture[b]),
      .rdata(bank_rdata[b])
    );
  end

  // configuration
  cfg_slave u_cfg (
    .clk(clk_ctl),
    .rst_n(ctl_rst_n),
    .scan_en(scan_en),
    .core_in_reset(!core_rst_n),
    .core_irq(core_irq),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_araddr(cfg_araddr),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_irq(cfg_irq),
    .access_valid(access_valid),
    .access_ready(access_ready),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_wstrb(access_wstrb),
    .done_valid(done_valid),
    .done_rdata(done_rdata),
    .done_resp(done_resp)
  );

  cfg_bridge u_bridge (
    .clk_ctl(clk_ctl),
    .rst_ctl_n(ctl_rst_n),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_ready(access_ready),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_wstrb(access_wstrb),
    .done_valid(done_valid),
    .done_rdata(done_rdata),
    .done_resp(done_resp),
    .regs_request(regs_request),
    .regs_write(regs_write),
    .regs_addr(regs_addr),
    .regs_wdata(regs_wdata),
    .regs_wstrb(regs_wstrb),
    .regs_response(regs_response),
    .regs_rdata(regs_rdata),
    .regs_resp(regs_resp)
  );

  reg_file #(
    .NUM_BANKS(NUM_BANKS)
  ) u_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(regs_request),
    .write(regs_write),
    .addr(regs_addr),
    .wdata(regs_wdata),
    .wstrb(regs_wstrb),
    .response(regs_response),
    .rdata(regs_rdata),
    .resp(regs_resp),
    .irq(core_irq),
    .bank_side(bank_side),
    .bank_leaving(bank_leaving),
    .move_request(move_request),
    .move_bank(move_bank),
    .move_side(move_side),
    .move_state(move_state),
    .move_refused(move_refused),
    .move_done(move_done),
    .uas_free(uas_free),
    .pcie_free(pcie_free),
    .bank_free(bank_free),
    .desc_write(ring_desc_write),
    .desc_index(ring_desc_index),
    .desc_data(ring_desc_data),
    .engine_enable(ring_enable),
    .tail(ring_tail),
    .head(ring_head),
    .cpl_valid(ring_cpl_valid),
    .cpl_data(ring_cpl_data),
    .cpl_pop(ring_cpl_pop),
    .cpl_count(ring_cpl_count),
    .cpl_posted(ring_cpl_posted),
    .open_uas(h2b_open_uas),
    .open_pcie(h2b_open_pcie),
    .error_valid(h2b_error_valid),
    .error_info(h2b_error_info)
  );

  // flash pass-through pipes
  pass_pipe u_pass0 (
    .clk(clk_flash),
    .rst_n(flash_rst_n),
    .in_data(pass0_in),
    .out_data(pass0_out)
  );

  pass_pipe u_pass1 (
    .clk(clk_flash),
    .rst_n(flash_rst_n),
    .in_data(pass1_in),
    .out_data(pass1_out)
  );

endmodule
