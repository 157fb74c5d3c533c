-- SIZES

-- The link credit model with longer packets, so that the moved body flits of
-- one packet put its head's VC several entries in debt. The protocol is
-- copied from link_credit.m, so a change to either must be made in both. Only
-- the sizes, the runs, the length check at injection and the covers at the
-- end differ.

-- Packets go one or two hops in the plus direction on a ring of three. The
-- shortest route would send a two-hop packet the other way, but every hop
-- runs the same protocol, and forwarding needs a second hop.
const
  NODES      : 3;
  ENTRIES    : 4;       -- largest receive buffer a VC, see the start state
  MAX_LENGTH : 4;
  PACKETS    : 2;
  WIRE_DEPTH : 1;       -- flits in flight on one link
  DATELINE   : 0;       -- link 0 (node 0 to node 1) crosses the dateline
  FAULTS     : 1;       -- link failures and node resets in one run
  WRONG      : 3;       -- body flits sent on the wrong VC in one run
  RUNS       : 3;       -- see the start state

type
  Node    : 0..NODES-1;
  Vc      : 0..1;
  Packet  : scalarset(PACKETS);
  Seq     : 0..MAX_LENGTH-1;
  Length  : 1..MAX_LENGTH;
  Count   : 0..ENTRIES;
  Hops    : 1..2;
  Input   : 0..2;       -- lane VC0, lane VC1, injection
  Flits   : 0..MAX_LENGTH;
  Debt    : 0..ENTRIES;

  Flit : record
    packet : Packet;
    seq    : Seq;
    filler : boolean;
    wrong  : boolean;   -- held on its head's VC after arriving on the other
  end;

  WireFlit : record
    flit : Flit;
    vc   : Vc;
  end;

  Lane : record
    count : Count;
    entry : array [0..ENTRIES-1] of Flit;
  end;

  Wire : record
    count : 0..WIRE_DEPTH;
    entry : array [0..WIRE_DEPTH-1] of WireFlit;
  end;

  PacketState : record
    live    : boolean;
    source  : Node;
    target  : Node;
    length  : Length;
    damaged : boolean;  -- lost flits to a link failure, a reset or a refusal
    refused : boolean;  -- head refused by a receiver in debt
    ejected : Flits;
    filled  : boolean;  -- a filler has been ejected
  end;

  Frame : record
    active : boolean;
    packet : Packet;
    vc     : Vc;
    next   : Seq;
  end;

  Lock : record
    active : boolean;
    input  : Input;
    vc     : Vc;
    packet : Packet;
  end;

  Discard : record
    active : boolean;
    packet : Packet;
  end;

  Injection : record
    active : boolean;
    packet : Packet;
    next   : Seq;
  end;

  Ejection : record
    active : boolean;
    vc     : Vc;
    packet : Packet;
  end;

  Census : array [Packet] of record
    flits : 0..NODES * (2 * ENTRIES + WIRE_DEPTH) + 2 * MAX_LENGTH;
    named : boolean;
  end;

var
  -- PACKETS
  packet : array [Packet] of PacketState;
  older  : array [Packet] of array [Packet] of boolean;  -- same source and target, injected earlier

  -- LINK LAYER OF LINK j, FROM NODE j TO NODE j + 1
  link_ok : array [Node] of boolean;
  tx_up   : array [Node] of boolean;
  rx_up   : array [Node] of boolean;
  wire    : array [Node] of Wire;

  -- RECEIVER OF LINK j, AT NODE j + 1
  lane    : array [Node] of array [Vc] of Lane;
  frame   : array [Node] of Frame;
  filling : array [Node] of boolean;
  live    : array [Node] of boolean;  -- free entries advertised since rx_up rose
  debt    : array [Node] of array [Vc] of Debt;  -- owed credits below zero

  -- SENDER OF LINK j, AT NODE j
  credit  : array [Node] of array [Vc] of Count;
  lock    : array [Node] of Lock;
  discard : array [Node] of array [Vc] of Discard;

  -- HOST PORTS AND BUDGETS
  injection    : array [Node] of Injection;
  ejection     : array [Node] of Ejection;
  entries      : 2..ENTRIES;  -- receive buffer entries a VC in this run
  packet_limit : 1..PACKETS;
  fault_limit  : 0..FAULTS;
  faults       : 0..FAULTS;
  wrong_limit  : 0..WRONG;
  wrong_sent   : 0..WRONG;
  draining     : boolean;

