=================
PEWAUKEE-NOC plan
=================

The network
===========

PEWAUKEE-NOC joins the eight cores and the four serial-link controllers of a
radiation-hardened space processor. Four routers form a 2x2 mesh. Each router
has two core ports, one port to a link controller and two mesh ports (``meshx``
toward its x neighbour, ``meshy`` toward its y neighbour). A port moves one flit
per cycle in each direction, 32 data bits with 7 SEC-DED check bits, on two
virtual channels (VC0 and VC1) with credit flow control. At 135 MHz that is 4.32
Gb/s per port, the payload rate of two 2.7 Gbaud 8b/10b lanes.

The block is built at two levels in IHP SG13G2. ``noc_router`` is a partition
that is hardened once and placed four times, mirrored so that each router faces
the centre of the die. ``noc_top`` holds the four routers and the logic that
they share: a register stage on each mesh link, the fault map, the heartbeat
monitors, the route-table write and scrub engine, the memory BIST controller and
the configuration port. A router learns its position from the straps ``pos_x``
and ``pos_y``, which the top ties. One netlist, one abstract and one set of
timing views therefore serve all four copies.

=========== ======== ========== =========== ==================== ==========
instance    position corner     orientation core ports           link port
=========== ======== ========== =========== ==================== ==========
u_router_00 (0,0)    south-west R0          core0, core1 (south) link0 (west)
u_router_10 (1,0)    south-east MY          core2, core3 (south) link2 (east)
u_router_01 (0,1)    north-west MX          core4, core5 (north) link1 (west)
u_router_11 (1,1)    north-east R180        core6, core7 (north) link3 (east)
=========== ======== ========== =========== ==================== ==========

In its own frame (R0) a router has its core ports on the south edge, its link
port on the west edge, and both mesh ports and all service pins on the north
edge, which faces the top's logic in all four orientations. Mirroring keeps the
direction of each metal layer, which is why one abstract is enough.

The pins, registers, codes, timing at the pins and collision rules of both
levels are defined in *PEWAUKEE-NOC interface*.

================ ==================== ====== ==========
level            instances (estimate) SRAMs  pins
================ ==================== ====== ==========
noc_router       16,000               5      606
noc_top, own     12,000               none   1,240
whole block      76,000               20
================ ==================== ====== ==========

Clocks and modes
----------------

========= ================================ =====================================
clock     period                           drives
========= ================================ =====================================
clk_noc   7.407 ns (135 MHz)               routers, mesh stages, fault map,
                                           heartbeat, table engine, BIST
clk_cfg   40 ns (25 MHz), asynchronous     configuration port only
both      50 ns in scan shift              every scan flop
========= ================================ =====================================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are held at 1 and the clock gates are open. Setup is timed with
0.22 ns of uncertainty and hold with 50 ps, at the slow corner (1.08 V, 125 C)
with 5% OCV, and hold also at the fast corner.

Router pipeline
===============

Each of the five input ports has an input unit with two VC buffers of ``DEPTH``
= 5 entries and a copy of the route table, a two-port 256x16 SRAM
(``RM_IHPSG13_2P_256x16_c2_bm_bist``). Each of the five output ports has an
output register and one credit counter per VC for the peer's buffer. One
allocator between them matches input VCs to output VCs in a single cycle and
steers the crossbar.

A head flit passes six register stages. Each stage below registers the result of
the work listed beside it.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - edge
     - register
     - work before the edge, and what the register holds
   * - E1
     - input register
     - The pins are captured with no logic in front. The register holds the
       39-bit flit and its control bits (``valid``, ``vc``, ``head``, ``tail``,
       ``poison``), with the control bits triplicated.
   * - E2
     - VC buffer entry and SRAM port A
     - The syndrome is computed, a single error is corrected and an
       uncorrectable one is flagged. The corrected codeword is written to the
       next entry of its VC with triplicated head, tail and poison marks. For a
       head, the SRAM samples the corrected destination (bits 7:0) as its
       port A address.
   * - E3
     - table data
     - The SRAM read (5.14 ns clock-to-output at the slow corner). The
       register holds the 16-bit read data, the port B write data of the same
       edge, and a flag that is set when that write hit the same entry.
   * - E4
     - route result
     - The written data is selected when the flag is set, and the entry is
       checked and corrected. The corrected 16-bit codeword is stored with the
       head's buffer entry, with a triplicated route-ready flag and a
       triplicated flag for an entry that is invalid or uncorrectable.
   * - E5
     - grant
     - The stored entry is decoded again, then masked by the dead ports, the
       onward links and the turn table, the VC rule is applied, credits and
       output ownership are checked, and three copies of the round-robin
       arbiters choose the winners. The voted grants are registered in three
       copies, and so is the credit pulse for ``P_rx_credit``.
   * - E6
     - output register
     - The granted entry is read, corrected a second time (an uncorrectable
       payload goes out poisoned) and steered through the crossbar. The
       register holds the flit and its triplicated control, voted at the pins.

A head therefore leaves on the tx pins six cycles after it was presented on the
rx pins. Body and tail flits need no route. They skip E3 and E4 and take four
cycles (E1, E2, E5, E6). E5 is the tightest stage, because the requirements fix
allocate-and-switch at one cycle. We expect 25 to 30 gate levels there
(estimate).

E3 has no logic in front of it because the SRAM read is slow. At the slow corner
the period leaves 7.407 - 5.14 - 0.22 (uncertainty) - 0.26 (5% OCV on the SRAM
arc) - 0.4 (skew between the SRAM clock pin and E3) = 1.39 ns for the wire from
the SRAM pins and the setup of E3, which leaves about 0.9 ns of slack
(estimate).

Each head keeps its route result in its buffer entry, which lets any number of
short packets queue in one VC, each with its own result. A head that waits at E5
is evaluated again in each cycle from its stored entry. An output that dies
while it waits moves it to the next preference, and it is discarded only when no
candidate is left.

SRAM port A serves the lookups. Port B belongs to the top's table engine, for
configuration writes and scrub reads. A lookup and a port B write to the same
entry at the same edge take the written data, because E3 holds it beside the
SRAM data. Lookups therefore never stall and writes never wait.

Credit loop and buffer depth
============================

A sender may only send a flit for which it holds a credit, and the credit comes
back when the receiving router grants the flit onward. On a mesh link the credit
of a head flit is away for ten cycles.

===== ===================== ==================================================
cycle where                 what happens at the edge
===== ===================== ==================================================
1     upstream E5           grant, one credit used
2     upstream E6           flit in the output register
3     top mesh stage        flit in the top register
4     downstream E1         input register
5     downstream E2         buffer write and table read
6     downstream E3         table data
7     downstream E4         route result stored
8     downstream E5         grant, credit pulse registered
9     top mesh stage        credit pulse in the top register
10    upstream counter      credit counted, usable by the grant at the next edge
===== ===================== ==================================================

