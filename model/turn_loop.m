-- SIZES

const
  DEPTH_MIN  : 3;
  DEPTH_MAX  : 4;
  QUEUE      : 2;       -- turn queue entries
  SOURCES    : 3;       -- injection, then two slices
  MAX_LENGTH : 3;
  INJECTION  : 0;

type
  Depth   : DEPTH_MIN..DEPTH_MAX;
  Slot    : 0..DEPTH_MAX-1;
  Fill    : 0..DEPTH_MAX;
  Source  : 0..SOURCES-1;
  Slice   : 1..SOURCES-1;
  Seq     : 0..MAX_LENGTH-1;
  Tag     : 0..1;
  Waits   : 0..SOURCES;
  Run     : 0..3;
  Pops    : 0..4;
  Supply  : enum { IDLE, RANDOM, SATURATED };

  -- The enable is written under traffic only at depth 4 with stalls, and
  -- with the second slice idle to keep the run short. One slice against
  -- the injection source is turn buffer Y.
  Enable  : enum { RESERVE_OFF, RESERVE_ON, RESERVE_WRITTEN };

  -- Random upstreams cover idle and saturated ones for safety, so the
  -- saturated runs only serve the throughput checks.
  Traffic : enum { RANDOM_WITH_STALLS, RANDOM_NO_STALLS, INJECTION_ONLY, ALL_SATURATED };

  Flit : record
    source : Source;
    tag    : Tag;
    seq    : Seq;
    last   : boolean;
  end;

  Generator : record
    tag : Tag;
    seq : Seq;
  end;

var
  -- CONFIGURATION, FIXED FOR A RUN
  depth       : Depth;
  reserve     : boolean;   -- INJ_RESERVE bit 0 as the turn buffer sees it
  writes      : boolean;   -- the bit may change between any two cycles
  never_stall : boolean;
  supply      : array [Source] of Supply;

  -- TURN BUFFER
  buffer     : array [Slot] of Flit;
  occupancy  : Fill;
  free_count : Fill;
  pop_late   : boolean;   -- consumer pop, registered on its way back
  locked     : boolean;
  owner      : Source;
  pointer    : Source;    -- round-robin priority

  -- SOURCES
  injection_valid : boolean;  -- host buffer output register
  injection_flit  : Flit;
  queue           : array [Slice] of array [0..QUEUE-1] of Flit;
  queue_count     : array [Slice] of 0..QUEUE;
  queue_free      : array [Slice] of 0..QUEUE;  -- the slice allocator's count
  generator       : array [Source] of Generator;

  -- CHECKERS
  expect_active : boolean;
  expect        : Flit;
  waited        : array [Source] of Waits;  -- heads granted to others while waiting
  hold_pops     : Pops;   -- cycles with a pop while the injected head waits in front
  granted_last  : boolean;
  injection_run : Run;      -- cycles in a row with an injected flit written

-- FUNCTIONS

function make_flit(s : Source; last : boolean) : Flit;
var f : Flit;
begin
  f.source := s;
  f.tag := generator[s].tag;
  f.seq := generator[s].seq;
  f.last := last;
  return f;
end;

procedure advance(s : Source; last : boolean);
begin
  if last then
    generator[s].tag := 1 - generator[s].tag;
    generator[s].seq := 0;
  else
    generator[s].seq := generator[s].seq + 1;
  end;
end;

-- Tags only tell a packet from the next one of its source, so they are
-- flipped whenever the consumer finishes a packet of that source. The
-- consumer then always expects tag 0, and no state carries a tag phase.
procedure flip_tags(s : Source);
begin
  for k : Slot do
    if k < occupancy then
      if buffer[k].source = s then
        buffer[k].tag := 1 - buffer[k].tag;
      end;
    end;
  end;
  if s = INJECTION then
    if injection_valid then
      injection_flit.tag := 1 - injection_flit.tag;
    end;
  else
    for k := 0 to QUEUE - 1 do
      if k < queue_count[s] then
        queue[s][k].tag := 1 - queue[s][k].tag;
      end;
    end;
  end;
  generator[s].tag := 1 - generator[s].tag;