-- FUNCTIONS

function previous_node(n : Node) : Node;
begin
  return (n + NODES - 1) % NODES;
end;

function last_seq(p : Packet) : Seq;
begin
  return packet[p].length - 1;
end;

function output_vc(n : Node; input : Input) : Vc;
begin
  if n = DATELINE then
    return 1;
  elsif input = 2 then
    return 0;
  else
    return input;
  end;
end;

function head_packet(n : Node; input : Input) : Packet;
begin
  if input = 2 then
    return injection[n].packet;
  else
    return lane[previous_node(n)][input].entry[0].packet;
  end;
end;

procedure damage(p : Packet);
begin
  packet[p].damaged := true;
end;

procedure free_packet(p : Packet);
begin
  undefine packet[p];
  packet[p].live := false;
  for q : Packet do
    older[p][q] := false;
    older[q][p] := false;
  end;
end;

-- CREDITS AND LANES

-- Credits reach the sender without delay. A credit in flight when a link
-- fails would be lost with it, and the sender's counters are zeroed before
-- the link recovers, so a delay would add no behaviour.
procedure give_credit(j : Node; vc : Vc; amount : Count);
begin
  if link_ok[j] & tx_up[j] then
    assert credit[j][vc] + amount <= entries "credit beyond buffer size";
    credit[j][vc] := credit[j][vc] + amount;
  end;
end;

-- A credit owed on a VC in debt pays one back and does not leave.
procedure return_credit(j : Node; vc : Vc);
begin
  if debt[j][vc] > 0 then
    debt[j][vc] := debt[j][vc] - 1;
  else
    give_credit(j, vc, 1);
  end;
end;

procedure advertise(j : Node);
begin
  live[j] := true;
  for vc : Vc do
    give_credit(j, vc, entries - lane[j][vc].count);
  end;
end;

procedure lane_push(j : Node; vc : Vc; f : Flit);
begin
  assert lane[j][vc].count < entries "receive buffer overflow";
  lane[j][vc].entry[lane[j][vc].count] := f;
  lane[j][vc].count := lane[j][vc].count + 1;
end;

-- A flit that leaves before the free entries are advertised returns no
-- credit, because the advertisement counts its entry as free.
procedure lane_pop(j : Node; vc : Vc);
begin
  for k := 0 to ENTRIES - 2 do
    lane[j][vc].entry[k] := lane[j][vc].entry[k + 1];
  end;
  undefine lane[j][vc].entry[ENTRIES - 1];
  lane[j][vc].count := lane[j][vc].count - 1;
  if live[j] then
    return_credit(j, vc);
  end;
end;

procedure lane_clear(j : Node; vc : Vc);
begin
  for k := 0 to ENTRIES - 1 do
    if k < lane[j][vc].count then
      damage(lane[j][vc].entry[k].packet);
    end;
  end;
  undefine lane[j][vc].entry;
  lane[j][vc].count := 0;
end;

-- LINK EVENTS

procedure link_fail(j : Node);
begin
  link_ok[j] := false;
  for k := 0 to WIRE_DEPTH - 1 do
    if k < wire[j].count then
      damage(wire[j].entry[k].flit.packet);
    end;
  end;
  undefine wire[j].entry;
  wire[j].count := 0;
end;

procedure sender_down(n : Node);
begin
  for vc : Vc do
    credit[n][vc] := 0;
  end;
  if lock[n].active then
    damage(lock[n].packet);
    if lock[n].input = 2 then
      undefine injection[n];
      injection[n].active := false;
    else
      discard[n][lock[n].input].active := true;
      discard[n][lock[n].input].packet := lock[n].packet;
    end;
    undefine lock[n];
    lock[n].active := false;
  end;
end;

