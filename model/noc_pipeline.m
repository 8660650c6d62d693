-- Cycle model of one router, E1 to E6, with two core inputs and the two mesh outputs

const
  DEPTH: 2;
  PACKETS: 2;
  LENGTH: 2;

type
  Input: 0..1;
  Output: 0..1;
  OutputOrNone: 0..2;
  VC: 0..1;
  Destination: 0..1;
  PacketId: 1..PACKETS;
  PacketCount: 0..PACKETS;
  Index: 0..LENGTH-1;
  Length: 1..LENGTH;
  Sent: 0..LENGTH;
  Slot: 0..DEPTH-1;
  Fill: 0..DEPTH;
  Preference: 0..3;
  Age: 0..6;

  -- Table entry as seen by the allocator: 0 invalid, 1 meshx at 3, 2 meshy at 3,
  -- 3 both at 2, 4 meshx at 3 and meshy at 2
  Route: 0..4;

  -- Age counts edges since the E1 capture; it is dropped once the flit has been held up.
  Flit: record
    packet: PacketId;
    index: Index;
    tail: boolean;
    poison: boolean;
    age: Age;
  end;

  Entry: record
    flit: Flit;
    route: Route;
  end;

  Mode: enum { Idle, Forward, Drop };

  Queue: record
    first: Slot;
    fill: Fill;
    entry: array [Slot] of Entry;
    mode: Mode;
    output: Output;
  end;

  Capture: record
    flit: Flit;
    vc: VC;
  end;

  Lookup: record
    vc: VC;
    slot: Slot;
    expected: Route;
    data: Route;
    bypass: boolean;
    written: Route;
  end;

  Write: record
    destination: Destination;
    value: Route;
  end;

  Owner: record
    input: Input;
    vc: VC;
  end;

  Status: enum { Fresh, Waiting, Out, Done, Lost };

  Packet: record
    status: Status;
    input: Input;
    vc: VC;
    destination: Destination;
    length: Length;
    sent: Sent;
  end;

  Receiver: record
    packet: PacketId;
    next: Index;
  end;

var
  -- Traffic source in front of each input
  sending: array [Input] of PacketId;
  upstream: array [Input] of array [VC] of Fill;
  injected: PacketCount;
  packet: array [PacketId] of Packet;

  -- Router state
  e1: array [Input] of Capture;
  queue: array [Input] of array [VC] of Queue;
  e2: array [Input] of Lookup;
  e3: array [Input] of Lookup;
  grant: array [Output] of Capture;
  e6: array [Output] of Capture;
  pulse: array [Input] of array [VC] of boolean;
  owner: array [Output] of array [VC] of Owner;
  credit: array [Output] of array [VC] of Fill;
  last_vc: array [Input] of VC;
  last_input: array [Output] of Input;
  dead: array [Output] of boolean;
  died: boolean;

  -- Route tables, and the port-B write to the table of core0
  table: array [Input] of array [Destination] of Route;
  pending: Write;
  written: boolean;

  -- Receivers behind the outputs
  downstream: array [Output] of array [VC] of Fill;
  receiver: array [Output] of array [VC] of Receiver;

-- Routing

function preference(route: Route; o: Output): Preference;
begin
  switch route
    case 1: if o = 0 then return 3; endif; return 0;
    case 2: if o = 1 then return 3; endif; return 0;
    case 3: return 2;
    case 4: if o = 0 then return 3; endif; return 2;
  endswitch;
  return 0;
end;

function best(route: Route): Preference;
var
  top: Preference;
begin
  top := 0;
  for o: Output do
    if !dead[o] & preference(route, o) > top then
      top := preference(route, o);
    endif;
  endfor;
  return top;
end;

function slot_of(i: Input; v: VC; k: Slot): Slot;
begin
  return (queue[i][v].first + k) % DEPTH;
end;

function front(i: Input; v: VC): Entry;
begin
  return queue[i][v].entry[queue[i][v].first];
end;

-- A flit is ready when its own pipeline would let E5 take it at this edge.
function ready(e: Entry): boolean;
begin
  return e.flit.index != 0 | !isundefined(e.route);
end;

-- Output requested by the front flit of a VC, 2 for none
function request(i: Input; v: VC): OutputOrNone;
var
  e: Entry;
  top: Preference;
