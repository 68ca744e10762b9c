// arbiter of commit 3ea7f19, whose host class serves the stream output first
// kept as the bad case of the arbiter check
module bank_arbiter import vailima_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic side,
  input  logic [NUM_REQ-1:0] request,
  input  logic [NUM_REQ-1:0] high_class,
  output logic [NUM_REQ-1:0] grant
);

  localparam logic [NUM_REQ-1:0] OUTPUTS = (NUM_REQ'(1) << REQ_UAS_OUT) | (NUM_REQ'(1) << REQ_PCIE_OUT);

  logic [NUM_REQ-1:0] allowed;
  logic [NUM_REQ-1:0] high;
  logic [NUM_REQ-1:0] low;
  logic [NUM_REQ-1:0] high_after;
  logic [NUM_REQ-1:0] low_outputs;
  logic [NUM_REQ-1:0] high_mask_n_q;
  logic [NUM_REQ-1:0] grant_after;

  function automatic logic [NUM_REQ-1:0] first_one(input logic [NUM_REQ-1:0] vector);
    logic below;
    below = 1'b0;
    for (int r = 0; r < NUM_REQ; r++) begin
      first_one[r] = vector[r] & !below;
      below = below | vector[r];
    end
  endfunction

  // partition mask
  always_comb begin
    allowed = '1;
    allowed[REQ_UAS_IN] = (side == SIDE_UAS);
    allowed[REQ_UAS_OUT] = (side == SIDE_UAS);
    allowed[REQ_PCIE_IN] = (side == SIDE_PCIE);
    allowed[REQ_PCIE_OUT] = (side == SIDE_PCIE);
  end

  // classes; round robin in the back-end class, and in the host class, which holds at most the
  // stream input and the stream output of the bank's side, the output first
  assign high = request & allowed & high_class;
  assign low = request & allowed & ~high_class;
  assign high_after = high & ~high_mask_n_q;
  assign low_outputs = low & OUTPUTS;

  always_comb begin
    if (|high_after) begin
      grant = first_one(high_after);
    end else if (|high) begin
      grant = first_one(high);
    end else if (|low_outputs) begin
      grant = first_one(low_outputs);
    end else begin
      grant = first_one(low);
    end
  end

  // back-end class pointer, held inverted
  always_comb begin
    logic granted_below;
    granted_below = 1'b0;
    for (int r = 0; r < NUM_REQ; r++) begin
      grant_after[r] = granted_below;
      granted_below = granted_below | grant[r];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_mask_n_q <= '1;
    end else if (|high) begin
      high_mask_n_q <= ~grant_after;
    end
  end

endmodule
