-- Message-level model of the 2x2 mesh: wormhole, credits, dateline and dead links

const
  DEPTH: 2;
  PACKETS: 2;
  LENGTH: 2;
  DEATHS: 2;
  REVIVALS: 1;
  LINKS: 4;
  SOURCES: 4;
  HOPS: 4;

type
  Router: 0..3;
  Port: 0..2;
  MeshPort: 1..2;
  PortOrNone: 0..3;
  Link: 0..3;
  VC: 0..1;
  PacketId: 1..PACKETS;
  PacketCount: 0..PACKETS;
  Index: 0..LENGTH-1;
  Length: 1..LENGTH;
  Sent: 0..LENGTH;
  Preference: 0..3;
  Slot: 0..DEPTH-1;
  Fill: 0..DEPTH;
  ChannelSlot: 0..2*DEPTH-1;
  ChannelFill: 0..2*DEPTH;
  Hop: 0..HOPS-1;
  HopCount: 0..HOPS;
  Step: 0..5;
  DeathCount: 0..DEATHS;
  RevivalCount: 0..REVIVALS;

  -- A head is the flit with index 0.
  Flit: record
    packet: PacketId;
    index: Index;
    tail: boolean;
    poison: boolean;
  end;

  Mode: enum { Idle, Forward, Drop };

  -- Port 0 stands for a core or link port, 1 for meshx and 2 for meshy. The
  -- output is defined while the VC owns it, and the open packet while the
  -- receiver has seen its head and not its tail. A closing tail waits as a mark
  -- on the entry that it follows, or at the front once that entry has gone.
  InputVC: record
    fill: Fill;
    entry: array [Slot] of Flit;
    closeafter: array [Slot] of boolean;
    closing: Flit;
    mode: Mode;
    output: Port;
    outvc: VC;
    openpacket: PacketId;
    lastindex: Index;
  end;

  Owner: record
    port: Port;
    vc: VC;
  end;

  ChannelEntry: record
    flit: Flit;
    vc: VC;
  end;

  Channel: record
    fill: ChannelFill;
    entry: array [ChannelSlot] of ChannelEntry;
  end;

  Status: enum { Fresh, Live, Arrived, Done, Lost };

  -- The path lists the output port and VC taken at each router, as 2*port+vc.
  Packet: record
    status: Status;
    source: Router;
    vc: VC;
    destination: Router;
    length: Length;
    sent: Sent;
    entered: DeathCount;
    hops: HopCount;
    path: array [Hop] of Step;
  end;

  Sink: record
    packet: PacketId;
    next: Index;
  end;

var
  input: array [Router] of array [Port] of array [VC] of InputVC;
  owner: array [Router] of array [Port] of array [VC] of Owner;
  credit: array [Router] of array [MeshPort] of array [VC] of Fill;
  returning: array [Router] of array [MeshPort] of array [VC] of Fill;
  channel: array [Router] of array [MeshPort] of Channel;
  packet: array [PacketId] of Packet;
  injected: PacketCount;
  sending: array [Router] of array [VC] of PacketId;
  sink: array [Router] of array [VC] of Sink;
  deadlink: Link;
  faulty: Link;
  deaths: DeathCount;
  revivals: RevivalCount;

-- Mesh geometry

function neighbour(r: Router; m: MeshPort): Router;
begin
  if m = 1 then
    return (1 - r % 2) + 2 * (r / 2);
  endif;
  return r % 2 + 2 * (1 - r / 2);
end;

function link_of(r: Router; m: MeshPort): Link;
begin
  if m = 1 then
    return r / 2;
  endif;
  return 2 + r % 2;
end;

function link_alive(r: Router; m: MeshPort): boolean;
begin
  return isundefined(deadlink) | link_of(r, m) != deadlink;
end;

function port_dead(r: Router; o: Port): boolean;
begin
  if o = 0 then
    return false;
  endif;
  return !link_alive(r, o);
end;

-- The x neighbour's onward link is its meshy link, and the y neighbour's is its meshx link.
function onward_dead(r: Router; m: MeshPort): boolean;
begin
  return !link_alive(neighbour(r, m), 3 - m);
end;

-- Reference route table

