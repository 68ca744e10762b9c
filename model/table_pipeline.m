-- buffer manager table pipeline, one rule firing per clock cycle

const
  NUM_BANKS: 2;
  SEGS_PER_BANK: 2;
  NUM_SEGS: 4;
  NUM_HALVES: 1;
  NUM_FREE_CLIENTS: 1;
  MIN_BANKS: 1;
  MAX_REQUESTS: 2;

  -- faults, each false in the design
  NO_LIST_GUARD: false;
  PUSH_BEFORE_WRITE_COUNTS: false;
  NO_GRANT_BYPASS: false;
  LIST_FROM_RESET: false;
  PUSH_COUNTED_WHILE_LEAVING: false;

type
  side_t: 0..1;
  bank_t: 0..NUM_BANKS-1;
  slot_t: 0..SEGS_PER_BANK-1;
  seg_t: 0..NUM_SEGS-1;
  half_t: 0..NUM_HALVES-1;
  client_t: 0..NUM_FREE_CLIENTS-1;
  level_t: 0..SEGS_PER_BANK;
  credit_t: 0..NUM_SEGS;
  bank_set_t: array [bank_t] of boolean;

  status_t: enum { NEVER_USED, LISTED, ALLOCATED, FREEING };
  op_t: enum { OP_NONE, OP_POP_READ, OP_PUSH, OP_CLIENT_WRITE };
  move_t: enum { MOVE_IDLE, MOVE_PENDING, MOVE_DONE, MOVE_REFUSED };

  bank_state_t: record
    never_used: level_t;
    free_count: level_t;
    head: slot_t;
    busy: boolean;
    pop_wait: boolean;
    side: side_t;
    leaving: boolean;
  end;

  macro_t: record
    op: op_t;
    bank: bank_t;
    slot: slot_t;
    data: slot_t;
  end;

  return_t: record
    valid: boolean;
    bank: bank_t;
    data: slot_t;
  end;

  hold_t: record
    valid: boolean;
    seg: seg_t;
  end;

  select_t: record
    valid: boolean;
    client: client_t;
  end;

  grant_t: record
    valid: boolean;
    bank: bank_t;
    side: side_t;
  end;

var
  bank: array [bank_t] of bank_state_t;
  table: array [seg_t] of slot_t;
  status: array [seg_t] of status_t;
  candidates: array [side_t] of bank_set_t;
  last_grant: grant_t;
  macro: array [half_t] of macro_t;
  read_return: array [half_t] of return_t;
  free_hold: array [client_t] of hold_t;
  write_hold: hold_t;
  write_pending: array [seg_t] of boolean;
  push_select: array [half_t] of select_t;
  side_free: array [side_t] of credit_t;
  request_valid: boolean;
  request_bank: bank_t;
  request_side: side_t;
  accept: boolean;
  move_pending: boolean;
  move_bank: bank_t;
  move_status: move_t;
  requests_left: 0..MAX_REQUESTS;

function seg_of(b: bank_t; s: slot_t): seg_t;
begin
  return b * SEGS_PER_BANK + s;
end;

function bank_of(s: seg_t): bank_t;
begin
  return s / SEGS_PER_BANK;
end;

function slot_of(s: seg_t): slot_t;
begin
  return s % SEGS_PER_BANK;
end;

function half_of(b: bank_t): half_t;
begin
  return 0;
end;

function list_count(b: bank_t): level_t;
begin
  return bank[b].free_count - (SEGS_PER_BANK - bank[b].never_used);
end;

function listed_in(b: bank_t): level_t;
var n: level_t;
begin
  n := 0;
  for t: slot_t do
    if status[seg_of(b, t)] = LISTED then n := n + 1; end;
  end;
  return n;
end;

function move_masked(b: bank_t): boolean;
begin
  return (request_valid & request_bank = b) | (accept & move_bank = b);
end;

function allocatable(b: bank_t): boolean;
begin
  return bank[b].never_used < SEGS_PER_BANK
         | (bank[b].free_count > 0 & (NO_LIST_GUARD | !bank[b].busy));
end;

function push_selected(b: bank_t): boolean;
begin
  for h: half_t do
    if push_select[h].valid then
      if bank_of(free_hold[push_select[h].client].seg) = b then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the decision sees last cycle's candidates less the bypasses
function may_grant(sd: side_t; b: bank_t): boolean;
begin
  return candidates[sd][b]
         & (NO_GRANT_BYPASS | !last_grant.valid | last_grant.bank != b)
         & !move_masked(b)
         & (NO_LIST_GUARD | !(bank[b].busy & bank[b].never_used = SEGS_PER_BANK))
         & !push_selected(b);
