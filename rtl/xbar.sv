module xbar import vailima_pkg::*; #(
  parameter int NUM_BANKS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [MAX_BANKS-1:0] bank_side,
  input  logic [NUM_REQ-1:0] request_valid,
  output logic [NUM_REQ-1:0] request_ready,
  input  logic [NUM_REQ-1:0][3:0] request_bank,
  input  logic [NUM_REQ-1:0][LINE_ADDR_BITS-1:0] request_line,
  input  logic [NUM_WRITERS-1:0][LINE_BITS-1:0] request_wdata,
  output logic [NUM_REQ-1:0] request_done,
  output logic [NUM_READERS-1:0] read_valid,
  output logic [NUM_READERS-1:0][LINE_BITS-1:0] read_data,
  output logic [NUM_BANKS-1:0] bank_ce,
  output logic [NUM_BANKS-1:0] bank_we,
  output logic [NUM_BANKS-1:0][LINE_ADDR_BITS-1:0] bank_addr,
  output logic [NUM_BANKS-1:0][LINE_BITS-1:0] bank_wdata,
  output logic [NUM_BANKS-1:0] bank_capture,
  input  logic [NUM_BANKS-1:0][LINE_BITS-1:0] bank_rdata
);

  localparam int WRITER_PAYLOAD_BITS = LINE_ADDR_BITS + LINE_BITS;

  logic [NUM_REQ-1:0][NUM_BANKS-1:0] head_bank;
  logic [NUM_REQ-1:0] high_class;
  logic [NUM_BANKS-1:0][NUM_REQ-1:0] bank_grant;
  logic [NUM_REQ-1:0][NUM_BANKS-1:0] port_grant;
  logic [NUM_WRITERS-1:0][LINE_ADDR_BITS-1:0] writer_line;
  logic [NUM_WRITERS-1:0][LINE_BITS-1:0] writer_wdata;
  logic [NUM_READERS-1:0][LINE_ADDR_BITS-1:0] reader_line;
  logic [NUM_BANKS-1:0][NUM_READERS-1:0] read_owner;
  logic [NUM_READERS-1:0][NUM_BANKS-1:0] reader_owner;

  // grants regrouped by port
  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        port_grant[r][b] = bank_grant[b][r];
      end
    end
    for (int k = 0; k < NUM_READERS; k++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        reader_owner[k][b] = read_owner[b][k];
      end
    end
  end

  // writer ports
  for (genvar w = 0; w < NUM_WRITERS; w++) begin : g_writer
    xbar_port #(
      .PAYLOAD_BITS(WRITER_PAYLOAD_BITS),
      .NUM_BANKS(NUM_BANKS),
      .PROMOTE(w != REQ_B2H)
    ) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .request_valid(request_valid[w]),
      .request_ready(request_ready[w]),
      .request_bank(request_bank[w]),
      .request_payload({request_line[w], request_wdata[w]}),
      .head_bank(head_bank[w]),
      .high_class(high_class[w]),
      .bank_grant(port_grant[w]),
      .request_done(request_done[w]),
      .access_payload({writer_line[w], writer_wdata[w]})
    );
  end

  // reader ports and return buses
  for (genvar k = 0; k < NUM_READERS; k++) begin : g_reader
    localparam int R = NUM_WRITERS + k;

    xbar_port #(
      .PAYLOAD_BITS(LINE_ADDR_BITS),
      .NUM_BANKS(NUM_BANKS),
      .PROMOTE(R != REQ_H2B)
    ) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .request_valid(request_valid[R]),
      .request_ready(request_ready[R]),
      .request_bank(request_bank[R]),
      .request_payload(request_line[R]),
      .head_bank(head_bank[R]),
      .high_class(high_class[R]),
      .bank_grant(port_grant[R]),
      .request_done(request_done[R]),
      .access_payload(reader_line[k])
    );

    xbar_return #(
      .NUM_BANKS(NUM_BANKS)
    ) u_return (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .request_done(request_done[R]),
      .bank_owner(reader_owner[k]),
      .bank_rdata(bank_rdata),
      .read_valid(read_valid[k]),
      .read_data(read_data[k])
    );
  end

  // bank arbiters and channels
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_REQ-1:0] request;

    always_comb begin
      for (int r = 0; r < NUM_REQ; r++) begin
        request[r] = head_bank[r][b];
      end
    end

    bank_arbiter u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .side(bank_side[b]),
      .request(request),
      .high_class(high_class),
      .grant(bank_grant[b])
    );

    bank_channel u_channel (
      .clk(clk),
      .rst_n(rst_n),
      .grant(bank_grant[b]),
      .writer_line(writer_line),
      .writer_wdata(writer_wdata),
      .reader_line(reader_line),
      .bank_ce(bank_ce[b]),
      .bank_we(bank_we[b]),
      .bank_addr(bank_addr[b]),
      .bank_wdata(bank_wdata[b]),
      .bank_capture(bank_capture[b]),
      .read_owner(read_owner[b])
    );

    // properties avoid implication and system functions, which synthesis does not read
    one_grant_per_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (bank_grant[b] & (bank_grant[b] - 1'b1)) == '0);
  end

  // request checks
  for (genvar r = 0; r < NUM_REQ; r++) begin : g_check
    logic [NUM_BANKS-1:0] permitted;

    if (r == REQ_UAS_IN || r == REQ_UAS_OUT) begin : g_uas
      assign permitted = ~bank_side[NUM_BANKS-1:0];
    end else if (r == REQ_PCIE_IN || r == REQ_PCIE_OUT) begin : g_pcie
      assign permitted = bank_side[NUM_BANKS-1:0];
    end else begin : g_any
      assign permitted = '1;
    end

    bank_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(request_valid[r] && request_ready[r]) || ({1'b0, request_bank[r]} < 5'(NUM_BANKS)));
    inside_partition: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (head_bank[r] & ~permitted) == '0);
    one_bank_per_port: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (port_grant[r] & (port_grant[r] - 1'b1)) == '0);
  end

endmodule