function preference(r: Router; t: Router; o: Port): Preference;
var
  near: Router;
  far: Router;
begin
  if o = 0 then
    if t = r then
      return 3;
    endif;
    return 0;
  endif;

  if t = r then
    return 0;
  endif;

  near := neighbour(r, o);
  if near = t then
    return 3;
  endif;

  -- Paths that cross router 0 between its mesh ports serve VC0 only.
  far := neighbour(near, 3 - o);
  if near = 0 | (far != t & far = 0) then
    return 1;
  endif;
  return 2;
end;

-- The table of a mesh input at router 0 marks the turn to the other mesh port as 1.
function level_at(r: Router; p: Port; t: Router; o: Port): Preference;
begin
  if r = 0 & p != 0 & o != 0 & o != p & preference(r, t, o) > 0 then
    return 1;
  endif;
  return preference(r, t, o);
end;

-- Candidate outputs

function usable(r: Router; p: Port; v: VC; t: Router; o: Port): boolean;
var
  level: Preference;
begin
  level := level_at(r, p, t, o);
  if level = 0 | o = p | port_dead(r, o) then
    return false;
  endif;

  if v = 1 & level = 1 then
    return false;
  endif;

  if r = 0 & p != 0 & o != 0 & v = 1 then
    return false;
  endif;

  -- No onward mask on the turn across the dateline
  if o != 0 & level <= 2 & !(r = 0 & p != 0) then
    if onward_dead(r, o) then
      return false;
    endif;
  endif;
  return true;
end;

function best(r: Router; p: Port; v: VC; t: Router): Preference;
var
  top: Preference;
  level: Preference;
begin
  top := 0;
  for o: Port do
    if usable(r, p, v, t, o) then
      level := level_at(r, p, t, o);
      if level > top then
        top := level;
      endif;
    endif;
  endfor;
  return top;
end;

-- A VC1 packet from a core or link port with no VC1 candidate is routed as VC0.
function route_vc(r: Router; p: Port; v: VC; t: Router): VC;
begin
  if v = 1 & p = 0 then
    if best(r, p, 1, t) = 0 then
      return 0;
    endif;
  endif;
  return v;
end;

function output_vc(r: Router; p: Port; e: VC; o: Port): VC;
begin
  if r = 0 & p != 0 & o != 0 then
    return 1;
  endif;
  return e;
end;

function output_free(r: Router; o: Port; w: VC): boolean;
begin
  if !isundefined(owner[r][o][w].port) then
    return false;
  endif;
  if o = 0 then
    return true;
  endif;
  return credit[r][o][w] > 0;
end;

function front_destination(r: Router; p: Port; v: VC): Router;
begin
  return packet[input[r][p][v].entry[0].packet].destination;
end;

-- First free candidate in port order, or 3 when the head has to wait
function chosen(r: Router; p: Port; v: VC): PortOrNone;
var
  t: Router;
  e: VC;
  top: Preference;
begin
  t := front_destination(r, p, v);
  e := route_vc(r, p, v, t);
  top := best(r, p, e, t);
  if top > 0 then
    for o: Port do
      if usable(r, p, e, t, o) then
        if level_at(r, p, t, o) = top & output_free(r, o, output_vc(r, p, e, o)) then
          return o;
        endif;
      endif;
    endfor;
  endif;
  return 3;
end;

-- Guards shared by the rules and the drain check

function waiting_head(r: Router; p: Port; v: VC): boolean;
begin
  return input[r][p][v].fill > 0 & input[r][p][v].mode = Idle;
end;

function can_discard(r: Router; p: Port; v: VC): boolean;
var
  t: Router;
begin
  if !waiting_head(r, p, v) then
    return false;
  endif;
  t := front_destination(r, p, v);
  return best(r, p, route_vc(r, p, v, t), t) = 0;
end;

function can_grant(r: Router; p: Port; v: VC): boolean;
begin
  if !waiting_head(r, p, v) then
    return false;
  endif;
  return chosen(r, p, v) != 3;
end;

function holds_flit(r: Router; p: Port; v: VC): boolean;
begin
  return input[r][p][v].fill > 0 | !isundefined(input[r][p][v].closing.packet);