end;

function active_banks(sd: side_t): level_t;
var n: 0..NUM_BANKS;
begin
  n := 0;
  for b: bank_t do
    if bank[b].side = sd & !bank[b].leaving then n := n + 1; end;
  end;
  return n;
end;

function counted_free(sd: side_t): credit_t;
var n: credit_t;
begin
  n := 0;
  for b: bank_t do
    if bank[b].side = sd & !bank[b].leaving then n := n + bank[b].free_count; end;
  end;
  return n;
end;

function pending_grant(sd: side_t): 0..1;
begin
  if last_grant.valid & last_grant.side = sd then return 1; else return 0; end;
end;

function list_intact(b: bank_t): boolean;
var s: slot_t;
var seen: array [slot_t] of boolean;
var listed: level_t;
begin
  if bank[b].busy then
    return true;
  end;
  for t: slot_t do seen[t] := false; end;
  listed := 0;
  for t: slot_t do
    if status[seg_of(b, t)] = LISTED then listed := listed + 1; end;
  end;
  if listed != list_count(b) then
    return false;
  end;
  s := bank[b].head;
  for i: 1..SEGS_PER_BANK do
    if i <= listed then
      if seen[s] | status[seg_of(b, s)] != LISTED then
        return false;
      end;
      seen[s] := true;
      if i < listed then
        if isundefined(table[seg_of(b, s)]) then
          return false;
        end;
        s := table[seg_of(b, s)];
      end;
    end;
  end;
  return true;
end;

startstate
begin
  for b: bank_t do
    bank[b].never_used := 0;
    bank[b].free_count := SEGS_PER_BANK;
    bank[b].head := 0;
    bank[b].busy := false;
    bank[b].pop_wait := false;
    bank[b].side := 0;
    bank[b].leaving := false;
    if LIST_FROM_RESET then bank[b].never_used := SEGS_PER_BANK; end;
  end;
  for s: seg_t do
    undefine table[s];
    status[s] := NEVER_USED;
    if LIST_FROM_RESET then status[s] := LISTED; end;
  end;
  for sd: side_t do
    for b: bank_t do candidates[sd][b] := false; end;
  end;
  undefine last_grant;
  last_grant.valid := false;
  for h: half_t do
    undefine macro[h];
    macro[h].op := OP_NONE;
    undefine read_return[h];
    read_return[h].valid := false;
    undefine push_select[h];
    push_select[h].valid := false;
  end;
  for c: client_t do
    undefine free_hold[c];
    free_hold[c].valid := false;
  end;
  undefine write_hold;
  write_hold.valid := false;
  for s: seg_t do write_pending[s] := false; end;
  side_free[0] := NUM_SEGS;
  side_free[1] := 0;
  request_valid := false;
  undefine request_bank;
  undefine request_side;
  accept := false;
  move_pending := false;
  undefine move_bank;
  move_status := MOVE_IDLE;
  requests_left := MAX_REQUESTS;
end;

-- inputs of one cycle: an allocation request (none, or the bank that the
-- rotation picks for the requesting side), a client action (none, a free, or a table write
-- to a segment it owns), which free client the push selection prefers, and
-- a move request; client table reads rank below every list operation on
-- the macro and change nothing here
ruleset alloc: 0..NUM_BANKS; action: 0..2*NUM_SEGS;
        push_first: client_t; move_in: 0..NUM_BANKS*2 do
rule "clock"
  (alloc = 0 | may_grant(bank[alloc - 1].side, alloc - 1))
  & (action = 0
     | (action <= NUM_SEGS & (exists k: client_t do !free_hold[k].valid end)
        & status[action - 1] = ALLOCATED & !write_pending[action - 1])
     | (action > NUM_SEGS & !write_hold.valid
        & status[action - NUM_SEGS - 1] = ALLOCATED & !write_pending[action - NUM_SEGS - 1]))
  & (move_in = 0 | requests_left > 0)