end;

function source_valid(s : Source) : boolean;
begin
  if s = INJECTION then
    return injection_valid;
  else
    return queue_count[s] > 0;
  end;
end;

function source_flit(s : Source) : Flit;
begin
  if s = INJECTION then
    return injection_flit;
  else
    return queue[s][0];
  end;
end;

function needed(s : Source) : Fill;
begin
  if s = INJECTION & reserve then
    return 2;
  else
    return 1;
  end;
end;

function eligible(s : Source) : boolean;
begin
  return source_valid(s) & free_count >= needed(s);
end;

-- Whether a source comes before the injection source in the round-robin
-- order that starts at the pointer.
function ahead_of_injection(s : Source) : boolean;
begin
  return s != INJECTION & (s + SOURCES - pointer) % SOURCES < (INJECTION + SOURCES - pointer) % SOURCES;
end;

function all_saturated() : boolean;
begin
  return (exists s : Source do supply[s] = SATURATED end)
    & (forall s : Source do supply[s] != RANDOM end);
end;

-- START

ruleset d : Depth; enable : Enable; traffic : Traffic do
startstate "reset"
begin
  depth := d;
  reserve := enable != RESERVE_OFF;
  writes := enable = RESERVE_WRITTEN & d = 4 & traffic = RANDOM_WITH_STALLS;
  never_stall := traffic != RANDOM_WITH_STALLS;
  switch traffic
    case RANDOM_WITH_STALLS, RANDOM_NO_STALLS:
      for s : Source do
        supply[s] := RANDOM;
      end;
    case INJECTION_ONLY:
      supply[INJECTION] := SATURATED;
      for s : Slice do
        supply[s] := IDLE;
      end;
    case ALL_SATURATED:
      for s : Source do
        supply[s] := SATURATED;
      end;
  end;
  if writes then
    supply[SOURCES - 1] := IDLE;
  end;

  undefine buffer;
  occupancy := 0;
  free_count := d;
  pop_late := false;
  locked := false;
  undefine owner;
  pointer := 0;

  injection_valid := false;
  undefine injection_flit;
  undefine queue;
  for s : Slice do
    queue_count[s] := 0;
    queue_free[s] := QUEUE;
  end;
  for s : Source do
    generator[s].tag := 0;
    generator[s].seq := 0;
    waited[s] := 0;
  end;

  expect_active := false;
  undefine expect;
  granted_last := false;
  injection_run := 0;
  hold_pops := 0;
end;
end;

-- ONE CLOCK CYCLE

-- Whether a source can take a flit from its upstream in this cycle. Input
-- choices that cannot matter are fixed, so that one cycle does not fire many
-- rules with the same outcome.
function can_load(s : Source) : boolean;
begin
  if s = INJECTION then
    return !injection_valid | (eligible(INJECTION) & (!locked | owner = INJECTION));
  else
    return queue_free[s] > 0;
  end;
end;

function inputs_allowed(s : Source; offer : boolean; ends : boolean) : boolean;
begin
  if supply[s] != RANDOM & offer != (supply[s] = SATURATED) then
    return false;
  end;
  if !can_load(s) then
    return (offer = (supply[s] = SATURATED)) & !ends;
  end;
  if !offer then
    return !ends;
  end;
  return generator[s].seq = MAX_LENGTH - 1 -> ends;
end;

-- Inputs of the cycle: which upstreams offer a flit, whether that flit ends
-- its packet, and whether the consumer stalls.
ruleset offer0 : boolean; offer1 : boolean; offer2 : boolean;
        end0 : boolean; end1 : boolean; end2 : boolean;
        stall : boolean do