Each credit therefore carries one flit per ten cycles. With single-flit packets
every flit is a head, and a port carries one flit per cycle only if both VCs
together hold ten credits. That needs 2 x ``DEPTH`` >= 10, or ``DEPTH`` >= 5. We
use 5, which leaves no spare credit. One extra register anywhere in this loop
would make it 11 cycles and cap the port at 10/11 = 91%, which is why no stage
may be added to it. For the same reason ``P_tx_credit`` feeds the counters
directly and the credit pulse is registered at the grant edge.

Both VCs must carry traffic to reach full rate. A single VC alone gets
``DEPTH``/10 of the link (50%) with single-flit packets. Body flits skip E3 and
E4, and with their eight-cycle loop a single VC gets ``DEPTH``/8 (62.5%) with
long packets.

A core or a link controller sees the same loop at the top-level pins, without
the mesh stages. To keep a port at full rate it must return the credit for a
flit within 7 cycles of the flit's appearance on the tx pins, and send the next
flit within 5 cycles of a credit pulse on the rx credit pins. A mesh peer uses
exactly these 7 and 5 cycles.

Flit and table-entry formats
============================

A flit is 32 data bits with 7 check bits of a Hsiao (39,32) SEC-DED code. The
header flit carries the destination ID in data bits 7:0, and the network
interprets no other bit. A route-table entry is 11 data bits with 5 check bits
of a (16,11) code built the same way. The data bits hold a 2-bit preference for
each of the five outputs and a valid bit. The bit assignments and the check
matrices are in *PEWAUKEE-NOC interface*, section Flit and code formats.

For example, router (1,0) holds this entry for a head from core2 (its ``core0``
port) to core4 at router (0,1).

======== ====== ====== ====== ====== ====== ===== ========== ========
output   core0  core1  link   meshx  meshy  valid check bits codeword
======== ====== ====== ====== ====== ====== ===== ========== ========
value    0      0      0      1      2      1     10101      0xAE40
======== ====== ====== ====== ====== ====== ===== ========== ========

The ``meshx`` path passes router (0,0) between its mesh ports and is preference
1. The ``meshy`` path goes through router (1,1), which is not the destination's
router, and is preference 2. At router (1,1) the entry for the same destination
from its ``meshy`` input has ``meshx`` at preference 3 and reads 0x84C0.

The reference tables loaded by the testbenches number the destinations as
follows. IDs 0 to 7 are cores 0 to 7, and IDs 8 to 11 are link controllers 0 to
3, where link N is the link port of the router that *PEWAUKEE-NOC interface*
maps it to. Any other ID d is off-chip and is served by link controller (d mod
4).

Routing
=======

Preferences
-----------

Preference 0 means never. Preference 3 is reserved for a local output (core or
link) or for a mesh output whose neighbour is the destination's router.
Preference 2 is any other ordinary path. Preference 1 marks a path that passes
router (0,0) between its two mesh ports, and only VC0 packets may use it. The
tables must mark such a path as preference 1 at each router along it, and the
reference model rejects any table that a test loads if it breaks this rule.
U-turns are preference 0.

In each cycle that a head waits, its candidates are computed from its stored
entry.

1. An output is usable if its preference is not 0, the port is not dead, the
   turn from the input port and VC to it is legal, and, for a mesh output at
   preference 1 or 2, the onward link of that neighbour is not dead. The last
   condition does not apply at router (0,0) to a packet that turns from one mesh
   port to the other.
2. VC0 packets may use preferences 1 to 3, VC1 packets only 2 and 3.
3. The candidates are the usable outputs at the highest preference present, and
   the first free one in port order wins.

The onward mask is the router's input ``fault_far``. Outside router (0,0), a
mesh output at preference 1 or 2 sends the packet to a neighbour that is not its
destination's router. In a 2x2 mesh that neighbour has one onward mesh link
only, because a U-turn is illegal. If that link is dead the packet would be
stranded one hop later, and the output is therefore masked here while another
path is still open. A mesh output at preference 3 ends at the destination's
router and needs no onward mask. At (0,0) the turn between the mesh ports is
preference 1 even when the neighbour is the destination's router, and the mask
is not applied there. Under a single dead link such a packet does not need the
onward link, because if the onward link were the dead one, its source would have
used the direct link at preference 3.

Virtual channels and the dateline
---------------------------------

A packet keeps its VC, with two exceptions.

* At router (0,0) a VC0 packet that passes from one mesh port to the other
  leaves on VC1, and a VC1 packet may never take that turn.
* A VC1 packet that enters at a core or link port and has no VC1 candidate
  leaves on VC0.

The turn table is fixed logic indexed by position, input port, input VC and
output port. It forbids U-turns and the VC1 turn through (0,0), and allows every
other turn. Cores and link controllers choose the VC on which a packet enters,
so traffic uses both VCs. Only packets whose remaining routes all pass (0,0) are
moved to VC0, and in a fault-free mesh there are none, because each pair of
routers has a minimal path that avoids passing (0,0).

Deadlock freedom
----------------

Wormhole routing is free of deadlock when the channel dependency graph is
acyclic and each sink eventually accepts its packets. A channel is one VC of one
direction of one mesh link, which gives 16 channels. A dependency exists where a
packet can hold one channel while it waits for the next, which in a 2x2 mesh
happens only where it passes a router between its two mesh ports. Core and link
ports add no edge between mesh channels, because a packet that enters there
holds no mesh channel, and one that leaves there waits only for its sink.

Without any restriction the graph of each VC has two cycles, one each way around
the mesh.

* Clockwise: 00→10 needs 10→11, which needs 11→01, which needs 01→00, which
  needs 00→10.
* Anticlockwise: 00→01 needs 01→11, which needs 11→10, which needs 10→00, which
  needs 00→01.

Both cycles contain one turn at router (0,0) (01→00 then 00→10, and 10→00 then
00→01). On VC1 that turn is forbidden, and the VC1 graph keeps only the chains
that end at (0,0), which are acyclic. On VC0 the turn exists but leads to a VC1
channel. It is not an edge of the VC0 graph either, and the VC0 graph is acyclic
as well. The only edges between the two graphs go from VC0 to VC1, and the whole
graph is therefore acyclic. The rule at entry (VC1 to VC0) starts at a core or
link port, which no mesh channel depends on. Removing a dead link removes
channels and edges and cannot create a cycle.

Here is a packet from core2 at router (1,0) to core4 at router (0,1), which is
diagonal in the mesh.

