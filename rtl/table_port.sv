module table_port import vailima_pkg::*; #(
  parameter logic HALF = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // banks of this half
  input  logic [7:0]             pop_wait,
  input  logic [7:0][4:0]        head,
  input  logic [7:0]             busy,
  output logic [7:0]             pop_issue,
  output logic [7:0]             push_issue,
  output logic [7:0]             push_done,
  output logic [4:0]             push_slot,
  output logic [7:0]             pop_return,
  output logic [4:0]             return_slot,
  output logic [7:0]             push_selected,
  // free holding registers
  input  logic [5:0]             free_hold_valid,
  input  logic [5:0][SEG_BITS-1:0] free_hold_seg,
  output logic [5:0]             free_hold_taken,
  // client holding registers, writes then reads
  input  logic [2:0]             write_hold_valid,
  input  logic [2:0][SEG_BITS-1:0] write_hold_seg,
  input  logic [2:0][63:0]       write_hold_data,
  input  logic [2:0]             read_hold_valid,
  input  logic [2:0][SEG_BITS-1:0] read_hold_seg,
  output logic [2:0]             write_taken,
  output logic [2:0]             read_taken,
  output logic [2:0]             write_done,
  output logic [2:0]             read_return,
  output logic [63:0]            read_data,
  // macro
  output logic                   macro_ce,
  output logic                   macro_we,
  output logic [7:0]             macro_addr,
  output logic [63:0]            macro_wdata,
  input  logic [63:0]            macro_rdata
);

  typedef enum logic [2:0] {
    OP_NONE,
    OP_POP,
    OP_PUSH,
    OP_WRITE,
    OP_READ
  } op_t;

  // macro input registers and what they hold
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_n_q;
  op_t         op_q;
  logic [2:0]  op_bank_q;
  logic [1:0]  op_client_q;

  // read return stage
  op_t         return_op_q;
  logic [2:0]  return_bank_q;
  logic [1:0]  return_client_q;

  // push selected last cycle
  logic        select_valid_q;
  logic [2:0]  select_client_q;
  logic [5:0]  select_pointer_q;
  logic [5:0]  client_pointer_q;

  logic        pop_now;
  logic [2:0]  pop_bank;
  logic [SEG_BITS-1:0] select_seg;
  logic [2:0]  select_bank;
  logic        push_now;
  logic [5:0]  read_pending;
  logic [5:0]  push_candidates;
  logic        push_found;
  logic [2:0]  push_pick;
  logic [5:0]  client_candidates;
  logic        client_found;
  logic [2:0]  client_pick;
  logic        client_now;
  logic        data_enable;
  logic        data_clk;
  logic [2:0]  pick_bank;
  logic [4:0]  pick_slot;
  logic        pick_write;
  logic [1:0]  pick_client;
  logic [63:0] pick_data;

  // pop read, at most one bank of a half waits
  always_comb begin
    pop_now = 1'b0;
    pop_bank = '0;
    for (int b = 0; b < 8; b++) begin
      if (pop_wait[b]) begin
        pop_now = 1'b1;
        pop_bank = 3'(b);
      end
    end
  end

  // push selected last cycle goes unless its bank turned busy or a pop read takes the macro
  // padded to a power of two so that no select reads past the end
  logic [7:0][SEG_BITS-1:0] free_seg_padded;
  logic [3:0][SEG_BITS-1:0] write_seg_padded;
  logic [3:0][SEG_BITS-1:0] read_seg_padded;
  logic [3:0][63:0] write_data_padded;

  assign free_seg_padded = {{2 * SEG_BITS{1'b0}}, free_hold_seg};
  assign write_seg_padded = {{SEG_BITS{1'b0}}, write_hold_seg};
  assign read_seg_padded = {{SEG_BITS{1'b0}}, read_hold_seg};
  assign write_data_padded = {64'd0, write_hold_data};

  assign select_seg = free_seg_padded[select_client_q];
  assign select_bank = select_seg[7:5];
  assign push_now = select_valid_q && !busy[select_bank] && !pop_now;

  always_comb begin
    push_selected = '0;
    if (select_valid_q) begin
      push_selected[select_bank] = 1'b1;
    end
  end

  // A free waits while a client read of the same segment is held, because its push
  // rewrites the next field that the reader fetches. Readers free a segment while its
  // read can still wait here behind pops and pushes.
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      read_pending[c] = 1'b0;
      for (int r = 0; r < 3; r++) begin
        if (read_hold_valid[r] && (read_hold_seg[r] == free_hold_seg[c])) begin
          read_pending[c] = 1'b1;
        end
      end
    end
  end

  // push selection, round robin over free clients whose bank is idle
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      push_candidates[c] = free_hold_valid[c] && (free_hold_seg[c][8] == HALF) && !read_pending[c]
                           && !busy[free_hold_seg[c][7:5]] && !push_selected[free_hold_seg[c][7:5]];
    end
  end

  always_comb begin
    push_found = 1'b0;
    push_pick = '0;
    for (int i = 5; i >= 0; i--) begin
      if (push_candidates[i] && !select_pointer_q[i]) begin
        push_found = 1'b1;
        push_pick = 3'(i);
      end
    end
    if (!push_found) begin
      for (int i = 5; i >= 0; i--) begin
        if (push_candidates[i]) begin
          push_found = 1'b1;
          push_pick = 3'(i);
        end
      end
    end
  end

  // client accesses, round robin over writes 0..2 and reads 3..5
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      client_candidates[c] = write_hold_valid[c] && (write_hold_seg[c][8] == HALF);
      client_candidates[c + 3] = read_hold_valid[c] && (read_hold_seg[c][8] == HALF);
    end
  end

  always_comb begin
    client_found = 1'b0;
    client_pick = '0;
    for (int i = 5; i >= 0; i--) begin
      if (client_candidates[i] && !client_pointer_q[i]) begin
        client_found = 1'b1;
        client_pick = 3'(i);
      end
    end
    if (!client_found) begin
      for (int i = 5; i >= 0; i--) begin
        if (client_candidates[i]) begin
          client_found = 1'b1;
          client_pick = 3'(i);
        end
      end
    end
  end

  assign client_now = client_found && !pop_now && !push_now;

  always_comb begin
    pick_write = (client_pick < 3'd3);
    pick_client = pick_write ? client_pick[1:0] : 2'(client_pick - 3'd3);
    pick_bank = pick_write ? write_seg_padded[pick_client][7:5] : read_seg_padded[pick_client][7:5];
    pick_slot = pick_write ? write_seg_padded[pick_client][4:0] : read_seg_padded[pick_client][4:0];
    pick_data = write_data_padded[pick_client];
  end

  // issue strobes
  always_comb begin
    pop_issue = '0;
    push_issue = '0;
    free_hold_taken = '0;
    write_taken = '0;
    read_taken = '0;
    if (pop_now) begin
      pop_issue[pop_bank] = 1'b1;
    end
    if (push_now) begin
      push_issue[select_bank] = 1'b1;
      free_hold_taken[select_client_q] = 1'b1;
    end
    if (client_now && pick_write) begin
      write_taken[pick_client] = 1'b1;
    end
    if (client_now && !pick_write) begin
      read_taken[pick_client] = 1'b1;
    end
  end

  // macro control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      op_q <= OP_NONE;
    end else begin
      ce_q <= pop_now || push_now || client_now;
      we_q <= !pop_now && (push_now || (client_now && pick_write));
      if (pop_now) begin
        op_q <= OP_POP;
      end else if (push_now) begin
        op_q <= OP_PUSH;
      end else if (client_now) begin
        op_q <= pick_write ? OP_WRITE : OP_READ;
      end else begin
        op_q <= OP_NONE;
      end
    end
  end

  // address and operation fields, read only under op_q
  always_ff @(posedge clk) begin
    if (pop_now) begin
      op_bank_q <= pop_bank;
      addr_q <= {pop_bank, head[pop_bank]};
    end else if (push_now) begin
      op_bank_q <= select_bank;
      addr_q <= select_seg[7:0];
    end else if (client_now) begin
      op_bank_q <= pick_bank;
      op_client_q <= pick_client;
      addr_q <= {pick_bank, pick_slot};
    end
  end

  // macro write data; a push links the freed segment to the current head
  // The gate opens whenever a push or a client write can be issued, which keeps the issue
  // decision off its enable. A load in a cycle without a write is never used.
  assign data_enable = select_valid_q || (|client_candidates[2:0]);

  clock_gate u_data_gate (
    .clk(clk),
    .en(data_enable),
    .test_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (push_now) begin
      wdata_n_q <= ~64'({HALF, select_bank, head[select_bank]});
    end else begin
      wdata_n_q <= ~pick_data;
    end
  end

  assign macro_ce = ce_q;
  assign macro_we = we_q;
  assign macro_addr = addr_q;
  assign macro_wdata = ~wdata_n_q;

  // completion of the access in the macro register
  always_comb begin
    push_done = '0;
    push_slot = addr_q[4:0];
    if (op_q == OP_PUSH) begin
      push_done[op_bank_q] = 1'b1;
    end
  end

  // read return stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_op_q <= OP_NONE;
    end else begin
      return_op_q <= (op_q == OP_POP || op_q == OP_READ) ? op_q : OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    return_bank_q <= op_bank_q;
    return_client_q <= op_client_q;
  end

  always_comb begin
    pop_return = '0;
    read_return = '0;
    return_slot = macro_rdata[ENT_NEXT_LSB +: 5];
    read_data = macro_rdata;
    if (return_op_q == OP_POP) begin
      pop_return[return_bank_q] = 1'b1;
    end
    if (return_op_q == OP_READ) begin
      read_return[return_client_q] = 1'b1;
    end
  end

  pop_read_in_own_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (return_op_q == OP_POP) |-> (macro_rdata[ENT_NEXT_LSB + 5 +: 4] == {HALF, return_bank_q}));

  push_behind_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !push_now || !((read_hold_valid[0] && read_hold_seg[0] == select_seg)
                   || (read_hold_valid[1] && read_hold_seg[1] == select_seg)
                   || (read_hold_valid[2] && read_hold_seg[2] == select_seg)));

  // write done pulses one cycle after the macro write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done <= '0;
    end else begin
      write_done <= '0;
      if (op_q == OP_WRITE) begin
        write_done[op_client_q] <= 1'b1;
      end
    end
  end

  // selection registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      select_client_q <= '0;
      select_pointer_q <= '0;
      client_pointer_q <= '0;
    end else begin
      select_valid_q <= push_found;
      select_client_q <= push_pick;
      if (push_found) begin
        select_pointer_q <= 6'((7'd2 << push_pick) - 7'd1);
      end
      if (client_now) begin
        client_pointer_q <= 6'((7'd2 << client_pick) - 7'd1);
      end
    end
  end

endmodule