rule "clock"
  !(never_stall & stall)
  & (stall -> occupancy > 0)
  & inputs_allowed(0, offer0, end0)
  & inputs_allowed(1, offer1, end1)
  & inputs_allowed(2, offer2, end2)
==>
var grant      : boolean;
var head_grant : boolean;
var winner     : Source;
var candidate  : Source;
var flit       : Flit;
var pop        : boolean;
var popped     : Flit;
var wants      : boolean;
var front      : boolean;
var hold       : boolean;
var offer      : array [Source] of boolean;
var ends       : array [Source] of boolean;
begin
  offer[0] := offer0;
  offer[1] := offer1;
  offer[2] := offer2;
  ends[0] := end0;
  ends[1] := end1;
  ends[2] := end2;

  -- arbitration at packet boundaries, lock inside a packet
  grant := false;
  head_grant := false;
  hold := false;
  if locked then
    if eligible(owner) then
      grant := true;
      winner := owner;
    end;
  else
    for k := 0 to SOURCES - 1 do
      candidate := (pointer + k) % SOURCES;
      if !grant & !hold & eligible(candidate) then
        grant := true;
        head_grant := true;
        winner := candidate;
      end;

      -- The injected head wins the order with one entry free, but the
      -- reserve keeps it back, so no source behind it is granted either.
      if !grant & !hold & candidate = INJECTION & injection_valid & free_count >= 1 then
        hold := true;
      end;
    end;
  end;

  -- the injected head waits in front of the round-robin order
  front := !locked & injection_valid;
  for s : Source do
    if ahead_of_injection(s) & source_valid(s) then
      front := false;
    end;
  end;

  if locked & owner != INJECTION & source_valid(owner) & free_count >= 1 then
    assert grant "network packet held inside the packet";
  end;
  -- Depth 3 has no entry to spare with the reserve on and can release a
  -- hold into an empty buffer, so only depth 4 is held to this.
  if depth >= 4 & (hold | (grant & winner = INJECTION & front & hold_pops > 0)) then
    assert occupancy > 0 "hold left the consumer without a flit";
  end;

  -- loop throughput
  if locked then
    wants := source_valid(owner);
  else
    wants := exists s : Source do source_valid(s) end;
  end;
  if never_stall & wants & !grant & !(depth = 3 & reserve) then
    error "bubble in the credit loop";
  end;
  if never_stall & all_saturated() & granted_last & !grant & !(depth = 3 & reserve) then
    error "saturated turn buffer missed a cycle";
  end;

  -- starvation, counting heads granted to others while a head waits
  for s : Source do
    if !source_valid(s) | (grant & winner = s) then
      waited[s] := 0;
    elsif head_grant & waited[s] < SOURCES then
      waited[s] := waited[s] + 1;
    end;
  end;

  -- grant
  if grant then
    flit := source_flit(winner);
    if winner = INJECTION & reserve then
      assert free_count >= 2 "injected flit took the reserved entry";
    end;
    if head_grant then
      assert flit.seq = 0 "packet granted at a body flit";
      pointer := (winner + 1) % SOURCES;
    end;
    assert occupancy < depth "turn buffer overflow";
    locked := !flit.last;
    if flit.last then
      undefine owner;
    else
      owner := winner;
    end;
  end;

  -- consumer
  pop := occupancy > 0 & !stall;
  if pop then
    popped := buffer[0];
    if expect_active then
      assert popped.source = expect.source & popped.tag = expect.tag
             & popped.seq = expect.seq "packets interleaved or a flit lost";
    else
      assert popped.seq = 0 "packet without its head";
      assert popped.tag = 0 "packet lost or repeated";
    end;
    if popped.last then
      expect_active := false;
      undefine expect;
    else
      expect_active := true;
      expect := popped;
      expect.seq := popped.seq + 1;
    end;
    for k := 0 to DEPTH_MAX - 2 do
      buffer[k] := buffer[k + 1];
    end;
    undefine buffer[DEPTH_MAX - 1];
    occupancy := occupancy - 1;
  end;

  -- write the granted flit
  if grant then
    buffer[occupancy] := flit;
    occupancy := occupancy + 1;
  end;

  -- A grant and a late pop in the same cycle cancel in the count.
  assert free_count + (pop_late ? 1 : 0) >= (grant ? 1 : 0) "free count below zero";
  assert free_count + (pop_late ? 1 : 0) - (grant ? 1 : 0) <= depth "free count above depth";
  free_count := free_count + (pop_late ? 1 : 0) - (grant ? 1 : 0);
  pop_late := pop;

  -- injection source register, reloaded in the cycle after a pop
  if !injection_valid | (grant & winner = INJECTION) then
    if offer[INJECTION] then
      injection_valid := true;
      injection_flit := make_flit(INJECTION, ends[INJECTION]);
      advance(INJECTION, ends[INJECTION]);
    else
      injection_valid := false;
      undefine injection_flit;
    end;
  end;

  -- turn queues, whose allocator sees a pop one cycle late
  for s : Slice do
    if grant & winner = s then
      for k := 0 to QUEUE - 2 do
        queue[s][k] := queue[s][k + 1];
      end;
      undefine queue[s][QUEUE - 1];
      queue_count[s] := queue_count[s] - 1;
    end;
    if offer[s] & queue_free[s] > 0 then
      assert queue_count[s] < QUEUE "turn queue overflow";
      queue[s][queue_count[s]] := make_flit(s, ends[s]);
      queue_count[s] := queue_count[s] + 1;
      queue_free[s] := queue_free[s] - 1;
      advance(s, ends[s]);
    end;
    if grant & winner = s then
      queue_free[s] := queue_free[s] + 1;
    end;
  end;

  if pop & popped.last then
    flip_tags(popped.source);
  end;

  -- Hold length, counted only while the injected head waits in front, to
  -- keep other states unsplit.
  if !front | (grant & winner = INJECTION) | !pop then
    hold_pops := 0;
  elsif hold_pops < 4 then
    hold_pops := hold_pops + 1;
  end;

  -- Throughput history, kept only where a check reads it, to avoid
  -- splitting the random runs' states.
  granted_last := grant & all_saturated();
  if grant & winner = INJECTION & all_saturated() then
    if injection_run < 3 then
      injection_run := injection_run + 1;
    end;
  else
    injection_run := 0;
  end;
