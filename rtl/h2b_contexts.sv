module h2b_contexts import vailima_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // commands
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_desc,
  input  logic [6:0] cmd_index,
  // completions
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [1:0] cpl_status,
  output logic [6:0] cpl_index,
  output logic [15:0] cpl_id,
  // inbound packet records
  input  logic [1:0] in_packet_valid,
  output logic [1:0] in_packet_ready,
  input  logic [1:0][30:0] in_packet_record,
  // packet jobs: {discard, ctx[4:0], addr[39:4], bytes[12:0], head[8:0]}
  output logic job_valid,
  input  logic job_ready,
  output logic [63:0] job_data,
  // burst events from the writer
  input  logic burst_open,
  input  logic [4:0] burst_open_ctx,
  input  logic burst_done,
  input  logic [4:0] burst_done_ctx,
  input  logic burst_done_error,
  // status
  output logic [4:0] open_uas,
  output logic [4:0] open_pcie,
  output logic error_valid,
  output logic [9:0] error_info
);

  localparam int CONTEXTS = 32;

  typedef enum logic [2:0] {
    IDLE,
    MATCH,
    SELECT,
    READ,
    UPDATE
  } state_t;

  // context state, index {side, slot}
  logic [CONTEXTS-1:0] ctx_valid_q;
  logic [CONTEXTS-1:0] ctx_active_q;
  logic [CONTEXTS-1:0] ctx_axi_error_q;
  logic [CONTEXTS-1:0] ctx_overrun_q;
  logic [CONTEXTS-1:0][5:0] ctx_busy_q;
  logic [CONTEXTS-1:0][7:0] ctx_tag;
  logic [CONTEXTS-1:0][15:0] ctx_id;
  logic [CONTEXTS-1:0][6:0] ctx_index;
  logic [CONTEXTS-1:0][35:0] ctx_addr;
  logic [CONTEXTS-1:0][24:0] ctx_remaining;

  // Contexts of a side open and complete in ring order, so each side is a
  // circular list and its oldest open context is at the free pointer.
  logic [1:0][4:0] alloc_ptr_q;
  logic [1:0][4:0] free_ptr_q;
  logic [1:0][4:0] open_count_q;

  state_t state_q;
  logic prefer_pcie_q;
  logic record_side_q;
  logic [30:0] record_n_q;
  logic [15:0] match_q;
  logic hit_q;
  logic [3:0] winner_q;
  logic [8:0] record_lines_q;
  logic [35:0] read_addr_n_q;
  logic [35:0] update_addr_n_q;
  logic [24:0] update_remaining_n_q;
  logic update_active_q;
  logic error_valid_q;
  logic [9:0] error_info_q;

  logic cmd_side;
  logic cmd_take;
  logic [4:0] open_ctx;
  logic close;
  logic close_side;
  logic [4:0] close_ctx;

  logic [7:0] record_tag;
  logic [12:0] record_bytes;
  logic [8:0] record_head;
  logic record_error;
  logic [4:0] match_ctx;
  logic discard;
  logic [35:0] selected_addr;
  logic [24:0] selected_remaining;
  logic update_done;
  logic update_write;

  logic take_allowed;
  logic pick_pcie;
  logic take;

  // command open
  assign cmd_side = cmd_desc[DESC_SIDE_BIT];
  assign cmd_ready = !open_count_q[cmd_side][4];
  assign cmd_take = cmd_valid & cmd_ready;
  assign open_ctx = {cmd_side, alloc_ptr_q[cmd_side][3:0]};

  // record fields
  assign record_tag = ~record_n_q[REC_TAG_LSB +: 8];
  assign record_bytes = ~record_n_q[REC_BYTES_LSB +: 13];
  assign record_head = ~record_n_q[REC_HEAD_LSB +: 9];
  assign record_error = ~record_n_q[REC_ERROR_BIT];
  assign match_ctx = {record_side_q, winner_q};
  assign discard = record_error | !hit_q;

  // record selection
  // Of two waiting records the one seen first goes first, and UAS goes first
  // when both appear in the same cycle.
  assign take_allowed = (state_q == IDLE) | update_done;
  assign pick_pcie = in_packet_valid[1] & (!in_packet_valid[0] | prefer_pcie_q);
  assign take = take_allowed & (in_packet_valid != 2'b00);
  assign in_packet_ready[0] = take & !pick_pcie;
  assign in_packet_ready[1] = take & pick_pcie;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_pcie_q <= 1'b0;
    end else if (take) begin
      prefer_pcie_q <= !pick_pcie & in_packet_valid[1];
    end else if (in_packet_valid != 2'b11) begin
      prefer_pcie_q <= in_packet_valid[1];
    end
  end

  // match sequence, one record every four cycles
  assign update_done = (state_q == UPDATE) & job_ready;
  assign update_write = update_done & !discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      error_valid_q <= 1'b0;
    end else begin
      error_valid_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (take) begin
            state_q <= MATCH;
          end
        end
        MATCH: begin
          state_q <= SELECT;
        end
        SELECT: begin
          state_q <= READ;
        end
        READ: begin
          state_q <= UPDATE;
        end
        default: begin
          if (update_done) begin
            state_q <= take ? MATCH : IDLE;
            error_valid_q <= discard;
          end
        end
      endcase
    end
  end

  // match registers, one gate for each step
  logic record_gclk;
  logic match_gclk;
  logic select_gclk;
  logic error_gclk;

  clock_gate u_cg_record (
    .clk(clk),
    .en(take),
    .test_en(scan_en),
    .gclk(record_gclk)
  );

  // The record, the read address and the stepped values are held inverted, so the flops'
  // inverted outputs feed the compare, the packet queue and the contexts directly.
  always_ff @(posedge record_gclk) begin
    record_side_q <= pick_pcie;
    record_n_q <= ~in_packet_record[pick_pcie];
  end

  clock_gate u_cg_match (
    .clk(clk),
    .en(state_q == MATCH),
    .test_en(scan_en),
    .gclk(match_gclk)
  );

  always_ff @(posedge match_gclk) begin
    record_lines_q <= record_bytes[12:4] + 9'(record_bytes[3:0] != '0);
    for (int i = 0; i < 16; i++) begin
      match_q[i] <= ctx_valid_q[{record_side_q, 4'(i)}] & ctx_active_q[{record_side_q, 4'(i)}] & (ctx_tag[{record_side_q, 4'(i)}] == record_tag);
    end
  end

  clock_gate u_cg_select (
    .clk(clk),
    .en(state_q == SELECT),
    .test_en(scan_en),
    .gclk(select_gclk)
  );

  always_ff @(posedge select_gclk) begin
    hit_q <= (match_q != '0);
    winner_q <= oldest_match(match_q, free_ptr_q[record_side_q][3:0]);
  end

  clock_gate u_cg_error (
    .clk(clk),
    .en(update_done),
    .test_en(scan_en),
    .gclk(error_gclk)
  );

  always_ff @(posedge error_gclk) begin
    error_info_q <= {record_error, record_side_q, record_tag};
  end

  function automatic logic [3:0] oldest_match(input logic [15:0] match_vector, input logic [3:0] oldest);
    logic [15:0] upper;
    logic [15:0] candidates;
    logic [3:0] result;
    upper = match_vector & ~((16'd1 << oldest) - 16'd1);
    candidates = (upper != '0) ? upper : match_vector;
    result = '0;
    for (int i = 15; i >= 0; i--) begin
      if (candidates[i]) begin
        result = 4'(i);
      end
    end
    return result;
  endfunction

  // context read and step
  // The address and count are stepped here, so that UPDATE only fans registered
  // values out to the 32 contexts.
  logic read_gclk;

  assign selected_addr = ctx_addr[match_ctx];
  assign selected_remaining = ctx_remaining[match_ctx];

  clock_gate u_cg_read (
    .clk(clk),
    .en(state_q == READ),
    .test_en(scan_en),
    .gclk(read_gclk)
  );

  // Without a hit the context at match_ctx may never have been opened, and the job is a
  // discard that writes nothing back, so the compare is masked to keep the flag known.
  always_ff @(posedge read_gclk) begin
    read_addr_n_q <= ~selected_addr;
    update_addr_n_q <= ~(selected_addr + 36'(record_lines_q));
    update_remaining_n_q <= ~(selected_remaining - 25'(record_bytes));
    update_active_q <= hit_q & (selected_remaining > 25'(record_bytes));
  end

  // packet job
  assign job_valid = (state_q == UPDATE);
  assign job_data = {discard, match_ctx, ~read_addr_n_q, record_bytes, record_head};

  // completion, oldest open context first
  // The head and the done flags are registered to keep the close path short, so a new
  // head loads in the cycle after a close and a completion takes at least two cycles.
  logic order_valid;
  logic order_side;
  logic order_push_ready;
  logic order_pop;
  logic [5:0] order_count;
  logic [CONTEXTS-1:0] ctx_done_q;
  logic head_valid_q;
  logic [4:0] head_ctx_q;
  logic head_done;
  logic cpl_valid_q;
  logic [1:0] cpl_status_q;
  logic [6:0] cpl_index_q;
  logic [15:0] cpl_id_q;

  fifo #(.WIDTH(1), .DEPTH(CONTEXTS)) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(cmd_take),
    .push_ready(order_push_ready),
    .push_data(cmd_side),
    .pop_valid(order_valid),
    .pop_ready(order_pop),
    .pop_data(order_side),
    .count(order_count)
  );

  assign order_pop = !head_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_ctx_q <= '0;
    end else if (!head_valid_q) begin
      head_valid_q <= order_valid;
      head_ctx_q <= {order_side, free_ptr_q[order_side][3:0]};
    end else if (close) begin
      head_valid_q <= 1'b0;
    end
  end

  assign head_done = head_valid_q & ctx_done_q[head_ctx_q];
  assign close = head_done & (!cpl_valid_q | cpl_ready);
  assign close_side = head_ctx_q[4];
  assign close_ctx = head_ctx_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid_q <= 1'b0;
    end else if (!cpl_valid_q || cpl_ready) begin
      cpl_valid_q <= head_done;
    end
  end

  // the completion fields load only on a close, so they never copy a context that was not opened
  logic completion_gclk;

  clock_gate u_cg_completion (
    .clk(clk),
    .en(close),
    .test_en(scan_en),
    .gclk(completion_gclk)
  );

  always_ff @(posedge completion_gclk) begin
    cpl_status_q <= ctx_axi_error_q[head_ctx_q] ? CPL_AXI_ERROR : ctx_overrun_q[head_ctx_q] ? CPL_OVERRUN : CPL_OK;
    cpl_index_q <= ctx_index[head_ctx_q];
    cpl_id_q <= ctx_id[head_ctx_q];
  end

  assign cpl_valid = cpl_valid_q;
  assign cpl_status = cpl_status_q;
  assign cpl_index = cpl_index_q;
  assign cpl_id = cpl_id_q;

  // side pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr_q <= '0;
      free_ptr_q <= '0;
      open_count_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (cmd_take && cmd_side == 1'(s)) begin
          alloc_ptr_q[s] <= alloc_ptr_q[s] + 5'd1;
        end
        if (close && close_side == 1'(s)) begin
          free_ptr_q[s] <= free_ptr_q[s] + 5'd1;
        end
        if ((cmd_take && cmd_side == 1'(s)) && !(close && close_side == 1'(s))) begin
          open_count_q[s] <= open_count_q[s] + 5'd1;
        end else if (!(cmd_take && cmd_side == 1'(s)) && (close && close_side == 1'(s))) begin
          open_count_q[s] <= open_count_q[s] - 5'd1;
        end
      end
    end
  end

  assign open_uas = open_count_q[0];
  assign open_pcie = open_count_q[1];

  // context control bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid_q <= '0;
      ctx_active_q <= '0;
      ctx_axi_error_q <= '0;
      ctx_overrun_q <= '0;
      ctx_busy_q <= '0;
      ctx_done_q <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        ctx_done_q[c] <= ctx_valid_q[c] & !ctx_active_q[c] & (ctx_busy_q[c] == '0) & !(close && close_ctx == 5'(c));
        if (cmd_take && open_ctx == 5'(c)) begin
          ctx_valid_q[c] <= 1'b1;
          ctx_active_q[c] <= (cmd_desc[DESC_COUNT_LSB +: 24] != '0);
          ctx_axi_error_q[c] <= 1'b0;
          ctx_overrun_q[c] <= 1'b0;
          ctx_busy_q[c] <= '0;
        end else begin
          if (close && close_ctx == 5'(c)) begin
            ctx_valid_q[c] <= 1'b0;
          end
          if (update_write && match_ctx == 5'(c)) begin
            ctx_active_q[c] <= update_active_q;
            ctx_overrun_q[c] <= ctx_overrun_q[c] | ~update_remaining_n_q[24];
          end
          if (burst_done && burst_done_ctx == 5'(c) && burst_done_error) begin
            ctx_axi_error_q[c] <= 1'b1;
          end
          ctx_busy_q[c] <= ctx_busy_q[c]
                           + 6'(update_write && match_ctx == 5'(c))
                           + 6'(burst_open && burst_open_ctx == 5'(c))
                           - 6'(burst_done && burst_done_ctx == 5'(c));
        end
      end
    end
  end

  // context data, gated per context
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ctx
    logic open_this;
    logic update_this;
    logic fixed_gclk;
    logic moving_gclk;
    logic [7:0] tag_q;
    logic [15:0] id_q;
    logic [6:0] index_q;
    logic [35:0] addr_q;
    logic [24:0] remaining_q;

    assign open_this = cmd_take & (open_ctx == 5'(c));
    assign update_this = update_write & (match_ctx == 5'(c));

    clock_gate u_cg_fixed (
      .clk(clk),
      .en(open_this),
      .test_en(scan_en),
      .gclk(fixed_gclk)
    );

    always_ff @(posedge fixed_gclk) begin
      tag_q <= cmd_desc[DESC_TAG_LSB +: 8];
      id_q <= cmd_desc[DESC_ID_LSB +: 16];
      index_q <= cmd_index;
    end

    clock_gate u_cg_moving (
      .clk(clk),
      .en(open_this | update_this),
      .test_en(scan_en),
      .gclk(moving_gclk)
    );

    always_ff @(posedge moving_gclk) begin
      if (open_this) begin
        addr_q <= cmd_desc[DESC_ADDR_LSB + 4 +: 36];
        remaining_q <= {1'b0, cmd_desc[DESC_COUNT_LSB +: 24]};
      end else begin
        addr_q <= ~update_addr_n_q;
        remaining_q <= ~update_remaining_n_q;
      end
    end

    assign ctx_tag[c] = tag_q;
    assign ctx_id[c] = id_q;
    assign ctx_index[c] = index_q;
    assign ctx_addr[c] = addr_q;
    assign ctx_remaining[c] = remaining_q;
  end

  assign error_valid = error_valid_q;
  assign error_info = error_info_q;

  order_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !cmd_take || order_push_ready);
  busy_at_done: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !burst_done || (ctx_busy_q[burst_done_ctx] != '0));
  head_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !head_valid_q || ctx_valid_q[head_ctx_q]);
  valid_at_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !burst_open || ctx_valid_q[burst_open_ctx]);

endmodule
