package vailima_pkg;

  // buffer geometry
  localparam int LINE_BITS = 128;
  localparam int LINE_BYTES = 16;
  localparam int BANK_LINES = 256;
  localparam int SEG_LINES = 8;
  localparam int SEGS_PER_BANK = 32;
  localparam int MAX_BANKS = 16;
  localparam int SEG_BITS = 9;
  localparam int LINE_ADDR_BITS = 8;
  localparam int PKT_BYTES_BITS = 13;
  localparam int MAX_PKT_BYTES = 4096;

  // sides
  localparam logic SIDE_UAS = 1'b0;
  localparam logic SIDE_PCIE = 1'b1;

  // crossbar requesters, writers first
  localparam int NUM_REQ = 6;
  localparam int NUM_WRITERS = 3;
  localparam int NUM_READERS = 3;
  localparam int REQ_UAS_IN = 0;
  localparam int REQ_PCIE_IN = 1;
  localparam int REQ_B2H = 2;
  localparam int REQ_UAS_OUT = 3;
  localparam int REQ_PCIE_OUT = 4;
  localparam int REQ_H2B = 5;

  // segments in the b2h engine's ring
  localparam int B2H_RING_DEPTH = 128;

  // segment table entry, 64 bits
  localparam int ENT_NEXT_LSB = 0;
  localparam int ENT_TAG_LSB = 9;
  localparam int ENT_BYTES_LSB = 17;
  localparam int ENT_SIDE_BIT = 25;
  localparam int ENT_LAST_BIT = 26;

  // packet record: {error, bytes[12:0], tag[7:0], head[8:0]}
  localparam int PKT_REC_BITS = 31;
  localparam int REC_HEAD_LSB = 0;
  localparam int REC_TAG_LSB = 9;
  localparam int REC_BYTES_LSB = 17;
  localparam int REC_ERROR_BIT = 30;

  // descriptor, 128 bits
  localparam int DESC_ADDR_LSB = 0;
  localparam int DESC_COUNT_LSB = 40;
  localparam int DESC_TAG_LSB = 64;
  localparam int DESC_SIDE_BIT = 72;
  localparam int DESC_MPS_LSB = 73;
  localparam int DESC_ID_LSB = 80;

  // completion status codes
  localparam logic [1:0] CPL_OK = 2'd0;
  localparam logic [1:0] CPL_AXI_ERROR = 2'd1;
  localparam logic [1:0] CPL_OVERRUN = 2'd2;

  // scan chains: pass-through pipes first, then the control domain, then the core
  localparam int SCAN_CHAINS = 84;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