==>
var next_bank: array [bank_t] of bank_state_t;
var next_table: array [seg_t] of slot_t;
var next_macro: array [half_t] of macro_t;
var next_return: array [half_t] of return_t;
var next_hold: array [client_t] of hold_t;
var next_write_hold: hold_t;
var next_select: array [half_t] of select_t;
var next_candidates: array [side_t] of bank_set_t;
var next_grant: grant_t;
var next_free: array [side_t] of 0..3*NUM_SEGS;
var was_pending: boolean;
var b: bank_t;
var g: seg_t;
var s: seg_t;
var c: client_t;
var chosen: boolean;
var half_busy: boolean;
var complete: boolean;
begin
  next_bank := bank;
  next_table := table;
  next_hold := free_hold;
  next_write_hold := write_hold;
  for sd: side_t do next_free[sd] := side_free[sd]; end;

  -- allocation decision
  undefine next_grant;
  next_grant.valid := false;
  if alloc != 0 then
    b := alloc - 1;
    if bank[b].never_used < SEGS_PER_BANK then
      g := seg_of(b, bank[b].never_used);
      assert status[g] = NEVER_USED "segment handed out twice";
      next_bank[b].never_used := bank[b].never_used + 1;
    else
      g := seg_of(b, bank[b].head);
      assert status[g] = LISTED "segment handed out twice";
      assert NO_LIST_GUARD | !bank[b].busy "list operation while one is in flight";
      if list_count(b) > 1 then
        next_bank[b].busy := true;
        next_bank[b].pop_wait := true;
      end;
    end;
    assert !bank[b].leaving "allocation from a leaving bank";
    next_bank[b].free_count := bank[b].free_count - 1;
    status[g] := ALLOCATED;
    next_grant.valid := true;
    next_grant.bank := b;
    next_grant.side := bank[b].side;
  end;

  -- table macro, one access per half: the pop read first, then the push,
  -- then a client
  for h: half_t do
    undefine next_macro[h];
    next_macro[h].op := OP_NONE;
    half_busy := false;
    for k: bank_t do
      if half_of(k) = h & bank[k].pop_wait & !half_busy then
        half_busy := true;
        next_macro[h].op := OP_POP_READ;
        next_macro[h].bank := k;
        next_macro[h].slot := bank[k].head;
        next_bank[k].pop_wait := false;
      end;
    end;
    if !half_busy & push_select[h].valid then
      s := free_hold[push_select[h].client].seg;
      b := bank_of(s);
      if !bank[b].busy then
        half_busy := true;
        next_macro[h].op := OP_PUSH;
        next_macro[h].bank := b;
        next_macro[h].slot := slot_of(s);
        next_macro[h].data := bank[b].head;
        next_bank[b].busy := true;
        next_hold[push_select[h].client].valid := false;
        undefine next_hold[push_select[h].client].seg;
        if PUSH_BEFORE_WRITE_COUNTS then
          next_bank[b].free_count := next_bank[b].free_count + 1;
          next_bank[b].head := slot_of(s);
          next_bank[b].busy := false;
          status[s] := LISTED;
          if !bank[b].leaving & !(accept & move_bank = b) then
            next_free[bank[b].side] := next_free[bank[b].side] + 1;
          end;
        end;
      end;
    end;
    if !half_busy & write_hold.valid then
      if half_of(bank_of(write_hold.seg)) = h then
        next_macro[h].op := OP_CLIENT_WRITE;
        next_macro[h].bank := bank_of(write_hold.seg);
        next_macro[h].slot := slot_of(write_hold.seg);
        next_write_hold.valid := false;
        undefine next_write_hold.seg;
      end;
    end;
  end;

  -- the macro access of this cycle happens at the clock edge
  for h: half_t do
    undefine next_return[h];
    next_return[h].valid := false;
    switch macro[h].op
    case OP_POP_READ:
      s := seg_of(macro[h].bank, macro[h].slot);
      assert !isundefined(table[s]) "table entry read before it was written";
      next_return[h].valid := true;
      next_return[h].bank := macro[h].bank;
      next_return[h].data := table[s];
      -- the entry of an allocated segment is dead until its owner writes it
      undefine next_table[s];
    case OP_PUSH:
      b := macro[h].bank;
      s := seg_of(b, macro[h].slot);
      -- a push onto an empty list writes a stale head that is never read,
      -- so the model leaves it undefined and any read of it is an error
      if list_count(b) = 0 then
        undefine next_table[s];
      else
        next_table[s] := macro[h].data;
      end;
      if !PUSH_BEFORE_WRITE_COUNTS then
        assert status[s] = FREEING "push of a segment that is not being freed";
        status[s] := LISTED;
        next_bank[b].free_count := next_bank[b].free_count + 1;
        next_bank[b].head := macro[h].slot;
        next_bank[b].busy := false;
        if !bank[b].leaving & (PUSH_COUNTED_WHILE_LEAVING | !(accept & move_bank = b)) then
          next_free[bank[b].side] := next_free[bank[b].side] + 1;
        end;
      end;
    case OP_CLIENT_WRITE:
      s := seg_of(macro[h].bank, macro[h].slot);
      undefine next_table[s];
      write_pending[s] := false;
    else
    end;
    if read_return[h].valid then
      next_bank[read_return[h].bank].head := read_return[h].data;
      next_bank[read_return[h].bank].busy := false;
    end;
  end;

  -- push selection for the next cycle
  for h: half_t do
    undefine next_select[h];
    next_select[h].valid := false;
    for i: client_t do
      c := (push_first + i) % NUM_FREE_CLIENTS;
      if !next_select[h].valid & free_hold[c].valid then
        b := bank_of(free_hold[c].seg);
        if half_of(b) = h & !bank[b].busy & !push_selected(b) then
          next_select[h].valid := true;
          next_select[h].client := c;
        end;
      end;
    end;
  end;

  -- client actions: a free goes into the first empty holding register
  if action > 0 & action <= NUM_SEGS then
    s := action - 1;
    chosen := false;
    for k: client_t do
      if !chosen & !next_hold[k].valid & !free_hold[k].valid then
        chosen := true;
        next_hold[k].valid := true;
        next_hold[k].seg := s;
      end;
    end;
    if chosen then
      status[s] := FREEING;
    end;
  elsif action > NUM_SEGS then
    s := action - NUM_SEGS - 1;
    next_write_hold.valid := true;
    next_write_hold.seg := s;
    write_pending[s] := true;
  end;

  -- candidates for the next decision
  for sd: side_t do
    for k: bank_t do
      next_candidates[sd][k] := bank[k].side = sd & !bank[k].leaving & !move_masked(k)
                                & allocatable(k);
    end;
  end;

  -- credits
  for sd: side_t do
    next_free[sd] := next_free[sd] - pending_grant(sd);
  end;
  if accept then
    next_free[bank[move_bank].side] := next_free[bank[move_bank].side] - bank[move_bank].free_count;
    next_bank[move_bank].leaving := true;
  end;
  was_pending := move_pending;
  complete := move_pending & bank[move_bank].leaving
              & bank[move_bank].free_count = SEGS_PER_BANK & !bank[move_bank].busy;
  if complete then
    next_bank[move_bank].side := 1 - bank[move_bank].side;
    next_bank[move_bank].leaving := false;
    next_free[1 - bank[move_bank].side] := next_free[1 - bank[move_bank].side] + SEGS_PER_BANK;
    move_pending := false;
    undefine move_bank;
    move_status := MOVE_DONE;
  end;

  -- move request checks, against the pending flag at the start of the cycle; a completion in
  -- the cycle of a refusal keeps the status done
  accept := false;
  if request_valid then
    if bank[request_bank].side = request_side | was_pending
       | active_banks(bank[request_bank].side) <= MIN_BANKS then
      if !complete then
        move_status := MOVE_REFUSED;
      end;
    else
      accept := true;
      move_pending := true;
      move_bank := request_bank;
      move_status := MOVE_PENDING;
    end;
  end;
  if move_in != 0 then
    requests_left := requests_left - 1;
    request_valid := true;
    request_bank := (move_in - 1) / 2;
    request_side := (move_in - 1) % 2;
  else
    request_valid := false;
    undefine request_bank;
    undefine request_side;
  end;

  bank := next_bank;
  table := next_table;
  macro := next_macro;
  read_return := next_return;
  free_hold := next_hold;
  write_hold := next_write_hold;
  push_select := next_select;
  candidates := next_candidates;
  last_grant := next_grant;
  for sd: side_t do
    assert next_free[sd] <= NUM_SEGS "credits beyond the segment count";
    side_free[sd] := next_free[sd];
  end;
end;
end;

invariant "credits equal the free segments of owned banks"
  forall sd: side_t do side_free[sd] - pending_grant(sd) = counted_free(sd) end;

invariant "free count matches the never-used counter and the list"
  forall b: bank_t do
    bank[b].free_count >= SEGS_PER_BANK - bank[b].never_used
    & listed_in(b) = list_count(b)
  end;

invariant "every free list is intact when no operation is in flight"
  LIST_FROM_RESET | NO_LIST_GUARD | forall b: bank_t do list_intact(b) end;

invariant "at most one list operation in flight per bank"
  forall b: bank_t do
    (bank[b].pop_wait ? 1 : 0)
    + (exists h: half_t do (macro[h].op = OP_POP_READ | macro[h].op = OP_PUSH)
                           & macro[h].bank = b end ? 1 : 0)
    + (exists h: half_t do read_return[h].valid & read_return[h].bank = b end ? 1 : 0)
    <= 1
  end;

liveness "every free is counted and every move completes"
  !move_pending
  & forall c: client_t do !free_hold[c].valid end
  & forall s: seg_t do status[s] != FREEING end;