-- Closing the link sets the owed credits to the free entries, which clears
-- any debt, because the sender's counters are zero when it opens again.
procedure receiver_down(j : Node);
begin
  live[j] := false;
  for vc : Vc do
    debt[j][vc] := 0;
  end;
  if frame[j].active then
    damage(frame[j].packet);
    filling[j] := true;
  end;
end;

-- COUNTS FOR THE PROPERTIES

-- Credits, flits in flight, occupied entries and fillers still to be written
-- of one VC of a link. A sender's credits count only while its link carries
-- flits. Once the link has failed they are stale, and a filler may take the
-- entry they cover.
function link_sum(j : Node; vc : Vc) : 0..3 * ENTRIES + WIRE_DEPTH + MAX_LENGTH;
var c : 0..3 * ENTRIES + WIRE_DEPTH + MAX_LENGTH;
begin
  c := lane[j][vc].count;
  if link_ok[j] then
    c := c + credit[j][vc];
  end;
  if filling[j] then
    if frame[j].vc = vc then
      c := c + packet[frame[j].packet].length - frame[j].next;
    end;
  end;
  for k := 0 to WIRE_DEPTH - 1 do
    if k < wire[j].count then
      if wire[j].entry[k].vc = vc then
        c := c + 1;
      end;
    end;
  end;
  return c;
end;

function wrong_held(j : Node; vc : Vc) : 0..ENTRIES;
var c : 0..ENTRIES;
begin
  c := 0;
  for k := 0 to ENTRIES - 1 do
    if k < lane[j][vc].count then
      if lane[j][vc].entry[k].wrong then
        c := c + 1;
      end;
    end;
  end;
  return c;
end;

function credits_bounded() : boolean;
begin
  for j : Node do
    for vc : Vc do
      if link_sum(j, vc) > entries + debt[j][vc] then
        return false;
      end;
    end;
  end;
  return true;
end;

function credits_exact() : boolean;
begin
  for j : Node do
    if link_ok[j] & tx_up[j] & live[j] then
      for vc : Vc do
        if link_sum(j, vc) != entries + debt[j][vc] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Flits of one packet that can still reach the sink.
function present(p : Packet) : 0..NODES * (2 * ENTRIES + WIRE_DEPTH) + 2 * MAX_LENGTH;
var c : 0..NODES * (2 * ENTRIES + WIRE_DEPTH) + 2 * MAX_LENGTH;
begin
  c := 0;
  for j : Node do
    for vc : Vc do
      for k := 0 to ENTRIES - 1 do
        if k < lane[j][vc].count then
          if lane[j][vc].entry[k].packet = p then
            c := c + 1;
          end;
        end;
      end;
    end;
    for k := 0 to WIRE_DEPTH - 1 do
      if k < wire[j].count then
        if wire[j].entry[k].flit.packet = p then
          c := c + 1;
        end;
      end;
    end;
    if injection[j].active then
      if injection[j].packet = p then
        c := c + packet[p].length - injection[j].next;
      end;
    end;
    if filling[j] then
      if frame[j].packet = p then
        c := c + packet[p].length - frame[j].next;
      end;
    end;
  end;
  return c;
end;

function intact_packets_whole() : boolean;
begin
  for p : Packet do
    if packet[p].live then
      if !packet[p].damaged then
        if packet[p].ejected + present(p) != packet[p].length then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Flits of every packet, and whether a frame, lock, discard or ejection
-- still names it.
function census() : Census;
var c : Census;
begin
  for p : Packet do
    c[p].flits := 0;
    c[p].named := false;
  end;
  for j : Node do
    for vc : Vc do
      for k := 0 to ENTRIES - 1 do
        if k < lane[j][vc].count then
          c[lane[j][vc].entry[k].packet].flits := c[lane[j][vc].entry[k].packet].flits + 1;
        end;
      end;
      if discard[j][vc].active then
        c[discard[j][vc].packet].named := true;
      end;
    end;
    for k := 0 to WIRE_DEPTH - 1 do
      if k < wire[j].count then
        c[wire[j].entry[k].flit.packet].flits := c[wire[j].entry[k].flit.packet].flits + 1;
      end;
    end;
    if injection[j].active then
      c[injection[j].packet].flits := c[injection[j].packet].flits + 1;
    end;
    if frame[j].active then
      c[frame[j].packet].named := true;
    end;
    if lock[j].active then
      c[lock[j].packet].named := true;
    end;
    if ejection[j].active then
      c[ejection[j].packet].named := true;
    end;
  end;
  return c;