* No fault. At (1,0) ``meshy`` is at preference 2 and ``meshx`` at 1. The packet
  takes ``meshy`` on the VC it entered with. At (1,1) ``meshx`` is at preference
  3 and leads to (0,1).
* Link V1 between (1,0) and (1,1) dead. Only ``meshx`` is left, at preference 1,
  and a VC1 packet moves to VC0 at entry. At (0,0) it passes from ``meshx`` to
  ``meshy`` and moves to VC1, and at (0,1) it leaves at ``core0``. Its channels
  are 10→00 on VC0 and then 00→01 on VC1.
* Link H1 between (0,1) and (1,1) dead. The onward-link bit of ``fault_far`` at
  (1,0) masks ``meshy``, whose neighbour's only onward link is H1. The packet
  takes ``meshx`` at preference 1 as in the case above. Without the mask it
  would reach (1,1) and find its only output dead.

With no fault no packet is lost, and with any single dead mesh link every
destination stays reachable for packets that enter after the fault is marked. A
packet that is already past its last alternative when a link dies is discarded.

Faults
======

Dead ports
----------

The fault map in the top holds one dead bit for each of the 20 router ports. A
bit is set by a link error count that reaches the threshold, by a heartbeat
timeout or by configuration, and only configuration clears it. A mesh link that
fails in either direction is marked dead at both of its routers. Each router
receives its five bits as ``fault_dead`` and two onward-link bits as
``fault_far``, each in three copies that it registers and votes.

A dead port is dead in both directions. A dead input closes any open packet with
a poisoned tail, drops ``P_ready`` and ignores ``valid``. A stuck or babbling
sender then cannot fill its buffers. A dead output discards what is routed to it
and ignores credits. A head whose candidates are all dead moves to a lower
preference or, with none left, is discarded up to its tail.

Error containment
-----------------

A router input corrects single errors as the flit enters (between E1 and E2),
and the output corrects again before E6, which removes an upset in a buffer
before the flit leaves. A flit that arrives with an uncorrectable error is
forwarded with ``poison`` set and its data as received. The packet stays whole,
and the destination learns that it lost data. A head with an uncorrectable error
is discarded up to its tail, because its destination cannot be trusted. The same
happens to a head whose entry is invalid or uncorrectable, or whose candidate
set is empty. Every discard is counted.

The checker in each mesh stage counts valid flits with a nonzero syndrome that
are not poisoned. A poisoned flit is not counted, which charges a double error
only to the link where it arose. For example, a flit that is hit twice on H0
from (0,0) to (1,0) raises the H0 count once, is forwarded poisoned by (1,0),
and leaves the count of V1 unchanged when it crosses to (1,1). Without this rule
two healthy links on the packet's path would reach the threshold.

Ports up and down
-----------------

A port is up while both sides are ready. ``P_ready`` says that this side is out
of reset, not in BIST and alive, and ``P_peer_ready`` says the same of the peer.
Credits are counted only while the port is up.

When a port comes up, each receiver announces its free entries as credit pulses
and each sender starts from zero. When it goes down, the sender zeroes its
credits and drops the rest of any open packet, and the receiver closes any open
packet with a poisoned tail and discards flits until the next head. A port that
configuration revives, and a port whose peer leaves reset, run the same
sequence, and the two ends always agree on credits. A head waits while its
output is down. The cycle-level rules are in *PEWAUKEE-NOC interface*, section
Port up and down.

Four points of the port logic keep the two ends in step when a port goes down
and comes back within a few cycles.

* The E6 register takes a grant only if the port is up in the cycle of the
  grant register and ``up_next`` says that it stays up. A grant made with the
  credit flag of the last up cycle is cancelled there, so no flit leaves in a
  down cycle. The output's ownership and the input's packet state then treat the
  cancelled flit's packet as cut: a head or body flit leaves the packet open and
  the existing rule drops its rest, and a cancelled tail (a single-flit packet
  too) raises a discard at its input. ``P_ready`` falls one cycle after a dead
  mark stops the grants, so the last granted flit still leaves while both ends
  of a mesh link, which are marked together, count the link as up.
* The count of entries to announce is taken from the buffer in every cycle in
  which the registered port state is still down, and the pulses start in the
  second cycle up. A flit that E1 still held when the port fell is then in the
  count.
* Each input keeps a count of discard pulses owed. Every discard of a cycle
  (head discards, packets cut at their output, cancelled tails, drops on
  arrival) adds to it, and ``event_discard`` pays out one pulse per cycle. Up to
  four discards can meet in one cycle. Packets cut with no flit left need no
  entry, so the count is bounded by 2 x ``DEPTH`` + 2 (12 at ``DEPTH`` = 5) rather
  than by the entries, and it has 4 bits and saturates. It is single, like the
  event counters, because an upset in it only adds or loses pulses.
* A closing tail is kept as a mark on the entry after which it goes out, or as
  a mark at the front when the cut packet has no flit left in the buffer. New
  heads are stored behind a waiting close, and each cut packet gets its own
  mark, so closes leave in the order of the cuts. A VC needs at most one front
  mark, because no later packet can leave ahead of a waiting close. The marks
  and the announcement count are flow-control state, triplicated and voted like
  the head, tail and poison marks.

Protection against upsets
=========================

The table lists each class of state and how it is protected against single-event
upsets.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - state
     - protection
     - where
   * - flits
     - SEC-DED (39,32), corrected at input and output, stored with check bits
     - E1, VC buffers, E6, mesh stages (checked)
   * - route-table entries
     - SEC-DED (16,11), corrected at each lookup, scrubbed
     - the 20 SRAMs
   * - stored route results
     - the corrected codeword keeps its check bits and is decoded again at
       every E5 evaluation
     - each head's buffer entry
   * - flow-control bits
     - three copies in preserved modules, voted, each copy reloaded in each
       cycle
     - control at E1, E6 and in the mesh stages, head, tail and poison marks,
       closing marks, counts of entries to announce, FIFO pointers, route-ready and unusable flags, grants, credit pulses,
       credit counters, arbiter pointers, output ownership, dead-port and
       onward-link masks
   * - reset synchronizers
     - three two-flop synchronizers per reset, voted
     - top, both clock domains
   * - BIST start and run state
     - triplicated and voted
     - BIST controller
   * - settings that steer the network
     - three copies written together, voted, each copy reloaded in each cycle
     - CONTROL, IRQ_EN, THRESH and HB_LIMIT in the register block
   * - configuration access
     - three voted request synchronizers and triplicated access state on
       clk_noc, the clk_cfg half single
     - configuration port and register block
   * - route-table requests
     - one triplicated request group per router, to be placed at its
       ``mnt_`` pins
     - table engine