end;

function can_forward(r: Router; p: Port; v: VC): boolean;
begin
  if input[r][p][v].mode != Forward | !holds_flit(r, p, v) then
    return false;
  endif;
  if input[r][p][v].output = 0 then
    return true;
  endif;
  return credit[r][input[r][p][v].output][input[r][p][v].outvc] > 0;
end;

function can_drop(r: Router; p: Port; v: VC): boolean;
begin
  return input[r][p][v].mode = Drop & holds_flit(r, p, v);
end;

function can_continue(r: Router; v: VC): boolean;
begin
  return !isundefined(sending[r][v]) & input[r][0][v].fill < DEPTH;
end;

function progress(): boolean;
begin
  for r: Router do
    for m: MeshPort do
      if channel[r][m].fill > 0 | returning[r][m][0] > 0 | returning[r][m][1] > 0 then
        return true;
      endif;
    endfor;
    for v: VC do
      if can_continue(r, v) then
        return true;
      endif;
      for p: Port do
        if can_forward(r, p, v) | can_drop(r, p, v) then
          return true;
        endif;
        if waiting_head(r, p, v) then
          if can_discard(r, p, v) | can_grant(r, p, v) then
            return true;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
  return false;
end;

function drained(): boolean;
begin
  for r: Router do
    for v: VC do
      if !isundefined(sink[r][v].packet) | !isundefined(sending[r][v]) then
        return false;
      endif;
      for p: Port do
        if holds_flit(r, p, v) | input[r][p][v].mode != Idle
           | !isundefined(input[r][p][v].openpacket) | !isundefined(owner[r][p][v].port) then
          return false;
        endif;
      endfor;
    endfor;
    for m: MeshPort do
      if link_alive(r, m) & (credit[r][m][0] != DEPTH | credit[r][m][1] != DEPTH) then
        return false;
      endif;
    endfor;
  endfor;

  for id: PacketId do
    if packet[id].status = Live | packet[id].status = Arrived then
      return false;
    endif;
  endfor;
  return true;
end;

-- Credits held, credits and flits on their way, and occupied entries on a live link
function balanced(r: Router; m: MeshPort): boolean;
var
  count: array [VC] of ChannelFill;
  i: ChannelFill;
  w: VC;
  b: Router;
begin
  if !link_alive(r, m) then
    return true;
  endif;

  count[0] := 0;
  count[1] := 0;
  i := 0;
  while i < channel[r][m].fill do
    w := channel[r][m].entry[i].vc;
    count[w] := count[w] + 1;
    i := i + 1;
  endwhile;

  b := neighbour(r, m);
  for v: VC do
    if credit[r][m][v] + returning[r][m][v] + count[v] + input[b][m][v].fill != DEPTH then
      return false;
    endif;
  endfor;
  return true;
end;

-- True when packet a is still on the route that packet b has taken so far
function behind(a: PacketId; b: PacketId): boolean;
begin
  if packet[a].hops > packet[b].hops then
    return false;
  endif;
  for i: Hop do
    if i < packet[a].hops then
      if packet[a].path[i] != packet[b].path[i] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Buffer and channel operations

procedure push(var b: InputVC; f: Flit);
begin
  assert b.fill < DEPTH "buffer overflow";
  b.entry[b.fill] := f;
  b.closeafter[b.fill] := false;
  b.fill := b.fill + 1;
end;

procedure pop(r: Router; p: Port; v: VC);
begin
  alias b: input[r][p][v] do
    if b.closeafter[0] then
      assert isundefined(b.closing.packet) "two closes at the front";
      b.closing := b.entry[0];
      b.closing.index := b.entry[0].index + 1;
      b.closing.tail := true;
      b.closing.poison := true;
    endif;

    for i: Slot do
      if i + 1 < b.fill then
        b.entry[i] := b.entry[i + 1];
        b.closeafter[i] := b.closeafter[i + 1];
      endif;
    endfor;
    b.fill := b.fill - 1;
    undefine b.entry[b.fill];
    undefine b.closeafter[b.fill];
  endalias;

  -- One credit per freed entry, and none while the link is down
  if p != 0 then
    if link_alive(r, p) then
      assert returning[neighbour(r, p)][p][v] < DEPTH "credit above DEPTH";
      returning[neighbour(r, p)][p][v] := returning[neighbour(r, p)][p][v] + 1;
    endif;
  endif;
