module bank_list (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       grant,
  input  logic       push_issue,
  input  logic       push_done,
  input  logic [4:0] push_slot,
  input  logic       pop_issue,
  input  logic       pop_return,
  input  logic [4:0] return_slot,
  output logic [5:0] free_count,
  output logic [4:0] grant_slot,
  output logic [4:0] head,
  output logic       from_counter,
  output logic       busy,
  output logic       pop_wait,
  output logic       allocatable,
  output logic       list_blocked
);

  logic [5:0] never_used_q;
  logic [5:0] free_count_q;
  logic [4:0] head_q;
  logic       busy_q;
  logic       pop_wait_q;
  logic       pop_needs_read;

  // the counter hands out slots 0..31 once, then the list takes over
  assign from_counter = !never_used_q[5];
  assign grant_slot = from_counter ? never_used_q[4:0] : head_q;
  assign pop_needs_read = (free_count_q > 6'd1);
  assign allocatable = from_counter | ((free_count_q != 6'd0) & !busy_q);
  assign list_blocked = busy_q & !from_counter;
  assign free_count = free_count_q;
  assign head = head_q;
  assign busy = busy_q;
  assign pop_wait = pop_wait_q;

  // never-used counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      never_used_q <= '0;
    end else if (grant && from_counter) begin
      never_used_q <= never_used_q + 6'd1;
    end
  end

  // free count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count_q <= 6'd32;
    end else if (grant && !push_done) begin
      free_count_q <= free_count_q - 6'd1;
    end else if (push_done && !grant) begin
      free_count_q <= free_count_q + 6'd1;
    end
  end

  // list head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
    end else if (push_done) begin
      head_q <= push_slot;
    end else if (pop_return) begin
      head_q <= return_slot;
    end
  end

  // one list operation in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      pop_wait_q <= 1'b0;
    end else begin
      if ((grant && !from_counter && pop_needs_read) || push_issue) begin
        busy_q <= 1'b1;
      end else if (push_done || pop_return) begin
        busy_q <= 1'b0;
      end
      if (grant && !from_counter && pop_needs_read) begin
        pop_wait_q <= 1'b1;
      end else if (pop_issue) begin
        pop_wait_q <= 1'b0;
      end
    end
  end

endmodule