A triplicated register is ``noc_tmr_reg``, which contains three ``noc_tmr_copy``
instances and one ``noc_vote``. Each copy loads ``enable ? d : voted`` in each
cycle. An upset copy is outvoted at once and repaired at the next edge. Both
modules are marked ``keep_hierarchy``. Otherwise synthesis would merge the three
equal copies into one flop and reduce the voter to a wire, and the functional
tests would still pass. The upset-injection run on the final netlist checks that
the copies survived (see Verification).

A stored route result keeps its check bits. An upset in a buffer entry is
corrected when the entry moves to the front of its VC and changes nothing at the
pins. The front entry's copy of the word (the front copy) is checked in every
cycle. When it fails while a head waits on it, the head is left out of that
cycle's arbitration and the corrected word is loaded at the next edge, so one
upset in a front copy acts exactly as if the head's route result had not been
ready for one cycle. The correction raises no event. Where each output port is
requested from one input port only, and the two VCs of that port use separate
output VCs (as in the peak pattern), the pins then differ from the same traffic
without the upset only as follows. The head leaves at most one cycle late, and
so does whatever queues behind it on that output until the output next falls
idle. The other VC of the same input can take the freed cycle, so its flits can
leave up to one cycle early. Every flit keeps its port, VC, order on that output
VC and content, no flit, credit pulse or event pulse moves by more than one
cycle, and the number of credit pulses on each port and VC and of each event on
each port is unchanged. Where other inputs compete for the head's output, the
head can lose it to one of them, and their order then follows the arbitration
rules as for a head that arrived a cycle later. The upset run holds front-copy
upsets to this rule instead of to equal traces.

The payload of a buffer entry is not triplicated, because SEC-DED covers it at a
fraction of the cost. The settings are triplicated because one of them steers
the whole network. With a single THRESH, one upset that turned the reset value 4
into 0 marked every mesh port dead at once. The copies reload their vote in
every cycle, so upsets cannot pile up in them until two copies agree on a wrong
value.

Each link error count and each heartbeat count carries an even parity bit, which
is written with every change of the count. A count whose parity is wrong reaches
no limit, and at the next edge it restarts from zero with its parity bit. A
heartbeat pin is sampled through three registers, and a toggle restarts the
count while it lies between either neighbouring pair, for two cycles. With two
registers, an upset of the second in the cycle in which it took a toggle would
hide that toggle, and a core whose toggles came more than HB_LIMIT / 2 cycles
apart would be marked dead. One upset in a count, in its parity bit or in a
heartbeat pin register therefore never marks a port dead. It can only delay a
real failure, as given in *PEWAUKEE-NOC interface*, section Fault map. The event
counters and IRQ_STAT stay single, because an upset there changes a reading but
marks no port dead.

The parity bit is the cheapest design that meets this rule. Synthesized alone, a
heartbeat monitor grows by two flops and about 47 gates (186 to 235 cells) and a
link error counter by one flop and about 20 gates, 756 cells in all. Two copies
that must both reach the limit would add a second incrementer and comparator to
each counter, and three voted copies two of them. In the flat synthesis of the
top, the change adds 980 cells (13,443 to 14,423 cells of the top's own logic
outside the kept copy and voter modules) and 11,800 um2 of cell area, 3.9% of
the top's own 305,000 um2. The cells that the change adds to the routed top and
the band's utilization after it are given in *PEWAUKEE-NOC integration notes*.
Release 1.1 was built without the parity bits, so there one upset in a count can
mark a healthy port dead until software revives it with DEAD_CLR.

The clk_noc half of the configuration handshake is triplicated, so an upset
there can neither start an access nor repeat one, and the write strobes act only
in the cycle that the voted access state marks. The clk_cfg half is single,
because it holds only the access in flight. The outcome of one upset in each of
its flops is listed in *PEWAUKEE-NOC interface*, section Upsets in the
handshake. The worst of them repeat one access or lose the next one.

The table engine drives each router's ``mnt_`` pins from a triplicated request
group of its own (request, write flag, table, entry and data, 29 bits), so that
the flow can place the group beside that router's service pins. One group for all
four routers drove the four sets of pins across the band, about 3 mm.

Resets
======

``rst_noc_n`` and ``rst_cfg_n`` are asserted asynchronously and released through
three two-flop synchronizers in their domain, whose outputs are voted. Each
router takes its ``rst_n`` from the voted clk_noc synchronizer, already
synchronous to clk_noc. No port accepts a transfer while the logic behind it is
in reset, because ``P_ready`` is low.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - reset
     - minimum low time
     - what a reset of this domain alone does
   * - ``rst_noc_n``
     - 4 clk_noc cycles (29.6 ns)
     - Empties the buffers and mesh stages, marks all ports alive, returns
       the clk_noc counters and registers to their reset values, lowers all
       ``P_ready`` outputs and stops BIST. The tables keep their contents. A
       configuration access waits, and one that was under way is carried out
       again from the start.
   * - ``rst_cfg_n``
     - 4 clk_cfg cycles (160 ns)
     - Holds ``cfg_ack`` and ``cfg_irq`` low and ignores requests. Traffic and
       every clk_noc register are untouched.
   * - router ``rst_n``
     - 4 clk_noc cycles
     - As ``rst_noc_n`` for one router, with every output low.

The minimum lengths come from what must still happen on clock edges, because the
assertion itself clears all flops that have a reset.

Router ``rst_n``. Registers without reset (the SRAM command, address and data
registers, the held fields of a table access, flit payloads) and the enable
latches of the clock gates take the values that the logic in reset gives them at
the first edge. The port-B request register of the maintenance stage does have
an asynchronous reset, so the SRAM enable of port B falls at the assertion. If
BIST was running, the SRAMs' BIST enable falls at the assertion. The first functional access after the reset reaches an SRAM one edge
after the first edge with ``rst_n`` high, which gives the idle cycle that the
SRAM datasheet asks for after that change. One edge in reset is therefore
enough. We specify 4 cycles, the same as for ``rst_noc_n``, which leaves three
edges of margin and is no more than the top provides. A port that is dead at the
pins never shows ``P_ready`` after the reset, not even in its first cycle.

``rst_noc_n``. Registers without reset in the top (the held fields of a
configuration access, the BIST command registers) need the same single edge.
Because the assertion is asynchronous to clk_noc, a pulse can lose up to one
cycle before its first clean edge. A pulse of 4 cycles holds at least three
clean edges whatever its phase, two more than needed. The synchronizers then
hold the domain in reset for two more edges after the release, and each router
sees at least five edges with ``rst_n`` low. In those last two edges ``P_ready``
is still low, which lets the peers see their ports go down.