end;

function retirable() : boolean;
var c : Census;
begin
  if !exists p : Packet do packet[p].live & packet[p].damaged end then
    return false;
  end;
  c := census();
  return exists p : Packet do
    packet[p].live & packet[p].damaged & c[p].flits = 0 & !c[p].named
  end;
end;

function live_packets() : 0..PACKETS;
var c : 0..PACKETS;
begin
  c := 0;
  for p : Packet do
    if packet[p].live then
      c := c + 1;
    end;
  end;
  return c;
end;

function quiet() : boolean;
begin
  for p : Packet do
    if packet[p].live then return false; end;
  end;
  for j : Node do
    if !link_ok[j] | !tx_up[j] | !rx_up[j] | !live[j] then
      return false;
    end;
    for vc : Vc do
      if credit[j][vc] != entries | debt[j][vc] != 0 then return false; end;
    end;
  end;
  return true;
end;

-- START

-- No head is taken on a VC in debt, so a debt comes from the moved flits of
-- one packet and reaches at most its length less one. Run 0 refuses heads at
-- a debt of two, run 1 takes a debt of two through a link failure or a node
-- reset, and run 2 reaches a debt of three with one packet. Two packets with
-- three moved flits, or with a fault, or three packets ran past the time
-- limit. A run injects no packet longer than its buffer, since such a packet
-- could never be sent.
ruleset run : 0..RUNS-1 do
startstate "all links up and idle"
begin
  if run = 0 then
    entries := 3;
    packet_limit := 2;
    fault_limit := 0;
    wrong_limit := 2;
  elsif run = 1 then
    entries := 3;
    packet_limit := 1;
    fault_limit := 1;
    wrong_limit := 2;
  else
    entries := 4;
    packet_limit := 1;
    fault_limit := 0;
    wrong_limit := 3;
  end;
  wrong_sent := 0;
  for p : Packet do
    undefine packet[p];
    packet[p].live := false;
    for q : Packet do
      older[p][q] := false;
    end;
  end;
  for j : Node do
    link_ok[j] := true;
    tx_up[j] := true;
    rx_up[j] := true;
    undefine wire[j].entry;
    wire[j].count := 0;
    undefine frame[j];
    frame[j].active := false;
    filling[j] := false;
    live[j] := true;
    undefine lock[j];
    lock[j].active := false;
    undefine injection[j];
    injection[j].active := false;
    undefine ejection[j];
    ejection[j].active := false;
    for vc : Vc do
      undefine lane[j][vc].entry;
      lane[j][vc].count := 0;
      credit[j][vc] := entries;
      debt[j][vc] := 0;
      undefine discard[j][vc];
      discard[j][vc].active := false;
    end;
  end;
  faults := 0;
  draining := false;
end;
end;

-- HOST

ruleset n : Node; hops : Hops; len : Length; p : Packet do
  rule "inject"
    !draining & !injection[n].active & !packet[p].live
    & live_packets() < packet_limit & len <= entries
  ==>
  var target : Node;
  begin
    target := (n + hops) % NODES;
    packet[p].live := true;
    packet[p].source := n;
    packet[p].target := target;
    packet[p].length := len;
    packet[p].damaged := false;
    packet[p].refused := false;
    packet[p].ejected := 0;
    packet[p].filled := false;
    for q : Packet do
      if q != p & packet[q].live then
        if packet[q].source = n & packet[q].target = target then
          older[q][p] := true;
        end;
      end;
    end;
    injection[n].active := true;
    injection[n].packet := p;
    injection[n].next := 0;
  end;
end;