begin
  if queue[i][v].fill = 0 then
    return 2;
  endif;
  e := front(i, v);
  if !ready(e) then
    return 2;
  endif;

  if queue[i][v].mode = Forward then
    if credit[queue[i][v].output][v] > 0 then
      return queue[i][v].output;
    endif;
    return 2;
  endif;

  if queue[i][v].mode = Idle then
    if e.route = 0 then
      return 2;
    endif;
    top := best(e.route);
    for o: Output do
      if top > 0 & !dead[o] & preference(e.route, o) = top then
        if isundefined(owner[o][v].input) & credit[o][v] > 0 then
          return o;
        endif;
      endif;
    endfor;
  endif;
  return 2;
end;

-- Discarded at E5: a dropped packet, or a head with an invalid entry or no live candidate
function discard(i: Input; v: VC): boolean;
var
  e: Entry;
begin
  if queue[i][v].fill = 0 then
    return false;
  endif;
  if queue[i][v].mode = Drop then
    return true;
  endif;
  e := front(i, v);
  if queue[i][v].mode = Idle & !isundefined(e.route) then
    if e.route = 0 then
      return true;
    endif;
    return best(e.route) = 0;
  endif;
  return false;
end;

function active(i: Input; v: VC): boolean;
begin
  return discard(i, v) | request(i, v) != 2;
end;

-- Environment choices for one cycle

function start_vc(a: 0..9): VC;
begin
  return (a - 2) / 4;
end;

function start_destination(a: 0..9): Destination;
begin
  return ((a - 2) / 2) % 2;
end;

function start_length(a: 0..9): Length;
begin
  return (a - 2) % 2 + 1;
end;

function source_ok(i: Input; a: 0..9): boolean;
begin
  if a = 0 then
    return true;
  endif;
  if a = 1 then
    if isundefined(sending[i]) then
      return false;
    endif;
    return upstream[i][packet[sending[i]].vc] > 0;
  endif;
  return isundefined(sending[i]) & upstream[i][start_vc(a)] > 0;
end;

function starts(a: 0..9): PacketCount;
begin
  if a >= 2 then
    return 1;
  endif;
  return 0;
end;

function event_ok(ev: 0..8): boolean;
begin
  if ev = 0 then
    return true;
  endif;
  if ev <= 4 then
    return !dead[(ev - 1) / 2] & downstream[(ev - 1) / 2][(ev - 1) % 2] > 0;
  endif;
  if ev <= 6 then
    return !written;
  endif;
  return !died;
end;

function can_start(): boolean;
begin
  if injected = PACKETS then
    return false;
  endif;
  return exists i: Input do
           isundefined(sending[i]) & (upstream[i][0] > 0 | upstream[i][1] > 0)
         endexists;
end;

-- Something can still move, with the receivers returning credits when asked
function progress(): boolean;
begin
  if can_start() then
    return true;
  endif;

  for i: Input do
    if !isundefined(e1[i].vc) | !isundefined(e2[i].vc) | !isundefined(e3[i].vc) then
      return true;
    endif;
    if !isundefined(sending[i]) then
      if upstream[i][packet[sending[i]].vc] > 0 then
        return true;
      endif;
    endif;
    for v: VC do
      if pulse[i][v] | active(i, v) then
        return true;
      endif;
      if queue[i][v].fill > 0 & queue[i][v].mode = Forward then
        if downstream[queue[i][v].output][v] > 0 then
          return true;
        endif;
      endif;
      if queue[i][v].fill > 0 & queue[i][v].mode = Idle then
        for o: Output do
          if credit[o][v] = 0 & downstream[o][v] > 0 then
            return true;
          endif;
        endfor;
      endif;
    endfor;
  endfor;

  for o: Output do
    if !isundefined(grant[o].vc) | !isundefined(e6[o].vc) then
      return true;
    endif;
  endfor;
  return false;
end;

function finished(): boolean;
begin
  return forall id: PacketId do
           packet[id].status = Done | packet[id].status = Lost
         endforall;
end;

-- Clock edge helpers

procedure older(var f: Flit);
begin
  if !isundefined(f.age) then
    if f.age < 6 then
      f.age := f.age + 1;
    endif;
  endif;
end;

procedure retire(id: PacketId);
begin
  alias q: packet[id] do
    undefine q.input;
    undefine q.destination;
    if q.sent = q.length then
      undefine q.vc;
      undefine q.length;
      undefine q.sent;
    endif;
  endalias;
end;

