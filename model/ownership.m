-- segment ownership between the allocator, a stream-in writer, b2h, the
-- readers (h2b and stream-out) and bank moves

const
  NUM_BANKS: 5;
  SEGS_PER_BANK: 2;
  NUM_SEGS: 10;
  UAS_BANKS: 3;
  MAX_PACKET: 2;
  RESERVE: 2;
  MIN_BANKS: 2;
  MAX_BURST: 2;
  MAX_REQUESTS: 1;
  B2H_SIDES: 1;

  -- faults, each false in the design
  EARLY_RECORD: false;
  NO_SPARE_RETURN: false;
  NO_SPARE_CREDIT: false;
  BURST_SPANS_PACKETS: false;
  WHOLE_COMMAND_HANDOVER: false;
  RESERVE_WITHOUT_PACKET_LIMIT: false;

  -- an interconnect that stops taking AW for good, false for the checks
  AW_HELD: false;

type
  side_t: 0..1;
  b2h_side_t: 0..B2H_SIDES-1;
  bank_t: 0..NUM_BANKS-1;
  seg_t: 0..NUM_SEGS-1;
  count_t: 0..NUM_SEGS;
  index_t: 0..MAX_PACKET-1;
  length_t: 1..MAX_PACKET;
  alloc_count_t: 0..MAX_PACKET;
  burst_t: 0..MAX_BURST;

  owner_t: enum { FREE, WRITER, B2H, H2B };
  write_t: enum { PENDING, DONE };

  segment_t: record
    owner: owner_t;
    line: write_t;
    next: seg_t;
    last: boolean;
    index: index_t;
  end;

  writer_t: record
    spare: seg_t;
    busy: boolean;
    closed: boolean;
    head: seg_t;
    current: seg_t;
    count: length_t;
  end;

  b2h_packet_t: record
    head: seg_t;
    tail: seg_t;
    count: alloc_count_t;
    size: length_t;
  end;

  b2h_t: record
    side: side_t;
    open: 0..2;
    packet: array [0..1] of b2h_packet_t;
    unissued: burst_t;
  end;

var
  segment: array [seg_t] of segment_t;
  bank_side: array [bank_t] of side_t;
  bank_leaving: array [bank_t] of boolean;
  move_pending: boolean;
  move_bank: bank_t;
  requests_left: 0..MAX_REQUESTS;
  writer: writer_t;
  b2h: b2h_t;
  quiesce: boolean;
  aw_held: boolean;

function bank_of(s: seg_t): bank_t;
begin
  return s / SEGS_PER_BANK;
end;

function allocatable(s: seg_t; sd: side_t): boolean;
begin
  return segment[s].owner = FREE & bank_side[bank_of(s)] = sd & !bank_leaving[bank_of(s)];
end;

-- the lowest free segment stands for any, since segments of a bank are alike
function first_free(sd: side_t): seg_t;
begin
  for s: seg_t do
    if allocatable(s, sd) then
      return s;
    end;
  end;
  error "no free segment on the side";
end;