``rst_cfg_n``. The clk_noc side of the configuration handshake is not reset by
it. That side sees the request fall after two clk_noc edges, or three where the
voted synchronizers resolve apart, and lowers its acknowledge at the next one.
If the request falls while an access is under way, that access is completed
without an acknowledge, and a new request is taken only after it. Counting one
cycle for the asynchronous phase, the acknowledge is low 5 x 7.407 = 37.0 ns
after the assertion. It must be low before the clk_cfg synchronizers leave
reset, or a request in the first cycle after the reset could meet the
acknowledge of the access that the reset cut off. One clk_cfg cycle for the
phase and one that covers the 37.0 ns would do. The specified 4 cycles (160
ns) leave two cycles of margin. The master cannot tell whether a write that the
reset cut off landed and repeats it, which is safe because register writes are
idempotent.

A ``rst_noc_n`` during an access works the other way round. The clk_cfg side
keeps its request up, and after the reset the clk_noc side sees it and carries
out the access again. The held read data has no reset. A reset that cuts an
acknowledge short therefore cannot change the data that the clk_cfg side may be
sampling at that moment. If the clk_cfg side did see that short acknowledge, it
lowers its request while the clk_noc side repeats the access, and the rule above
keeps the repeated access from answering the master's next request.

Memory BIST
===========

Software starts BIST by writing 1 to bit 0 of the BIST register. The controller
raises ``bist_en`` at all four routers, which then behave as if in reset, with
``P_ready`` low and their buffers emptied, and pauses the scrubber. Two cycles
later the SRAMs switch to their BIST pins, which keeps functional accesses a
cycle away from the change. The controller runs March C- on all 20 SRAMs at
once, first through port A and then through port B, on the backgrounds all zeros
and all ones. Each router compares the read data at the third edge after it
samples a command, and keeps a sticky fail bit for each port of each table. Two
ports and two backgrounds at 10 operations per address give 2 x 2 x 10 x 256 =
10,240 operations, about 76 us at one operation per cycle (estimate).

When the March ends, ``bist_en`` falls, the SRAMs return to their functional
pins one cycle later, and no functional access reaches them for two edges. The
ports then come up and announce their credits as after a reset. The result is in
BIST (done, fail), BISTFAIL and IRQ_STAT. Each table is then all zeros, a valid
codeword with the valid bit clear, and heads are discarded and counted until
software writes the tables again. A reset of the clk_noc domain stops BIST. The
start and run state is triplicated, because a single upset there would otherwise
start a March that overwrites all tables.

Top units
=========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - mesh stage
     - One register each way on each of the four mesh links, for flit,
       control, credits and ready. Control, credits and ready are triplicated.
       A SEC-DED checker on each direction feeds the link error counters,
       whose counts carry a parity bit each.
   * - fault map
     - 20 triplicated dead bits, set by link errors at the threshold,
       heartbeat timeouts or configuration, cleared only by configuration.
       It drives ``fault_dead`` and ``fault_far`` of the four routers.
   * - heartbeat
     - One timeout counter for each core and link controller, restarted by
       each toggle of its heartbeat input and by a parity error of its count.
   * - table engine
     - Configuration reads and writes of the 20 tables, and a scrubber that
       reads every entry and writes corrected ones back, through one
       triplicated request group per router.
   * - BIST controller
     - March C- over the 20 SRAMs through the routers' ``bist_`` pins.
   * - configuration port
     - Four-phase request and acknowledge on clk_cfg, carried into clk_noc by
       two-flop synchronizers with held address and data. The clk_noc half
       is triplicated.
   * - event counters
     - Saturating counts of corrected, uncorrectable, discarded and table
       errors for each router port, and one error count for each mesh
       direction. Their read port has a register stage beside each router's
       counters, which adds one clk_noc cycle to every register read.

The register map and the rules of the table engine, including how a
configuration access waits for the scrubber, are in *PEWAUKEE-NOC interface*,
sections Register map and Table engine and scrub.

Floorplan
=========

Partition
---------

Utilization counts standard cells and SRAMs over the core, and the partition
starts at 46% because its wiring is bound by the crossbar. The five tables take
5 x 57,520 = 287,600 um² (419.95 x 136.97 um each). Until synthesis measures the
cells, we estimate them from the planned 16,000 instances at the mean cell area
of the kit's standard-cell library, 20.7 um², which gives 331,200 um². At 46%
the partition then needs (287,600 + 331,200) / 0.46 = 1.345 mm².

The outline is near-square, 1.17 mm wide and 1.10 mm high (1.287 mm²). Its width
exceeds its height by 70 um so that the die comes out square (below). This
outline holds the estimate at 48% rather than 46%, or equivalently it assumes
19.0 um² per instance. Both figures are estimates. The outline is fixed at RTL
freeze from the synthesized cell area, and the die and band figures below follow
it.

At RTL freeze the outline is set from the measured router. Synthesis gives
41,418 cells, far above the planned 16,000 instances, and at the start of the
floorplan the cells and SRAMs take 935,164 um² (647,564 um² of standard cells and
287,600 um² of SRAMs). At 46% that needs a core of 2,034,712 um², and the
near-square core with the plan's 1.10 / 1.17 aspect plus the row margins gives a
partition outline of 1480.32 x 1391.04 um (run router-p3 in runs/). The top's
scripts take that outline from the router's abstract, which gives a square die
of 3080.64 um with a band of 260.82 um and channels of 39.84 um (run top-p3). The
rest of this section keeps the plan's arithmetic, which those runs redo with the
measured outline.

The 46% is the starting point, and the flow adds cells that synthesis does not
count. We hold the placed and the routed router to windows that follow from
that growth, measured by cell class on run router-p8:

=============================== ======== ===============================================
step                            points   cause
=============================== ======== ===============================================
cells and tables at RTL freeze  46.0
scan flops                      +4.7     every flop becomes a scan flop (49 to 64 um²)
repair and port buffers         +4.6     long wires buffered to a 1.0 ns slew target
tie cells                       +0.4     one tie cell for up to eight pins in a 20 um
                                         square
placed                          55.8     window 44% to 56%
clock tree                      +3.3     sg13g2_buf_8 and buf_16 every 200 um
repair after placement          +0.8     setup repair on the tree and global routes
hold buffers and diodes         +0.3
routed                          60.1     window 44% to 61%
=============================== ======== ===============================================

The routed window is the placed one's top (56%) plus what the later stages may
add: 3.5 points for the tree, 1.0 for repair after placement and 0.5 for hold
buffers and diodes. A router above it would mean that repair has run away,
and the floorplan check then reports it.