ruleset n : Node; vc : Vc do
  rule "eject"
    lane[previous_node(n)][vc].count > 0 & !discard[n][vc].active
    & packet[lane[previous_node(n)][vc].entry[0].packet].target = n
    & (ejection[n].active -> ejection[n].vc = vc)
  ==>
  var f : Flit;
  begin
    f := lane[previous_node(n)][vc].entry[0];
    if ejection[n].active then
      assert f.packet = ejection[n].packet "ejection interleaved";
    else
      assert f.seq = 0 "ejection starts without a head";
      ejection[n].active := true;
      ejection[n].vc := vc;
      ejection[n].packet := f.packet;
    end;
    lane_pop(previous_node(n), vc);

    -- sink checks
    assert f.seq = packet[f.packet].ejected "flit lost, repeated or out of order";
    if f.filler then
      assert packet[f.packet].damaged "filler in an intact packet";
      packet[f.packet].filled := true;
    else
      assert !packet[f.packet].filled "data after a filler";
    end;
    packet[f.packet].ejected := packet[f.packet].ejected + 1;

    if f.seq = last_seq(f.packet) then
      for q : Packet do
        if packet[q].live then
          assert !(older[q][f.packet] & !packet[q].damaged) "packet overtook an older one";
        end;
      end;

      -- A damaged packet stays allocated until its sender has discarded the
      -- rest, so that its slot is not reused under a stale lock.
      if !packet[f.packet].damaged then
        free_packet(f.packet);
      end;
      undefine ejection[n];
      ejection[n].active := false;
    end;
  end;
end;

-- SENDER

-- A faulty sender may put a body flit on the other VC, and it then takes
-- the credit of that VC.
ruleset n : Node; input : Input; wrong : boolean do
  rule "send"
    tx_up[n] & wire[n].count < WIRE_DEPTH
    & (wrong -> lock[n].active & wrong_sent < wrong_limit & credit[n][1 - lock[n].vc] > 0)
    & (input = 2 -> injection[n].active)
    & (input != 2 -> lane[previous_node(n)][input].count > 0
                     & !discard[n][input].active
                     & packet[lane[previous_node(n)][input].entry[0].packet].target != n)
    & (lock[n].active -> lock[n].input = input)
    & (!lock[n].active -> credit[n][output_vc(n, input)] >= packet[head_packet(n, input)].length)
  ==>
  var f : Flit;
  var vc : Vc;
  begin
    if input = 2 then
      f.packet := injection[n].packet;
      f.seq := injection[n].next;
      f.filler := false;
      f.wrong := false;
    else
      f := lane[previous_node(n)][input].entry[0];
      f.wrong := false;
    end;

    -- cut-through allocation at a head
    if lock[n].active then
      assert f.packet = lock[n].packet "another packet inside a locked output";
    else
      assert f.seq = 0 "output allocated to a body flit";
      lock[n].active := true;
      lock[n].input := input;
      lock[n].vc := output_vc(n, input);
      lock[n].packet := f.packet;
    end;
    vc := lock[n].vc;
    if wrong then
      vc := 1 - vc;
      wrong_sent := wrong_sent + 1;
    end;

    assert credit[n][vc] > 0 "flit sent without a credit";
    credit[n][vc] := credit[n][vc] - 1;
    if input = 2 then
      if f.seq = last_seq(f.packet) then
        undefine injection[n];
        injection[n].active := false;
      else
        injection[n].next := f.seq + 1;
      end;
    else
      lane_pop(previous_node(n), input);
    end;
    if link_ok[n] then
      wire[n].entry[wire[n].count].flit := f;
      wire[n].entry[wire[n].count].vc := vc;
      wire[n].count := wire[n].count + 1;
    else
      damage(f.packet);
    end;
    if f.seq = last_seq(f.packet) then
      undefine lock[n];
      lock[n].active := false;
    end;
  end;
end;

ruleset n : Node; vc : Vc do
  rule "discard rest of cut-off packet"
    discard[n][vc].active & lane[previous_node(n)][vc].count > 0
  ==>
  var f : Flit;
  begin
    f := lane[previous_node(n)][vc].entry[0];
    assert f.packet = discard[n][vc].packet "discarding another packet";
    lane_pop(previous_node(n), vc);
    if f.seq = last_seq(f.packet) then
      undefine discard[n][vc];
      discard[n][vc].active := false;
    end;
  end;