function side_free(sd: side_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: seg_t do
    if allocatable(s, sd) then
      n := n + 1;
    end;
  end;
  return n;
end;

function active_banks(sd: side_t): count_t;
var n: count_t;
begin
  n := 0;
  for b: bank_t do
    if bank_side[b] = sd & !bank_leaving[b] then
      n := n + 1;
    end;
  end;
  return n;
end;

function spare_held(sd: side_t): boolean;
begin
  return sd = 0 & !isundefined(writer.spare);
end;

function packet_held(sd: side_t): count_t;
begin
  if sd = 0 & writer.busy & !writer.closed then
    return writer.count;
  end;
  return 0;
end;

function owned_by(o: owner_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: seg_t do
    if segment[s].owner = o then
      n := n + 1;
    end;
  end;
  return n;
end;

function chain_written(head: seg_t): boolean;
var s: seg_t;
begin
  s := head;
  while true do
    if isundefined(segment[s].line) | isundefined(segment[s].last) then
      return false;
    end;
    if segment[s].line != DONE then
      return false;
    end;
    if segment[s].last then
      return true;
    end;
    s := segment[s].next;
  end;
end;

procedure free_segment(s: seg_t; sender: owner_t);
begin
  assert segment[s].owner = sender "free of a segment the sender does not own";
  assert isundefined(segment[s].line) | segment[s].line != PENDING "free with a line write outstanding";
  segment[s].owner := FREE;
  undefine segment[s].line;
  undefine segment[s].next;
  undefine segment[s].last;
  undefine segment[s].index;
end;

-- a b2h chain handed over to stream-out is read at once, the earliest the
-- port can see it, and each segment is freed after it is read
procedure read_chain(head: seg_t; sender: owner_t);
var s: seg_t;
var here: seg_t;
var expect: index_t;
var done: boolean;
begin
  s := head;
  expect := 0;
  done := false;
  while !done do
    assert segment[s].owner = sender "chain handed over by a unit that does not own it";
    assert !isundefined(segment[s].last) "table entry read before it was written";
    assert !isundefined(segment[s].line) "line read before it was written";
    assert segment[s].line = DONE "line read before it was written";
    assert segment[s].index = expect "chain out of order";
    here := s;
    done := segment[s].last;
    if !done then
      expect := expect + 1;
      s := segment[s].next;
    end;
    free_segment(here, sender);
  end;
end;

-- the table entries are final once the record is pushed, so the chain is
-- checked here and h2b keeps only the line state of each segment
procedure hand_to_h2b(head: seg_t);
var s: seg_t;
var here: seg_t;
var expect: index_t;
var done: boolean;
begin
  s := head;
  expect := 0;
  done := false;
  while !done do
    assert segment[s].owner = WRITER "chain handed over by a unit that does not own it";
    assert !isundefined(segment[s].last) "table entry read before it was written";
    assert segment[s].index = expect "chain out of order";
    here := s;
    done := segment[s].last;
    if !done then
      expect := expect + 1;
      s := segment[s].next;
    end;
    segment[here].owner := H2B;
    undefine segment[here].next;
    undefine segment[here].last;
    undefine segment[here].index;
  end;
end;

procedure allocate(s: seg_t; o: owner_t);
begin
  assert segment[s].owner = FREE "allocation of a segment that is not free";
  assert !bank_leaving[bank_of(s)] "allocation from a leaving bank";
  segment[s].owner := o;
end;

startstate
begin
  for s: seg_t do
    segment[s].owner := FREE;
    undefine segment[s].line;
    undefine segment[s].next;
    undefine segment[s].last;
    undefine segment[s].index;
  end;
  for b: bank_t do
    if b < UAS_BANKS then bank_side[b] := 0; else bank_side[b] := 1; end;
    bank_leaving[b] := false;
  end;
  move_pending := false;
  undefine move_bank;
  requests_left := MAX_REQUESTS;
  undefine writer;
  writer.busy := false;
  writer.closed := false;
  undefine b2h;
  b2h.side := 0;
  b2h.open := 0;
  b2h.unissued := 0;
  quiesce := false;
  aw_held := false;
end;

-- environment

rule "interconnect holds AW"
  AW_HELD & !aw_held
==>
begin
  aw_held := true;
end;

rule "traffic stops"
  !quiesce
==>
begin
  quiesce := true;
end;

ruleset s: seg_t do
  rule "line write granted"
    !isundefined(segment[s].line) & segment[s].line = PENDING
  ==>
  begin
    segment[s].line := DONE;
  end;
end;

-- allocation

rule "allocate spare to writer"
  isundefined(writer.spare) & side_free(0) > 0
==>
var s: seg_t;
begin
  s := first_free(0);
  allocate(s, WRITER);
  writer.spare := s;
end;

ruleset ends_burst: boolean do
  rule "allocate to b2h"
    b2h.open > 0
    & b2h.packet[b2h.open - 1].count < b2h.packet[b2h.open - 1].size
    & side_free(b2h.side) > 0
    & side_free(b2h.side) + ((!NO_SPARE_CREDIT & spare_held(b2h.side)) ? 1 : 0)
      + packet_held(b2h.side) + (RESERVE_WITHOUT_PACKET_LIMIT ? 1 : 0) > RESERVE
  ==>
  var p: 0..1;
  var s: seg_t;
  begin
    p := b2h.open - 1;
    s := first_free(b2h.side);
    allocate(s, B2H);
    assert side_free(b2h.side) + (spare_held(b2h.side) ? 1 : 0) + packet_held(b2h.side) >= MAX_PACKET
      | packet_held(b2h.side) = 0 "b2h takes a segment that the packet in progress needs";
    if b2h.packet[p].count = 0 then
      b2h.packet[p].head := s;
    else
      segment[b2h.packet[p].tail].next := s;
      segment[b2h.packet[p].tail].last := false;
    end;
    segment[s].index := b2h.packet[p].count;
    b2h.packet[p].tail := s;
    b2h.packet[p].count := b2h.packet[p].count + 1;
    b2h.unissued := b2h.unissued + 1;
    if b2h.packet[p].count = b2h.packet[p].size then
      segment[s].last := true;
    end;
    -- a burst ends at an address boundary, at its size limit or at the end of the
    -- packet. Its data are written at once, and the hand-over, which can wait any
    -- time, stands for the read latency
    if ends_burst | b2h.unissued = MAX_BURST
       | (!BURST_SPANS_PACKETS & b2h.packet[p].count = b2h.packet[p].size) then
      for written: seg_t do
        if segment[written].owner = B2H & isundefined(segment[written].line) then
          segment[written].line := DONE;
        end;
      end;
      b2h.unissued := 0;
    end;
  end;
end;

-- stream-in writer

rule "writer starts a packet in its spare"
  !quiesce & !writer.busy & !isundefined(writer.spare)
==>
var s: seg_t;
begin
  s := writer.spare;
  undefine writer.spare;
  writer.busy := true;
  writer.closed := false;
  writer.head := s;
  writer.current := s;
  writer.count := 1;
  segment[s].index := 0;
  segment[s].line := PENDING;
end;

-- the port has one line write outstanding, so the last line of a segment is
-- granted before the first line of the next is presented
rule "writer moves to its spare"
  writer.busy & !writer.closed & writer.count < MAX_PACKET & !isundefined(writer.spare)
  & segment[writer.current].line = DONE
==>
var s: seg_t;
var c: seg_t;
begin
  s := writer.spare;
  c := writer.current;
  undefine writer.spare;
  segment[c].next := s;
  segment[c].last := false;
  segment[s].index := writer.count;
  segment[s].line := PENDING;
  writer.current := s;
  writer.count := writer.count + 1;
end;

rule "writer sees tlast"
  writer.busy & !writer.closed
==>
begin
  segment[writer.current].last := true;
  writer.closed := true;
end;

rule "writer pushes the packet record to h2b"
  writer.busy & writer.closed & (EARLY_RECORD | chain_written(writer.head))
==>
begin
  hand_to_h2b(writer.head);
  writer.busy := false;
  writer.closed := false;
  undefine writer.head;
  undefine writer.current;
  undefine writer.count;
end;

rule "writer returns a spare in a leaving bank"
  !NO_SPARE_RETURN & !isundefined(writer.spare) & bank_leaving[bank_of(writer.spare)]
==>
begin
  free_segment(writer.spare, WRITER);
  undefine writer.spare;
end;

-- h2b

-- a segment is freed when the read of its last line returns, which is after
-- the AW handshake of its burst. AW latency and read order are left open, so
-- any segment that h2b holds may go next
ruleset s: seg_t do
  rule "h2b reads the lines of a segment"
    segment[s].owner = H2B & !aw_held
  ==>
  begin
    assert !isundefined(segment[s].line) "line read before it was written";
    assert segment[s].line = DONE "line read before it was written";
    free_segment(s, H2B);
  end;
end;

-- b2h

ruleset sd: b2h_side_t; size: length_t do
  rule "b2h opens a packet"
    (!quiesce | (WHOLE_COMMAND_HANDOVER & b2h.open = 1)) & b2h.open < 2 & b2h.unissued = 0
    & (b2h.open = 0 | b2h.side = sd)
    & (b2h.open = 0 | b2h.packet[b2h.open - 1].count = b2h.packet[b2h.open - 1].size)
  ==>
  begin
    b2h.side := sd;
    b2h.packet[b2h.open].count := 0;
    b2h.packet[b2h.open].size := size;
    b2h.open := b2h.open + 1;
  end;
end;

ruleset size: length_t do
  rule "b2h opens a packet inside a burst"
    BURST_SPANS_PACKETS & !quiesce & b2h.open = 1 & b2h.unissued > 0
    & b2h.packet[0].count = b2h.packet[0].size
  ==>
  begin
    b2h.packet[1].count := 0;
    b2h.packet[1].size := size;
    b2h.open := 2;
  end;
end;

rule "b2h hands a packet over to stream-out"
  b2h.open > 0 & b2h.packet[0].count = b2h.packet[0].size
  & chain_written(b2h.packet[0].head)
  & (!WHOLE_COMMAND_HANDOVER | (b2h.open = 2 & b2h.packet[1].count = b2h.packet[1].size
                                & chain_written(b2h.packet[1].head)))
==>
begin
  read_chain(b2h.packet[0].head, B2H);
  if WHOLE_COMMAND_HANDOVER then
    read_chain(b2h.packet[1].head, B2H);
    undefine b2h.packet;
    b2h.open := 0;
  elsif b2h.open = 2 then
    b2h.packet[0] := b2h.packet[1];
    undefine b2h.packet[1];
    b2h.open := 1;
  else
    undefine b2h.packet[0];
    b2h.open := 0;
  end;
end;

-- bank moves

-- a refused request changes nothing that a property reads, so only accepted
-- requests are taken
ruleset b: bank_t; target: side_t do
  rule "firmware requests a move"
    requests_left > 0 & bank_side[b] != target & !move_pending & active_banks(bank_side[b]) > MIN_BANKS
  ==>
  begin
    requests_left := requests_left - 1;
    bank_leaving[b] := true;
    move_pending := true;
    move_bank := b;
  end;
end;

rule "move completes"
  move_pending
  & forall s: seg_t do bank_of(s) != move_bank | segment[s].owner = FREE end
==>
begin
  bank_side[move_bank] := 1 - bank_side[move_bank];
  bank_leaving[move_bank] := false;
  move_pending := false;
  undefine move_bank;
end;

-- properties

invariant "ownership accounts for every segment"
  owned_by(WRITER) = (isundefined(writer.spare) ? 0 : 1) + (writer.busy ? writer.count : 0)
  & owned_by(B2H) = (b2h.open > 0 ? b2h.packet[0].count : 0) + (b2h.open > 1 ? b2h.packet[1].count : 0);

invariant "no write outstanding to a free segment"
  forall s: seg_t do
    segment[s].owner != FREE | isundefined(segment[s].line)
  end;

invariant "a side keeps two banks"
  forall sd: side_t do active_banks(sd) >= MIN_BANKS end;

liveness "after traffic stops every packet drains and every move completes"
  !quiesce | aw_held | (!move_pending & !writer.busy & b2h.open = 0 & owned_by(H2B) = 0);

liveness "b2h finishes its packets while AW is held"
  !quiesce | !aw_held | b2h.open = 0;