Inside the router (own frame) each table sits beside its input port's logic. The
two core tables sit in the south corners with their pins facing north. The link
table sits in the north-west corner with its pins facing south. The ``meshx``
and ``meshy`` tables sit against the east edge, one above the other, with their
pins facing their ports' logic, and leave the north-east corner to that logic.
Each SRAM keeps a 40 um halo. The centre stays free for the crossbar and the
allocator, and no crossbar path crosses an SRAM. The ``meshx`` pins sit at the
east end of the north edge, where both horizontal links enter the band at the
mouth of the channel. The east edge carries no signal pin.

Die
---

The four partitions sit in the corners of a square die. Between the two rows
runs a horizontal band that holds the top-level logic and the four mesh stages.
Between the two partitions of each row runs a plain channel that carries only
power.

========================== ========= =====================================
element                    size      reason
========================== ========= =====================================
channel between partitions 40 um     the limit, power trunks only
west margin                60 um     about 98 configuration and test
                                     wires from the south-west corner to
                                     the band
other margins              20 um     port buffers
band                       220 um    keeps the die square
die                        2.46 mm   square
========================== ========= =====================================

The width is 60 + 1,170 + 40 + 1,170 + 20 = 2,460 um. The height is 20 + 1,100 +
220 + 1,100 + 20 = 2,460 um. The band height follows from the square die as 2 x
(1,170 - 1,100) + 80 = 220 um. The band is 2,380 um long between the margins, or
0.524 mm². The 12,000 top-level instances at 20.7 um² take 248,400 um², which
fills it to 47%, close to the intended 50% (estimate).

Routing the top changed two of these figures. The north and south margins are
40 um, because each router brings its 188 core pins out within 180 um of its
edge and their port buffers at 20 um spread sideways until global routing
overflowed. The band is sized for 45% of cells, because at 50% it overflowed
around the mesh stages. The die that follows is 3103.20 x 3103.38 um with a band
of 238.14 um, and the east margin takes the extra width (runs top-p4, top-p5).

The outline is frozen at RTL freeze, and later runs keep it: the band stays at
238.14 um and the die at 3103.20 x 3103.38 um. The die width then gives the east
margin as 3103.20 - 60 - 2 x 1480.32 - 39.84 = 42.72 um, more than the 20 um that
the port buffers need, and the floorplan check holds the layout to that figure.
The configuration change after RTL freeze (triplicated settings and a request
group for each router) raised the band's placed utilization from 43.8% to 50.2%
(runs top-p6 and top-p7), which is the plan's 50%.

The band is held to windows as the partition is. Placed, it may hold its
sizing figure of 45% plus 5 points for the scan flops and the port and repair
buffers beyond the estimate, up to 50%. Routed, it may hold 6 points more,
for what the later stages add. Measured by cell class on run top-p10
(``scripts/area_classes.tcl`` with AREA_REGION=band):

=============================== ======== ===============================================
step                            points   cause
=============================== ======== ===============================================
placed                          49.6     window to 50%; of it, tie cells 0.44 (453
                                         cells, one for up to eight pins in a 20 um
                                         square, as in the router; 1.20 points with
                                         one cell per pin in top-p9) and repair
                                         buffers 2.86
clock tree                      +5.3     886 cells: the top's 3,426 flops at the kit's
                                         fanout of 8, the trunk and H buffers and the
                                         delay cells that balance the top's registers
                                         to the routers' sinks
hold buffers                    +0.2     78 delay cells
repair after placement          +0.1     buffers and upsizing at global routing
routed                          55.3     window to 56%
=============================== ======== ===============================================

The routed window is the placed one's top (50%) plus 5.5 points for the
tree, which follows from the flop count and the fanout limit and not from
repair, and 0.5 for hold buffers and repair after placement. A band above
56% would mean that repair after placement has run away, and the floorplan
check on the routed top then reports it.

The west margin is set by its wires. The vertical layers Metal2 and Metal4 have
a pitch of 0.48 um, and 60 um give 2 x 125 = 250 tracks, of which the 116 wires
use 46%, leaving room for port buffers and trunk vias. A 20 um margin would give
only 83 tracks. For the same reason no signal may use the channels.
Each of those wires has a buf_4 repeater at the band's edge and every 450 um
below it, placed by the flow before any repair. A wire whose hop from its
pin buffer to the lowest repeater would be longer than 300 um gets one more
repeater 250 um from the pin buffer: a buf_4 input reaches the kit's antenna
ratio of 200 with about 315 um of minimum-width wire on one layer. The 2 x 94
``meshx`` wires of a row would need more than the 166 tracks of a 40 um channel.

Configuration and test pins are at the south-west corner. ``clk_noc`` and
``rst_noc_n`` enter the west edge at the band. Core ports sit on the north and
south edges in front of their routers' core pins, and link ports on the east and
west edges in front of their routers' link pins. Each heartbeat pin sits within
12 um past one end of its port's group, at the end with more free edge, so it
has its port's edge and input budget.

Pins
----

Pins on the north and south edges use the vertical layers (0.48 um track pitch),
and pins on the east and west edges the horizontal ones (0.42 um). The last
column gives the length that the pins of an edge would take at one pin per track
of a single layer.

=============== ===== ===== =========== ======================= ==================
level           edge  pins  length (um) content                 pins at one track
=============== ===== ===== =========== ======================= ==================
noc_router (R0) north 324   1,170       meshx, meshy, service   156 um (13%)
noc_router (R0) south 188   1,170       core0, core1            90 um (8%)
noc_router (R0) west  94    1,100       link                    39 um (4%)
noc_router (R0) east  0     1,100       none
noc_top         north 380   2,460       cores 4 to 7            182 um (7%)
noc_top         south 380   2,460       cores 0 to 3            182 um (7%)
noc_top         west  290   2,460       links 0 and 1, clocks,  122 um (5%)
                                        configuration and test
noc_top         east  190   2,460       links 2 and 3           80 um (3%)
=============== ===== ===== =========== ======================= ==================

Each core or link port has 94 signal pins at the router and 95 at the top, where
its heartbeat is added. The tightest group is the 94 ``meshx`` pins at the east
end of the router's north edge, which take 45 um at one pin per track and can
spread over about 100 um. Pin space is not a constraint at either level.

Clocking and timing budgets
===========================

Clock tree
----------

``clk_noc`` enters on the west edge at the band, runs east along the band and
splits into an H to the clock pins of the four routers, which sit on their north
edges (own frame) and so face the band. The budgets below keep the whole tree
within the limits of 5.1 ns insertion and 0.8 ns skew over every register and
SRAM clock pin of both levels, at every corner.

====================================== ==========================
part                                   insertion delay (budget)
====================================== ==========================
partition, clock pin to all sinks      2.0 ns
top, clock port to router clock pins   about 2.5 ns
router sinks                           about 4.5 ns
top registers, on a balanced branch    about 4.5 ns
limit                                  5.1 ns
====================================== ==========================