procedure lose(id: PacketId; cause: boolean);
begin
  assert cause "packet lost without an invalid entry or a dead output";
  packet[id].status := Lost;
  retire(id);
end;

-- Receiver behind an output
procedure receive(o: Output; c: Capture);
begin
  alias x: receiver[o][c.vc] do
    if c.flit.index = 0 then
      assert isundefined(x.packet) "head inside an open packet";
      for q: PacketId do
        if q < c.flit.packet & packet[q].status = Waiting then
          assert packet[q].input != packet[c.flit.packet].input | packet[q].vc != packet[c.flit.packet].vc
                 "packet overtaken inside its input VC";
        endif;
      endfor;
      packet[c.flit.packet].status := Out;
    else
      assert !isundefined(x.packet) "body flit without an open packet";
      assert x.packet = c.flit.packet & x.next = c.flit.index "flit out of order or interleaved";
    endif;

    if c.flit.tail then
      assert c.flit.poison | c.flit.index = packet[c.flit.packet].length - 1 "packet cut short without poison";
      packet[c.flit.packet].status := Done;
      retire(c.flit.packet);
      undefine x.packet;
      undefine x.next;
    else
      x.packet := c.flit.packet;
      x.next := c.flit.index + 1;
    endif;
  endalias;
end;

procedure pop(i: Input; v: VC);
begin
  alias b: queue[i][v] do
    undefine b.entry[b.first];
    b.first := (b.first + 1) % DEPTH;
    b.fill := b.fill - 1;
  endalias;
end;

-- Start

startstate "reset"
begin
  undefine sending;
  undefine packet;
  for id: PacketId do
    packet[id].status := Fresh;
  endfor;
  injected := 0;

  undefine e1;
  undefine e2;
  undefine e3;
  undefine grant;
  undefine e6;
  undefine owner;
  undefine receiver;
  undefine pending;
  for i: Input do
    last_vc[i] := 1;
    for v: VC do
      upstream[i][v] := DEPTH;
      pulse[i][v] := false;
      queue[i][v].first := 0;
      queue[i][v].fill := 0;
      undefine queue[i][v].entry;
      queue[i][v].mode := Idle;
      undefine queue[i][v].output;
    endfor;
    table[i][0] := 4;
    table[i][1] := 3;
  endfor;

  for o: Output do
    last_input[o] := 1;
    dead[o] := false;
    for v: VC do
      credit[o][v] := DEPTH;
      downstream[o][v] := 0;
    endfor;
  endfor;
  died := false;
  written := false;
end;

