module axi_response_channel #(
  parameter int WIDTH = 6,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_valid,
  output logic port_ready,
  input  logic [WIDTH-1:0] port_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam bit INVERT_QUEUE = (WIDTH >= 32);

  logic port_ready_q;
  logic input_valid_q;
  logic [WIDTH-1:0] input_q;
  logic queue_push_ready;
  logic [COUNT_BITS-1:0] queue_count;
  logic [COUNT_BITS+1:0] committed;
  logic [WIDTH-1:0] queue_data;

  // input register, loaded straight from the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= port_valid & port_ready_q;
    end
  end

  // The input register is read only behind input_valid_q, which is low after a cycle
  // without ready, so a narrow one loads every cycle and a wide one only while ready.
  if (WIDTH >= 32) begin : g_gated
    logic input_gclk;

    clock_gate u_cg (
      .clk(clk),
      .en(port_ready_q),
      .test_en(scan_en),
      .gclk(input_gclk)
    );

    always_ff @(posedge input_gclk) begin
      input_q <= port_data;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      input_q <= port_data;
    end
  end

  // Ready is a register, so it counts every beat that may still land (queue,
  // input register, a transfer in this cycle) against the queue and ignores pops.
  assign committed = (COUNT_BITS+2)'(queue_count) + (COUNT_BITS+2)'(input_valid_q) + (COUNT_BITS+2)'(port_ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready_q <= 1'b0;
    end else begin
      port_ready_q <= (committed < (COUNT_BITS+2)'(DEPTH));
    end
  end

  assign port_ready = port_ready_q & rst_n;

  // A wide channel's queue words hold each beat inverted, so the input register's inverted
  // outputs load them and the read multiplexer gives the true value.
  axi_data_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(input_valid_q),
    .push_ready(queue_push_ready),
    .push_data(input_q ^ {WIDTH{INVERT_QUEUE}}),
    .pop_valid(out_valid),
    .pop_ready(out_ready),
    .pop_data(queue_data),
    .count(queue_count)
  );

  assign out_data = queue_data ^ {WIDTH{INVERT_QUEUE}};

  queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !input_valid_q || queue_push_ready);

endmodule