end;

-- The closing tail at the front goes before any stored flit.
procedure take(r: Router; p: Port; v: VC; var f: Flit);
begin
  if isundefined(input[r][p][v].closing.packet) then
    f := input[r][p][v].entry[0];
    pop(r, p, v);
  else
    f := input[r][p][v].closing;
    undefine input[r][p][v].closing;
  endif;
end;

procedure release(r: Router; p: Port; v: VC);
begin
  alias b: input[r][p][v] do
    if !isundefined(b.output) then
      undefine owner[r][b.output][b.outvc];
    endif;
    b.mode := Idle;
    undefine b.output;
    undefine b.outvc;
  endalias;
end;

-- A packet whose head has arrived keeps only what its remaining flits need, and a
-- finished one only its status, so that their history does not split states.
procedure forget_route(id: PacketId);
begin
  alias q: packet[id] do
    undefine q.source;
    undefine q.vc;
    undefine q.destination;
    undefine q.entered;
    undefine q.hops;
    undefine q.path;
  endalias;
end;

procedure retire(id: PacketId);
begin
  forget_route(id);
  alias q: packet[id] do
    if q.sent = q.length then
      undefine q.length;
      undefine q.sent;
    endif;
  endalias;
end;

procedure lose(id: PacketId);
begin
  assert packet[id].entered < deaths "packet lost without a dead link in its way";
  packet[id].status := Lost;
  retire(id);
end;

procedure deliver_local(r: Router; w: VC; f: Flit);
begin
  alias s: sink[r][w] do
    if f.index = 0 then
      assert isundefined(s.packet) "head inside an open packet at the core";
      assert packet[f.packet].destination = r "packet at the wrong core";
      for q: PacketId do
        if q < f.packet & packet[q].status = Live then
          if packet[q].source = packet[f.packet].source & packet[q].vc = packet[f.packet].vc then
            assert !behind(q, f.packet) "packet overtaken on its own path";
          endif;
        endif;
      endfor;
      packet[f.packet].status := Arrived;
      forget_route(f.packet);
    else
      assert !isundefined(s.packet) "body flit without an open packet at the core";
      assert s.packet = f.packet & s.next = f.index "flit out of order at the core";
    endif;

    if f.tail then
      assert f.poison | f.index = packet[f.packet].length - 1 "packet cut short without poison";
      packet[f.packet].status := Done;
      retire(f.packet);
      undefine s.packet;
      undefine s.next;
    else
      s.packet := f.packet;
      s.next := f.index + 1;
    endif;
  endalias;
end;

procedure send(r: Router; o: Port; w: VC; f: Flit);
begin
  if o = 0 then
    deliver_local(r, w, f);
  else
    assert credit[r][o][w] > 0 "flit sent without a credit";
    credit[r][o][w] := credit[r][o][w] - 1;
    alias c: channel[r][o] do
      c.entry[c.fill].flit := f;
      c.entry[c.fill].vc := w;
      c.fill := c.fill + 1;
    endalias;
  endif;
end;

-- Receiver close on a dead input. The poisoned tail takes no entry, so that the
-- entries announced on revival are exactly the free ones, and it leaves right
-- after the newest flit of its packet.
procedure close_input(r: Router; m: MeshPort; v: VC);
begin
  alias b: input[r][m][v] do
    if !isundefined(b.openpacket) then
      if b.fill > 0 then
        assert b.entry[b.fill - 1].packet = b.openpacket & !b.closeafter[b.fill - 1]
               "close behind a flit of another packet";
        b.closeafter[b.fill - 1] := true;
      else
        assert isundefined(b.closing.packet) & b.mode != Idle "close without its packet in progress";
        b.closing.packet := b.openpacket;
        b.closing.index := b.lastindex + 1;
        b.closing.tail := true;
        b.closing.poison := true;
      endif;
      undefine b.openpacket;
      undefine b.lastindex;
    endif;
  endalias;
