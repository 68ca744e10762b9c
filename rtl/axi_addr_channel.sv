module axi_addr_channel (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [3:0] in_id,
  input  logic [39:0] in_addr,
  input  logic [7:0] in_len,
  output logic [3:0] port_id,
  output logic [39:0] port_addr,
  output logic [7:0] port_len,
  output logic port_valid,
  input  logic port_ready
);

  logic queue_valid;
  logic queue_pop;
  logic [47:0] queue_data;
  logic [1:0] queue_count;
  logic load;
  logic port_valid_q;
  logic [47:0] port_n_q;
  logic port_gclk;

  // address queue
  axi_data_fifo #(.WIDTH(48), .DEPTH(2)) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(in_valid),
    .push_ready(in_ready),
    .push_data({in_id, in_addr[39:4], in_len}),
    .pop_valid(queue_valid),
    .pop_ready(queue_pop),
    .pop_data(queue_data),
    .count(queue_count)
  );

  // port register
  assign load = !port_valid_q | port_ready;
  assign queue_pop = load & queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else if (load) begin
      port_valid_q <= queue_valid;
    end
  end

  // The port register drives pins, so it keeps its reset and loads only on a pop. The pop
  // depends on port_ready, which must not reach the gate, so the gate opens while the queue
  // holds an entry and the pop selects the load. It holds the address inverted, so the flops'
  // inverted outputs drive the pins.
  clock_gate u_cg (
    .clk(clk),
    .en(queue_valid | !rst_n),
    .test_en(scan_en),
    .gclk(port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    if (!rst_n) begin
      port_n_q <= '1;
    end else if (queue_pop) begin
      port_n_q <= ~queue_data;
    end
  end

  assign port_valid = port_valid_q & rst_n;
  assign port_id = ~port_n_q[47:44];
  assign port_addr = {~port_n_q[43:8], 4'd0};
  assign port_len = ~port_n_q[7:0];

endmodule