The registers of the top hang on a branch that is balanced to the routers' sinks
(pin arrival plus the partition's insertion from its timing view), and not to
the routers' clock pins. A mesh stage register and the router E1 register that
it feeds are then at the same latency, and the 2 ns of tree inside the partition
no longer eats the hold margin across the boundary. That leaves 0.6 ns between
the 4.5 ns target and the 5.1 ns limit for corner spread and OCV. The cores and
link controllers balance their own clocks to the same figure. ``clk_cfg`` drives
only the configuration port and its half of the crossing.

One group of registers inside the partition is clocked early on purpose: the
21 flops of the router's three copies of the fault map (dead links and far
links, registered from the router's ``fault_*`` inputs). Their outputs start
the longest paths of the router, from the voted map through route
computation and the allocator to an input unit's front word. Their own
inputs come straight from the pins and keep about 2.3 ns to spare at the
slow corner. The partition's flow hangs them on three buffers of their own,
one for each copy, fed from three levels above their leaf buffers, so that
a single event on one of those buffers reaches one copy of a bit, which the
vote corrects (design review, case R4-5). At the slow corner, without
the OCV derate, they are clocked at 1.45 ns against a mean of 1.68 ns over
the partition's registers (0.93 against 1.08 ns typical, 0.64 against 0.74
ns fast), about 0.25 ns before the front-word registers that their paths
reach.

This has three effects that the checks must see. The fault-map flops are
port registers, and they are now the partition's farthest from the mean
(0.23 ns, against the sign-off bar of 0.5 ns in the functional mode). The
partition's own spread grows from 0.19 to 0.30 ns, and the whole-die skew
is measured by flat clock analysis against the 0.8 ns limit. The top
balances its registers to the midpoint of the earliest and latest sink in
the router's timing view, so those 21 sinks pull the top's branch about
0.05 ns early at the slow corner, which flat timing across the boundary
covers. The clock tree above the leaves is shared by all copies of every
triplicated register and is outside the vote's cover (run router-p10).

Partition port budgets
----------------------

Every router input goes straight to a register (E1 for the link signals), and
every output comes from a register or from the voter of a triplicated one. At
the top each router pin is driven by, or drives, either a top register in the
band (mesh links and service pins) or a top-level port through a buffer in the
margin (core and link ports). So a path across a partition port is a register,
some wire and buffers, and a register, and the only question is how the period
is split between the two levels.

Each side of such a path gets half the period, 3.70 ns, counted from the mean
clock arrival, because both ends have the same structure. For a core port the
half on the top side holds the 2.96 ns budget at the die edge and leaves 0.74 ns
for the port buffers and the wire in the margin. The link port cannot take half,
because the link budget at the die edge is already 3.7 ns, so it gets the same
0.74 ns on top of that. A mesh or service pin is driven from a top register in
the band, which needs about 1.0 ns of its 3.70 ns (estimate).

============================ ================== =============================== ============
router pins                  external delay     made of                         left inside
============================ ================== =============================== ============
core0, core1                 3.70 ns            2.96 ns at the die edge +       3.49 ns
                                                0.74 ns margin
link                         4.44 ns            3.7 ns at the die edge +        2.75 ns
                                                0.74 ns margin
meshx, meshy, service, scan  3.70 ns            top register and band wire      3.49 ns
============================ ================== =============================== ============

The figures apply to inputs and outputs alike. Inside the partition the time
left (7.407 ns less the external delay and 0.22 ns of uncertainty) covers an
input buffer and the wire to the first register, or the wire from the last
register to the pin, several times over. The top level meets its port budgets of
2.96 ns (core), 3.7 ns (link) and 45% of the clk_cfg period (configuration) at
the die edge. Paths across the boundary are finally checked flat, with both
levels' final netlists and parasitics.

Power grid
==========

Static IR drop must stay within 2% per rail at 1.25 times peak-workload power.
The drops of the two levels add, and the limit is shared out as 0.875% for the
partition and 1.125% for the top. The top gets the larger share because its
current travels from the edge taps across the die. Static drop scales with
current, which makes the shares 0.875 / 1.25 = 0.7% and 1.125 / 1.25 = 0.9% at
the workload's own power. The sign-off analysis runs at that power and is held
to these figures. Each power wire and via stays under 70% of the DC current
limit in the technology LEF at 1.25 times that power, at both levels. The peak
workload is the pattern of the workload run (see Verification).

The partition grid has Metal1 rails, Metal5 straps and TopMetal1 straps, and its
TopMetal1 straps are its supply pins. A VDD and VSS strap pair stands every 75 um,
so no rail runs more than about 40 um to a strap of its net. With pairs every
150 um the rails alone took about twice the partition's share of the drop (run
router-p5). Metal5 stripes cross the SRAMs' Metal4
supply pins (VDD!, VDDARRAY!, VSS!) in a macro grid. The SRAMs block Metal1 to
Metal4, and over them the crossbar and buffer wiring competes with the straps on
Metal5. The Metal5 pitch is therefore set by the current-density limit and no
finer. The partition leaves TopMetal1 lanes free at a fixed pitch, and its strap
and lane pattern is symmetric about both axes. All four orientations then land
straps and lanes in the same places.