end;

-- Sender side of a link that goes down
procedure stop_output(r: Router; m: MeshPort);
begin
  for i: ChannelSlot do
    if i < channel[r][m].fill then
      if channel[r][m].entry[i].flit.index = 0 then
        lose(channel[r][m].entry[i].flit.packet);
      endif;
    endif;
  endfor;
  channel[r][m].fill := 0;
  undefine channel[r][m].entry;

  for v: VC do
    credit[r][m][v] := 0;
    returning[r][m][v] := 0;
    if !isundefined(owner[r][m][v].port) then
      input[r][owner[r][m][v].port][owner[r][m][v].vc].mode := Drop;
    endif;
  endfor;
end;

-- Start

startstate "reset"
begin
  for r: Router do
    for p: Port do
      for v: VC do
        input[r][p][v].fill := 0;
        undefine input[r][p][v].entry;
        undefine input[r][p][v].closeafter;
        undefine input[r][p][v].closing;
        input[r][p][v].mode := Idle;
        undefine input[r][p][v].output;
        undefine input[r][p][v].outvc;
        undefine input[r][p][v].openpacket;
        undefine input[r][p][v].lastindex;
        undefine owner[r][p][v];
      endfor;
    endfor;

    -- Credits already announced after reset
    for m: MeshPort do
      for v: VC do
        credit[r][m][v] := DEPTH;
        returning[r][m][v] := 0;
      endfor;
      channel[r][m].fill := 0;
      undefine channel[r][m].entry;
    endfor;

    for v: VC do
      undefine sending[r][v];
      undefine sink[r][v];
    endfor;
  endfor;

  for id: PacketId do
    undefine packet[id];
    packet[id].status := Fresh;
  endfor;

  injected := 0;
  undefine deadlink;
  undefine faulty;
  deaths := 0;
  revivals := 0;
end;

-- Sources

ruleset r: Router; v: VC; t: Router; n: Length do
  rule "core starts a packet"
    r < SOURCES & injected < PACKETS & isundefined(sending[r][v]) & t != r & input[r][0][v].fill < DEPTH
  ==>
  var
    f: Flit;
  begin
    injected := injected + 1;
    alias q: packet[injected] do
      q.status := Live;
      q.source := r;
      q.vc := v;
      q.destination := t;
      q.length := n;
      q.sent := 1;
      q.entered := deaths;
      q.hops := 0;
    endalias;

    f.packet := injected;
    f.index := 0;
    f.tail := n = 1;
    f.poison := false;
    push(input[r][0][v], f);

    if n > 1 then
      sending[r][v] := injected;
    endif;
  end;
end;

ruleset r: Router; v: VC do
  rule "core continues its packet"
    can_continue(r, v)
  ==>
  var
    f: Flit;
  begin
    alias q: packet[sending[r][v]] do
      f.packet := sending[r][v];
      f.index := q.sent;
      f.tail := q.sent = q.length - 1;
      f.poison := false;
      q.sent := q.sent + 1;
      if f.tail & (q.status = Lost | q.status = Done) then
        undefine q.length;
        undefine q.sent;
      endif;
    endalias;
    push(input[r][0][v], f);
    if f.tail then
      undefine sending[r][v];
    endif;
  end;
end;

-- Routers

ruleset r: Router; p: Port; v: VC do
  rule "head discarded"
    can_discard(r, p, v)
  ==>
  var
    f: Flit;
  begin
    take(r, p, v, f);
    assert f.index = 0 "body flit at an idle input";
    lose(f.packet);
    if !f.tail then
      input[r][p][v].mode := Drop;
    endif;
  end;

  rule "head granted"
    can_grant(r, p, v)
  ==>
  var
    f: Flit;
    o: Port;
    w: VC;
  begin
    o := chosen(r, p, v);
    take(r, p, v, f);
    assert f.index = 0 "body flit at an idle input";
    w := output_vc(r, p, route_vc(r, p, v, packet[f.packet].destination), o);
    assert isundefined(owner[r][o][w].port) "output VC granted twice";

    alias q: packet[f.packet] do
      q.path[q.hops] := 2 * o + w;
      q.hops := q.hops + 1;
    endalias;

    send(r, o, w, f);
    if !f.tail then
      owner[r][o][w].port := p;
      owner[r][o][w].vc := v;
      input[r][p][v].mode := Forward;
      input[r][p][v].output := o;
      input[r][p][v].outvc := w;
    endif;
  end;

  rule "body forwarded"
    can_forward(r, p, v)
  ==>
  var
    f: Flit;
  begin
    take(r, p, v, f);
    assert f.index != 0 "head inside an open packet";
    send(r, input[r][p][v].output, input[r][p][v].outvc, f);
    if f.tail then
      release(r, p, v);
    endif;
  end;

  rule "flit dropped"
    can_drop(r, p, v)
  ==>
  var
    f: Flit;
  begin
    take(r, p, v, f);
    assert f.index != 0 "head inside a dropped packet";
    if f.tail then
      release(r, p, v);
    endif;
  end;