end;

-- RECEIVER

ruleset j : Node do
  rule "receive"
    wire[j].count > 0
  ==>
  var w : WireFlit;
  var vc : Vc;
  var f : Flit;
  begin
    w := wire[j].entry[0];
    for k : 0..WIRE_DEPTH - 1 do
      if k < WIRE_DEPTH - 1 then
        wire[j].entry[k] := wire[j].entry[k + 1];
      end;
    end;
    undefine wire[j].entry[WIRE_DEPTH - 1];
    wire[j].count := wire[j].count - 1;
    f := w.flit;
    vc := w.vc;

    assert live[j] "flit before the free entries were advertised";
    if frame[j].active then
      assert f.packet = frame[j].packet & f.seq = frame[j].next
             "unexpected flit inside a packet";

      -- A body flit on the other VC is kept with its head. Its credit goes
      -- back at once on the VC that the sender charged, and the head's VC
      -- owes one credit less, so the entry is paid back when one frees.
      if vc != frame[j].vc then
        return_credit(j, vc);
        vc := frame[j].vc;
        debt[j][vc] := debt[j][vc] + 1;
        f.wrong := true;
      end;
    elsif f.seq != 0 then
      -- headless flit, the rest of a refused packet
      assert packet[f.packet].refused "body flit without a head";
      return_credit(j, vc);
      return;
    elsif debt[j][0] > 0 | debt[j][1] > 0 then
      -- While a VC is in debt the sender may hold credits for entries that
      -- are not free, so no head is taken on the link.
      damage(f.packet);
      packet[f.packet].refused := true;
      return_credit(j, vc);
      return;
    else
      frame[j].active := true;
      frame[j].packet := f.packet;
      frame[j].vc := vc;
    end;
    if f.seq = last_seq(f.packet) then
      undefine frame[j];
      frame[j].active := false;
    else
      frame[j].next := f.seq + 1;
    end;

    assert lane[j][vc].count < entries "flit overran its credits";
    lane_push(j, vc, f);
  end;
end;

-- The free entries are advertised once rx_up is high and the last filler is
-- written, so that no credit covers an entry that a filler will take.
ruleset j : Node do
  rule "write filler"
    filling[j]
  ==>
  var f : Flit;
  begin
    f.packet := frame[j].packet;
    f.seq := frame[j].next;
    f.filler := true;
    f.wrong := false;
    assert lane[j][frame[j].vc].count < entries "no room for a filler";
    lane_push(j, frame[j].vc, f);
    if f.seq = last_seq(f.packet) then
      undefine frame[j];
      frame[j].active := false;
      filling[j] := false;
      if rx_up[j] then
        advertise(j);
      end;
    else
      frame[j].next := f.seq + 1;
    end;
  end;
end;

-- LINK LAYER

ruleset j : Node do
  rule "link fails"
    !draining & faults < fault_limit & link_ok[j]
  ==>
  begin
    faults := faults + 1;
    link_fail(j);
  end;

  rule "tx_up falls"
    !link_ok[j] & tx_up[j]
  ==>
  begin
    tx_up[j] := false;
    sender_down(j);
  end;

  rule "rx_up falls"
    !link_ok[j] & rx_up[j]
  ==>
  begin
    rx_up[j] := false;
    receiver_down(j);
  end;

  -- The link layer raises the sender's up first. Credits that reached a
  -- sender with tx_up still low would be ignored and lost for good.
  rule "link recovers, tx_up rises"
    !link_ok[j] & !tx_up[j] & !rx_up[j]
  ==>
  begin
    link_ok[j] := true;
    tx_up[j] := true;
  end;

  rule "rx_up rises"
    link_ok[j] & tx_up[j] & !rx_up[j]
  ==>
  begin
    rx_up[j] := true;
    if !filling[j] then
      advertise(j);
    end;
  end;