end;
end;

-- REGISTER WRITE
-- A write to INJ_RESERVE takes effect at a clock edge, so the turn buffer
-- sees the new value from the next cycle on.
rule "write INJ_RESERVE"
  writes
==>
begin
  reserve := !reserve;
end;

-- PROPERTIES

invariant "free count, occupancy and late pop add up to the depth"
  free_count + occupancy + (pop_late ? 1 : 0) = depth;

invariant "turn queue counts agree"
  forall s : Slice do queue_free[s] + queue_count[s] = QUEUE end;

invariant "network sources wait for at most two packets"
  forall s : Slice do waited[s] <= SOURCES - 1 end;

invariant "injection waits for at most two packets"
  waited[INJECTION] <= SOURCES - 1;

invariant "a hold lasts at most three cycles with a pop"
  hold_pops <= 3;

invariant "depth 3 with the reserve never injects three cycles in a row"
  (depth = 3 & reserve) -> injection_run < 3;

cover "depth 3 with the reserve injects two cycles in a row"
  depth = 3 & reserve & injection_run = 2;

cover "depth 4 with the reserve injects three cycles in a row"
  depth = 4 & reserve & injection_run = 3;

cover "injection waits two packets under the reserve"
  reserve & waited[INJECTION] = SOURCES - 1;

cover "a hold lasts three cycles with a pop"
  depth = 4 & reserve & hold_pops = 3;

cover "the reserve is cleared while the injected head waits in front"
  writes & !reserve & hold_pops > 0;