-- One rising edge of clk_noc. a0 and a1 are what the sources present, ev is
-- one event from outside: a credit pulse, a port-B write or a dying output.
ruleset a0: 0..9; a1: 0..5; ev: 0..8 do
  rule "clock"
    source_ok(0, a0) & source_ok(1, a1) & event_ok(ev)
    & injected + starts(a0) + starts(a1) <= PACKETS
  ==>
  var
    returned: array [Input] of array [VC] of boolean;
    dropping: array [Input] of array [VC] of boolean;
    want: array [Input] of array [VC] of OutputOrNone;
    choice: array [Input] of VC;
    acting: array [Input] of boolean;
    served: array [Input] of boolean;
    winner: array [Output] of Input;
    granted: array [Output] of boolean;
    c: Capture;
    e: Entry;
    v: VC;
    w: VC;
    o: Output;
    k: Slot;
    a: 0..9;
    id: PacketId;
  begin
    returned := pulse;

    -- E6 to the receivers
    for o: Output do
      if !isundefined(e6[o].vc) then
        if dead[o] then
          if e6[o].flit.index = 0 then
            lose(e6[o].flit.packet, true);
          endif;
        else
          receive(o, e6[o]);
          downstream[o][e6[o].vc] := downstream[o][e6[o].vc] + 1;
        endif;
      endif;
    endfor;

    -- Grant register to E6
    for o: Output do
      if isundefined(grant[o].vc) then
        undefine e6[o];
      else
        e6[o] := grant[o];
        older(e6[o].flit);
        if !isundefined(e6[o].flit.age) then
          if e6[o].flit.index = 0 then
            assert e6[o].flit.age = 5 "head flit not on tx six cycles after rx";
          else
            assert e6[o].flit.age = 3 "body flit not on tx four cycles after rx";
          endif;
        endif;
      endif;
    endfor;

    -- E5 requests, all taken from the state before the edge
    for i: Input do
      for v: VC do
        dropping[i][v] := discard(i, v);
        want[i][v] := request(i, v);
      endfor;
    endfor;

    -- E5 input choice, round robin over the VCs
    for i: Input do
      acting[i] := false;
      for n: 1..2 do
        v := (last_vc[i] + n) % 2;
        if !acting[i] & (dropping[i][v] | want[i][v] != 2) then
          acting[i] := true;
          choice[i] := v;
        endif;
      endfor;
    endfor;

    -- E5 output choice, round robin over the inputs
    for o: Output do
      granted[o] := false;
      for n: 1..2 do
        k := (last_input[o] + n) % 2;
        if !granted[o] & acting[k] then
          if !dropping[k][choice[k]] & want[k][choice[k]] = o then
            granted[o] := true;
            winner[o] := k;
          endif;
        endif;
      endfor;
    endfor;

    for i: Input do
      served[i] := false;
      if acting[i] then
        if dropping[i][choice[i]] then
          served[i] := true;
        elsif granted[want[i][choice[i]]] then
          served[i] := winner[want[i][choice[i]]] = i;
        endif;
      endif;
    endfor;

    -- Flits that their own pipeline made ready and that stay put are held up. A
    -- body right behind its head counts as held up, as it waits for the lookup.
    for i: Input do
      for v: VC do
        for n: Slot do
          if n < queue[i][v].fill & !(n = 0 & served[i] & choice[i] = v) then
            k := slot_of(i, v, n);
            if ready(queue[i][v].entry[k]) then
              undefine queue[i][v].entry[k].flit.age;
            else
              older(queue[i][v].entry[k].flit);
            endif;
          endif;
        endfor;
      endfor;
    endfor;

    -- E5 grants and discards
    undefine grant;
    for i: Input do
      for v: VC do
        pulse[i][v] := false;
      endfor;
    endfor;

    for i: Input do
      if served[i] then
        v := choice[i];
        e := front(i, v);
        if dropping[i][v] then
          if queue[i][v].mode = Idle then
            lose(e.flit.packet, died | e.route = 0);
            if !e.flit.tail then
              queue[i][v].mode := Drop;
            endif;
          elsif e.flit.tail then
            if !isundefined(queue[i][v].output) then
              undefine owner[queue[i][v].output][v];
            endif;
            queue[i][v].mode := Idle;
            undefine queue[i][v].output;
          endif;
        else
          o := want[i][v];
          if queue[i][v].mode = Idle then
            assert isundefined(owner[o][v].input) "output VC granted twice";
            if !e.flit.tail then
              owner[o][v].input := i;
              owner[o][v].vc := v;
              queue[i][v].mode := Forward;
              queue[i][v].output := o;
            endif;
          elsif e.flit.tail then
            undefine owner[o][v];
            queue[i][v].mode := Idle;
            undefine queue[i][v].output;
          endif;
          assert credit[o][v] > 0 "flit granted without a credit";
          credit[o][v] := credit[o][v] - 1;
          grant[o].flit := e.flit;
          grant[o].vc := v;
          older(grant[o].flit);
          last_input[o] := i;
        endif;
        pop(i, v);
        pulse[i][v] := true;
        last_vc[i] := v;
      endif;
    endfor;

    -- Credits from the receivers count from this edge
    if ev >= 1 & ev <= 4 then
      o := (ev - 1) / 2;
      w := (ev - 1) % 2;
      downstream[o][w] := downstream[o][w] - 1;
      assert credit[o][w] < DEPTH "credit above DEPTH";
      credit[o][w] := credit[o][w] + 1;
    endif;

    -- Output dies: credits zeroed, open packet dropped at the sender and closed at the receiver
    if ev >= 7 then
      o := ev - 7;
      died := true;
      dead[o] := true;
      for v: VC do
        credit[o][v] := 0;
        downstream[o][v] := 0;
        if !isundefined(owner[o][v].input) then
          queue[owner[o][v].input][v].mode := Drop;
        endif;
        if !isundefined(receiver[o][v].packet) then
          packet[receiver[o][v].packet].status := Done;
          retire(receiver[o][v].packet);
          undefine receiver[o][v];
        endif;
      endfor;
    endif;

    -- E4 stores the route result with its head
    for i: Input do
      if !isundefined(e3[i].vc) then
        alias l: e3[i] do
          if l.bypass then
            queue[i][l.vc].entry[l.slot].route := l.written;
          else
            queue[i][l.vc].entry[l.slot].route := l.data;
          endif;
          assert queue[i][l.vc].entry[l.slot].route = l.expected "route result of another lookup";
        endalias;
      endif;
    endfor;

    -- E3 registers the SRAM data beside the port-B write data
    e3 := e2;

    -- E2 writes the buffer and reads the table, where a port-B write to the same
    -- entry at this edge leaves the SRAM output stale and is taken from the side.
    undefine e2;
    for i: Input do
      if !isundefined(e1[i].vc) then
        c := e1[i];
        older(c.flit);
        alias b: queue[i][c.vc] do
          assert b.fill < DEPTH "buffer overflow";
          k := (b.first + b.fill) % DEPTH;
          b.entry[k].flit := c.flit;
          b.fill := b.fill + 1;
        endalias;
        if c.flit.index = 0 then
          e2[i].vc := c.vc;
          e2[i].slot := k;
          e2[i].data := table[i][packet[c.flit.packet].destination];
          e2[i].bypass := false;
          e2[i].expected := e2[i].data;
          if i = 0 & !isundefined(pending.value) then
            if pending.destination = packet[c.flit.packet].destination then
              e2[i].bypass := true;
              e2[i].written := pending.value;
              e2[i].expected := pending.value;
            endif;
          endif;
        endif;
      endif;
    endfor;

    if !isundefined(pending.value) then
      table[0][pending.destination] := pending.value;
      undefine pending;
    endif;
    if ev = 5 | ev = 6 then
      written := true;
      pending.destination := ev - 5;
      if ev = 5 then
        pending.value := 2;
      else
        pending.value := 0;
      endif;
    endif;

    -- E1 captures the pins, and the sources count the credit pulses of the last cycle
    undefine e1;
    for i: Input do
      if i = 0 then
        a := a0;
      else
        a := a1;
      endif;

      if a >= 2 then
        injected := injected + 1;
        id := injected;
        alias q: packet[id] do
          q.status := Waiting;
          q.input := i;
          q.vc := start_vc(a);
          q.destination := start_destination(a);
          q.length := start_length(a);
          q.sent := 0;
        endalias;
        sending[i] := id;
      endif;

      if a >= 1 then
        id := sending[i];
        alias q: packet[id] do
          e1[i].vc := q.vc;
          e1[i].flit.packet := id;
          e1[i].flit.index := q.sent;
          e1[i].flit.tail := q.sent = q.length - 1;
          e1[i].flit.poison := false;
          e1[i].flit.age := 0;
          upstream[i][q.vc] := upstream[i][q.vc] - 1;
          q.sent := q.sent + 1;
          if q.sent = q.length then
            undefine sending[i];
            if q.status = Done | q.status = Lost then
              undefine q.vc;
              undefine q.length;
              undefine q.sent;
            endif;
          endif;
        endalias;
      endif;
    endfor;

    for i: Input do
      for v: VC do
        if returned[i][v] then
          assert upstream[i][v] < DEPTH "credit above DEPTH at the source";
          upstream[i][v] := upstream[i][v] + 1;
        endif;
      endfor;
    endfor;
  end;
end;

-- Properties

-- One credit is returned per entry granted or discarded: the source's credits,
-- the flit at E1, the entries in use and the pulse on its way always add up to DEPTH.
invariant "input credits match free entries"
  forall i: Input do forall v: VC do
    upstream[i][v]
    + (isundefined(e1[i].vc) ? 0 : (e1[i].vc = v ? 1 : 0))
    + queue[i][v].fill
    + (pulse[i][v] ? 1 : 0)
    = DEPTH
  endforall endforall;

invariant "output credits match free entries"
  forall o: Output do forall v: VC do
    dead[o]
    | credit[o][v] + downstream[o][v]
      + (isundefined(grant[o].vc) ? 0 : (grant[o].vc = v ? 1 : 0))
      + (isundefined(e6[o].vc) ? 0 : (e6[o].vc = v ? 1 : 0))
      = DEPTH
  endforall endforall;

invariant "owner holds its output"
  forall o: Output do forall v: VC do
    isundefined(owner[o][v].input)
    | (queue[owner[o][v].input][v].mode != Idle & queue[owner[o][v].input][v].output = o)
  endforall endforall;

invariant "packets drain"
  progress() | finished();