end;

-- NODE RESET

-- The node is cleared in one step. While it is in reset its links stay
-- down, and nothing else happens at the node, so its length adds no
-- behaviour. Both links lose their up at the reset node at once, and at the
-- partner whenever that link layer reacts.
ruleset n : Node do
  rule "node reset"
    !draining & faults < fault_limit
  ==>
  var j : Node;
  begin
    faults := faults + 1;

    -- receive side of the incoming link
    j := previous_node(n);
    for vc : Vc do
      lane_clear(j, vc);
    end;
    if frame[j].active then
      damage(frame[j].packet);
    end;
    undefine frame[j];
    frame[j].active := false;
    filling[j] := false;
    live[j] := false;
    for vc : Vc do
      debt[j][vc] := 0;
    end;
    rx_up[j] := false;
    link_fail(j);

    -- send side of the outgoing link
    for vc : Vc do
      credit[n][vc] := 0;
      undefine discard[n][vc];
      discard[n][vc].active := false;
    end;
    if lock[n].active then
      damage(lock[n].packet);
    end;
    undefine lock[n];
    lock[n].active := false;
    tx_up[n] := false;
    link_fail(n);

    -- host side
    if injection[n].active then
      damage(injection[n].packet);
    end;
    undefine injection[n];
    injection[n].active := false;
    if ejection[n].active then
      damage(ejection[n].packet);
    end;
    undefine ejection[n];
    ejection[n].active := false;
  end;
end;

-- ACCOUNTING

rule "retire damaged packets"
  retirable()
==>
var c : Census;
begin
  c := census();
  for p : Packet do
    if packet[p].live & packet[p].damaged & c[p].flits = 0 & !c[p].named then
      free_packet(p);
    end;
  end;
end;

rule "stop injections and faults"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & quiet()
==>
begin
end;

-- PROPERTIES

invariant "credits exceed free entries only by the debt"
  credits_bounded();

invariant "no credit is lost while a link is up"
  credits_exact();

invariant "debt is covered by wrong flits held"
  forall j : Node do forall vc : Vc do
    debt[j][vc] <= wrong_held(j, vc)
  end end;

invariant "credits exact once no wrong flit is held"
  forall j : Node do forall vc : Vc do
    link_ok[j] & tx_up[j] & live[j] & wrong_held(j, vc) = 0
    -> link_sum(j, vc) = entries
  end end;

invariant "intact packets keep every flit"
  intact_packets_whole();

invariant "credits are zero while tx_up is low"
  forall j : Node do forall vc : Vc do
    !tx_up[j] -> credit[j][vc] = 0
  end end;

liveness "every packet is delivered or accounted once faults stop"
  draining & quiet();

-- COVERAGE

-- Each cover must be reached, or the run fails, so the rules for wrong-VC
-- flits cannot pass by never firing.
cover "a VC is in debt"
  exists j : Node do exists vc : Vc do debt[j][vc] > 0 end end;


cover "the sender holds credits for entries that are not free"
  exists j : Node do exists vc : Vc do
    link_ok[j] & credit[j][vc] > entries - lane[j][vc].count
  end end;

cover "the rest of a refused packet arrives headless"
  exists j : Node do
    wire[j].count > 0 & wire[j].entry[0].flit.seq > 0
    & packet[wire[j].entry[0].flit.packet].refused
  end;

cover "a wrong flit is held while its link is down"
  exists j : Node do exists vc : Vc do
    !live[j] & wrong_held(j, vc) > 0
  end end;

-- DEBTS OF SEVERAL ENTRIES

cover "a head waits on a link that owes two entries"
  exists j : Node do
    !frame[j].active & wire[j].count > 0 & wire[j].entry[0].flit.seq = 0
    & exists vc : Vc do debt[j][vc] >= 2 end
  end;

cover "a link fails while a VC owes two entries"
  exists j : Node do exists vc : Vc do
    !link_ok[j] & live[j] & debt[j][vc] >= 2
  end end;

cover "a VC owes three entries"
  exists j : Node do exists vc : Vc do debt[j][vc] >= 3 end end;