end;

-- Links

ruleset r: Router; m: MeshPort do
  rule "flit arrives"
    channel[r][m].fill > 0
  ==>
  var
    e: ChannelEntry;
    b: Router;
  begin
    e := channel[r][m].entry[0];
    alias c: channel[r][m] do
      for i: ChannelSlot do
        if i + 1 < c.fill then
          c.entry[i] := c.entry[i + 1];
        endif;
      endfor;
      c.fill := c.fill - 1;
      undefine c.entry[c.fill];
    endalias;

    b := neighbour(r, m);
    alias x: input[b][m][e.vc] do
      if e.flit.index = 0 then
        assert isundefined(x.openpacket) "head inside an open packet";
      else
        assert !isundefined(x.openpacket) "body flit without an open packet";
        assert x.openpacket = e.flit.packet "flits of two packets interleaved";
        assert x.lastindex + 1 = e.flit.index "flit out of order";
      endif;
      push(x, e.flit);
      if e.flit.tail then
        undefine x.openpacket;
        undefine x.lastindex;
      else
        x.openpacket := e.flit.packet;
        x.lastindex := e.flit.index;
      endif;
    endalias;
  end;
end;

ruleset r: Router; m: MeshPort; v: VC do
  rule "credit arrives"
    returning[r][m][v] > 0
  ==>
  begin
    returning[r][m][v] := returning[r][m][v] - 1;
    assert credit[r][m][v] < DEPTH "credit above DEPTH";
    credit[r][m][v] := credit[r][m][v] + 1;
  end;
end;

-- Faults

-- Links H0, H1, V0 and V1 in that order, and only the first LINKS of them can
-- die. A link that has come back is the only one to die again.
ruleset k: Link do
  rule "mesh link dies"
    k < LINKS & deaths < DEATHS & isundefined(deadlink) & (isundefined(faulty) | faulty = k)
  ==>
  var
    a: Router;
    m: MeshPort;
  begin
    deaths := deaths + 1;
    deadlink := k;
    if deaths < DEATHS then
      faulty := k;
    else
      undefine faulty;
    endif;
    if k < 2 then
      a := 2 * k;
      m := 1;
    else
      a := k - 2;
      m := 2;
    endif;

    stop_output(a, m);
    stop_output(neighbour(a, m), m);
    for v: VC do
      close_input(a, m, v);
      close_input(neighbour(a, m), m, v);
    endfor;
  end;
end;

-- The channels are empty here, because a configuration write takes far longer
-- than a mesh stage.
rule "mesh link revived"
  revivals < REVIVALS & !isundefined(deadlink)
==>
var
  a: Router;
  m: MeshPort;
begin
  revivals := revivals + 1;
  if deadlink < 2 then
    a := 2 * deadlink;
    m := 1;
  else
    a := deadlink - 2;
    m := 2;
  endif;
  undefine deadlink;

  for v: VC do
    returning[a][m][v] := DEPTH - input[neighbour(a, m)][m][v].fill;
    returning[neighbour(a, m)][m][v] := DEPTH - input[a][m][v].fill;
  endfor;
end;

-- Properties

invariant "credits and free entries agree"
  forall r: Router do forall m: MeshPort do balanced(r, m) endforall endforall;

invariant "network drains"
  progress() | drained();