The top owns TopMetal2 and the free TopMetal1 lanes. Its TopMetal1 trunks run
the full height of the die in the lanes, the channels and the side margins. Its
TopMetal2 straps run east to west across the die and join the trunks and the
partitions' TopMetal1 pins. The band and the margins get Metal1 rails, which
reach the TopMetal1 trunks by via stacks. The top's grid has no Metal5 straps. Supply enters at six taps per rail on TopMetal2,
three on the north edge and three on the south edge, and reaches the trunks
through edge buses. The grid analysis of the top therefore sees each conductor
that carries its current. TopMetal2 lines keep 5 um apart where one is wider
than 5 um and they run side by side for more than 50 um (the kit's rule TM2.bR),
in straps, buses and rings alike.

Test
====

The design has full scan. All flops become scan flops, and each clock gate is an
``sg13g2_slgcp_1`` inside ``noc_clock_gate`` with ``test_mode`` on its test
enable, which lets shift reach the flops behind a gate. The router has four
chains on clk_noc. At the top, ``scan_in[3:0]`` enters the routers' chains in
series (u_router_00, u_router_10, u_router_01, u_router_11) and the flow adds
the clk_noc flops of the top. Chain 4 holds its clk_cfg flops, and no chain
mixes clock domains. A lockup latch (``noc_lockup``, an ``sg13g2_dllrq_1``) sits
at each join between a top segment and a router chain. It passes the last bit
only while the clock is low, which gives the next segment half a period of hold
margin against the skew between the clock trees of the two levels.

Memory BIST is started and read through the configuration port (see Memory
BIST), and its run on the final netlist is a run of the system testbench.

Verification
============

Reference model and testbenches
-------------------------------

The reference model is a SystemVerilog package shared by both testbenches. It
contains both SEC-DED codes as *PEWAUKEE-NOC interface* defines them, the
reference route tables for every router, input port and destination, the checker
of the preference-1 rule, the candidate and VC choice with the dead and onward
masks, and the expected outcome of each packet (the output and VC, or a
discard). The testbenches are written from the specification, independently of
the RTL, and load the tables only through the router's ``mnt_`` port or the
configuration port. Each run ends with ``BENCH PASS`` or fails.

.. list-table:: Router testbench runs
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it shows
   * - ``latency``
     - A head takes six cycles from rx pins to tx pins and a body flit four.
       Prints ``FIGURE header_latency_cycles``.
   * - ``throughput``
     - The peak pattern at one router with single-flit packets on both VCs,
       with the ten-cycle loop modelled on the mesh ports. Prints
       ``FIGURE port_throughput_pct``, which must be 100.
   * - ``workload``
     - The same pattern with random payloads and lengths while all tables are
       scrubbed. Prints each port's utilization.
   * - ``routes``
     - Every destination from every input on both VCs at all four positions,
       fault-free and with each single dead mesh port and onward-link bit.
   * - ``errors``
     - Single and double errors in heads, bodies and table entries, and
       poisoned input.
   * - ``updown``
     - Port down and up on each port, babbling dead inputs, outputs that die
       in mid-packet, heads that move to a lower preference, revival.
   * - ``reset``
     - ``rst_n`` in mid-traffic at its minimum length from a random state, and
       a flit, a credit and a table request in the first cycle after it.
   * - ``bist``
     - BIST commands and timing, with traffic before, during and after.
   * - ``collide``
     - Lookups that meet a port B write to the same entry, two heads for one
       output VC, a credit and a flit in the same cycle.
   * - ``random``
     - Random traffic, lengths and dead-port changes, checked end to end
       (seeds 1 and 2).

.. list-table:: System testbench runs
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it shows
   * - ``throughput``
     - The peak pattern on all 20 router ports with single-flit packets.
       Prints ``FIGURE port_throughput_pct``.
   * - ``workload``
     - The same pattern with random payloads and lengths on both VCs while the
       scrubber reads every table. Prints each port's utilization and gives
       the activity for power.
   * - ``reach``
     - Every source to every on-chip destination on both VCs, fault-free and
       with each single dead mesh link, including core2 to core4 with the
       link between (1,1) and (0,1) dead.
   * - ``faults``
     - Link death in mid-packet, a poisoned flit across two links, a link
       that reaches the threshold, a heartbeat timeout.
   * - ``config``
     - Every register, set and clear in close succession, TABLE against
       RAWTABLE, a configuration write during a scrub pass, and requests that
       clk_cfg samples on one edge only, which must start nothing.
   * - ``resets``
     - Each reset alone and both together at their minimum lengths in
       mid-traffic, asserted in each cycle of a configuration transfer, and an
       access in the first cycle after each.
   * - ``bist``
     - BIST through the configuration port with traffic before, during and
       after, then reloaded tables.
   * - ``revive``
     - A port killed and revived by configuration, a core held in reset past
       the network's release.
   * - ``random``
     - Random traffic with random dead-link changes, checked end to end.
   * - ``latency``
     - At every router, each core and link input streams single-flit packets
       on one VC alone to the router's own ports, under two versions of the
       tables. Every head must leave six cycles after it was presented, and
       its credit pulse must come one cycle earlier.

The peak pattern keeps all 20 router ports at one flit per cycle. At each router
one port streams to each mesh neighbour and one stays local, and the mesh
arrivals leave at the core ports. Each mesh link then carries one stream each
way. Uniform random destinations cannot do this, because 12 injecting ports
would share 8 mesh links. The router testbench also asserts that no flit leaves
without a credit, that its credit counts stay between 0 and ``DEPTH``, and that
two packets never interleave on one output VC.

Upset injection
---------------

The testbenches cannot reach inside the design. The protection against upsets is
therefore checked by a separate run on the final netlist of each level. It lists
the ``noc_tmr_copy`` instances, fails unless each voted bit has three, and then,
during the workload pattern, inverts one copy of each triplicated bit in turn
for one cycle. The outputs must match an undisturbed run cycle for cycle. The
same run flips one bit of a stored route result and of a buffer entry, which
SEC-DED must correct, and one copy of each reset synchronizer and of the BIST
start and run state. A merged copy shows up as a missing instance, and a voter
reduced to a wire as a changed output. A second run of the top holds one copy
of CONTROL, THRESH and HB_LIMIT at a wrong value (heartbeats on, both limits 0)
for the whole workload and must also leave every output as it was, and the same
force on two copies must change them.

Project checks
--------------

Beside the sign-off command the project runs short checks of its own: a scan
shift simulation through each chain, a four-state simulation (Icarus) in which
no control output is unknown after reset, flat timing of both levels together,
clock insertion and skew over every register and SRAM clock pin of both levels,
static drop and current density at 1.25 times peak power, the TopMetal2 spacing
rule TM2.bR, and the floorplan check. The floorplan check holds the placed
design to its utilization, halos, pin sides, macro orientations, scan chains and
routing layers. Each of these fails when it cannot run.

The mutant check proves a survivor harmless only within a fixed CPU-time
limit, so a survivor that sits behind a vote or behind SEC-DED on a stored
word, where no pin can reach it, may stay a survivor on a slow machine. For
each such survivor of either level the project runs the benches on the RTL
with the survivor's change beside the RTL as it is, and every output pin must
match in every cycle of every run (``make survivor``). A related change that
defeats the protection must show at the pins (``make survivor-bad``).

.. include:: protocol.rst

Sign-off
========

Each level is signed off by the installed ``signoff`` command with its own
configuration, the router first and then the top, which uses the router's views
and its sign-off result. The command runs the testbenches on the RTL and on the
synthesized and final netlists, and checks coverage, mutants, equivalence,
clock-domain crossings, timing in both modes at both corners with extracted
parasitics, the physical rules, the grid and static drop, and DRC and LVS
without waivers. The header latency and throughput figures that the testbenches
print are held to the goals derived above, and BIST must pass on the final
netlist. The targets that the command does not measure (insertion and skew over
both levels, current density at 1.25 times peak power, flat timing, scan shift
and TM2.bR) are covered by the project checks. Until one complete run passes at
both levels, each miss is listed as pending with its figure.
