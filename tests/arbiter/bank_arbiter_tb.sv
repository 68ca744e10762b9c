`timescale 1ns/1ps

module bank_arbiter_tb;
  import vailima_pkg::*;

  localparam int SEED = 32'h5eed_a4b1;
  localparam int MAX_REPORTS = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic side = SIDE_UAS;
  logic [NUM_REQ-1:0] request = '0;
  logic [NUM_REQ-1:0] high_class = '0;
  logic [NUM_REQ-1:0] grant;

  int cycle = 0;
  int errors = 0;
  int host_contested = 0;
  int high_contested = 0;
  int random_cycles = 30000;
  logic [31:0] state = SEED;

  bank_arbiter dut (.*);

  always #5 clk = ~clk;

  function automatic logic [NUM_REQ-1:0] allowed_of(input logic bank_side);
    allowed_of = '1;
    allowed_of[REQ_UAS_IN] = (bank_side == SIDE_UAS);
    allowed_of[REQ_UAS_OUT] = (bank_side == SIDE_UAS);
    allowed_of[REQ_PCIE_IN] = (bank_side == SIDE_PCIE);
    allowed_of[REQ_PCIE_OUT] = (bank_side == SIDE_PCIE);
  endfunction

  function automatic int partner(input int requester);
    case (requester)
      REQ_UAS_IN: partner = REQ_UAS_OUT;
      REQ_UAS_OUT: partner = REQ_UAS_IN;
      REQ_PCIE_IN: partner = REQ_PCIE_OUT;
      default: partner = REQ_PCIE_IN;
    endcase
  endfunction

  function automatic logic [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s (side %0d request %b high_class %b grant %b)",
               cycle, what, side, request, high_class, grant);
    end
  endtask

  // host class alone, both ports of one side
  task automatic directed(input logic bank_side, input int first, input int second);
    logic [NUM_REQ-1:0] previous;

    @(negedge clk);
    side = bank_side;
    high_class = '0;
    request = '0;
    request[first] = 1'b1;
    request[second] = 1'b1;
    previous = '0;
    for (int n = 0; n < 24; n++) begin
      #1;
      if (grant != (NUM_REQ'(1) << first) && grant != (NUM_REQ'(1) << second)) begin
        fail("directed: grant to neither host port");
      end else if (grant == previous) begin
        fail("directed: host round robin, same port granted twice in a row");
      end
      previous = grant;
      cycle++;
      @(negedge clk);
    end
    request = '0;
  endtask

  // host and back-end class history
  int last_host;
  logic last_partner_asked;
  logic [NUM_REQ-1:0] last_high_grant;
  logic [NUM_REQ-1:0] last_high_askers;

  task automatic check_random();
    logic [NUM_REQ-1:0] allowed;
    logic [NUM_REQ-1:0] high;
    logic [NUM_REQ-1:0] low;
    int granted;

    allowed = allowed_of(side);
    high = request & allowed & high_class;
    low = request & allowed & ~high_class;

    if (!$onehot0(grant)) fail("more than one grant");
    if ((grant & ~(request & allowed)) != '0) fail("grant without an allowed request");
    if ((high | low) != '0 && grant == '0) fail("no grant with an allowed request");
    if ((grant & low) != '0 && high != '0) fail("host-class grant over a back-end-class request");

    granted = -1;
    for (int r = 0; r < NUM_REQ; r++) if (grant[r]) granted = r;
    if (granted < 0) return;

    // host class
    if (low[granted]) begin
      if (last_host >= 0 && last_partner_asked && low[last_host] && low[partner(last_host)]) begin
        host_contested++;
        if (granted == last_host) fail("host round robin, same port granted twice while the other asked");
      end
      last_host = granted;
      last_partner_asked = low[partner(granted)];
    end

    // back-end class
    if (high[granted]) begin
      if ((last_high_askers & high & ~last_high_grant) != '0) begin
        high_contested++;
        if (grant == last_high_grant) fail("back-end round robin, same requester granted twice while another asked");
      end
      last_high_grant = grant;
      last_high_askers = high;
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", random_cycles));

    // reset
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    // directed
    directed(SIDE_UAS, REQ_UAS_IN, REQ_UAS_OUT);
    directed(SIDE_PCIE, REQ_PCIE_IN, REQ_PCIE_OUT);

    // random
    last_host = -1;
    last_partner_asked = 1'b0;
    last_high_grant = '0;
    last_high_askers = '0;
    // inputs change at the falling edge, away from the pointer update
    for (int n = 0; n < random_cycles; n++) begin
      @(negedge clk);
      side = (next_random() & 32'd1) != 0;
      request = NUM_REQ'(next_random());
      request[REQ_B2H] &= next_random() % 2 == 0;
      request[REQ_H2B] &= next_random() % 2 == 0;
      high_class = NUM_REQ'(next_random() & next_random());
      high_class[REQ_B2H] = 1'b1;
      high_class[REQ_H2B] = 1'b1;
      #1;
      check_random();
      cycle++;
    end

    $display("%0d cycles, %0d host and %0d back-end grants after a contested one, %0d errors",
             cycle, host_contested, high_contested, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "bank_arbiter_tb: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
