PEWAUKEE-NOC interface
======================

This document defines what is seen at the pins and registers of both levels,
``noc_router`` and ``noc_top``. It is written so that a testbench can be built
from it alone. Where two requests can meet on one address or resource, the
outcome is stated, or it is stated that the order is free. Cycle numbers count
rising edges of ``clk_noc`` unless another clock is named.

Conventions
-----------

Every router port (``core0``, ``core1``, ``link``, ``meshx`` and ``meshy`` in the
router, ``core0`` to ``core7`` and ``link0`` to ``link3`` at the top) uses the same
link signal set. ``rx`` is the direction into the router and ``tx`` the direction
out of it. Router port indices are used for every 5-bit vector of the router.

===== ======= ==========================================
index port    position in the router's own frame (R0)
===== ======= ==========================================
0     core0   south edge
1     core1   south edge
2     link    west edge
3     meshx   north edge, east end (toward the x neighbour)
4     meshy   north edge (toward the y neighbour)
===== ======= ==========================================

Routers are numbered ``r = x + 2*y``: 0 is ``u_router_00``, 1 is ``u_router_10``,
2 is ``u_router_01`` and 3 is ``u_router_11``. A router port has the global index
``g = 5*r + p``, used by the fault map, the table address map and the event
counters. The ``meshx`` port of router (x,y) is joined to the ``meshx`` port of
router (1-x,y), and ``meshy`` to ``meshy`` of (x,1-y). The four mesh links are

====== ================== ===================
link   routers            ports
====== ================== ===================
H0     (0,0) and (1,0)    meshx of r0 and r1
H1     (0,1) and (1,1)    meshx of r2 and r3
V0     (0,0) and (0,1)    meshy of r0 and r2
V1     (1,0) and (1,1)    meshy of r1 and r3
====== ================== ===================

Top-level ports map onto router ports as follows.

============ ============ ============ ===========
router       core0 port   core1 port   link port
============ ============ ============ ===========
u_router_00  core0        core1        link0
u_router_10  core2        core3        link2
u_router_01  core4        core5        link1
u_router_11  core6        core7        link3
============ ============ ============ ===========

Flit and code formats
---------------------

A flit is 39 bits: data in bits 31:0 and SEC-DED check bits in 38:32. The code is
a Hsiao code. Data bit ``i`` is given the ``i``-th 7-bit value of weight three in
ascending numeric order (7, 11, 13, 14, 19, 21, 22, 25, ...), and check bit ``j``
the value ``1 << j``. Check bit ``j`` is the XOR of the data bits whose value has
bit ``j`` set. The syndrome is the recomputed check bits XOR the received ones.

================================ =====================================
syndrome                         outcome
================================ =====================================
zero                             no error
weight 1                         check bit in error, data correct
weight 3, equal to a data value  that data bit is inverted (corrected)
any other value                  uncorrectable
================================ =====================================

The header flit carries the destination ID in data bits 7:0. Other data bits are
payload and are never interpreted.

A route-table entry is 16 bits: data in bits 10:0 and five check bits in 15:11.
The code is built the same way over 11 data bits. Data bits 0 to 9 take the ten
5-bit values of weight three in ascending order (7, 11, 13, 14, 19, 21, 22, 25,
26, 28), data bit 10 takes 31, and check bit ``j`` takes ``1 << j``. A weight-5
syndrome equal to 31 corrects bit 10.

======== =========================================
bits     field
======== =========================================
1:0      preference for output core0
3:2      preference for output core1
5:4      preference for output link
7:6      preference for output meshx
9:8      preference for output meshy
10       valid
15:11    check bits
======== =========================================

Preference 0 means never. Preference 1 marks a path that passes router (0,0)
between its two mesh ports and is usable by VC0 packets only. Preferences 2 and 3
are ordinary paths, and 3 is reserved for a mesh output whose neighbour is the
destination's router, or for a local output. An all-zero entry is a valid codeword
with valid = 0.

Link signals
------------

============== ===== ========= ===================================================
signal         width direction meaning at the router
============== ===== ========= ===================================================
P_rx_valid     1     in        a flit is transferred in this cycle
P_rx_vc        1     in        its virtual channel
P_rx_head      1     in        first flit of a packet
P_rx_tail      1     in        last flit of a packet (a single-flit packet has both)
P_rx_poison    1     in        the packet has lost data
P_rx_flit      39    in        data and check bits
P_rx_credit    2     out       one-cycle pulse per freed buffer entry, bit per VC
P_tx_valid     1     out       as rx, toward the peer
P_tx_vc        1     out
P_tx_head      1     out
P_tx_tail      1     out
P_tx_poison    1     out
P_tx_flit      39    out
P_tx_credit    2     in        credit pulses from the peer, bit per VC
P_ready        1     out       this side is out of reset, not in BIST and alive
P_peer_ready   1     in        the peer is out of reset
============== ===== ========= ===================================================

Every signal is sampled and driven on the rising edge of ``clk_noc``. Each input
is registered at the pins, and each output comes from a register.

Port up and down
~~~~~~~~~~~~~~~~

A port is up in the cycle after a rising edge at which ``P_ready`` (as driven) and
``P_peer_ready`` (as sampled) were both high, and down otherwise. Credits are sent
and counted only while the port is up.

* Each sender holds one credit counter per VC, from 0 to ``DEPTH``. It sends a
  flit on a VC only while it holds a credit for it, and each flit uses one.
  A credit pulse sampled in the same cycle as a flit is sent adds to the counter,
  and can be used from the next cycle.
* When a port comes up, the receiver announces every free entry of each VC as
  credit pulses, one per cycle per VC, starting in its first cycle up or later.
  The sender starts from zero. A receiver with empty buffers therefore sends
  ``DEPTH`` pulses on each VC, and then one pulse per entry as entries free. A
  flit presented in the last cycle up before a short down period takes its
  entry, so it is not announced.
* When a port goes down, the sender sets its counters to zero and drops the rest
  of any packet that was open on that output, up to and including its tail, even
  if the port comes up again before the tail arrives. The receiver closes any
  packet that was open on each VC with a poisoned tail flit, sent after the last
  flit that it had received, and then discards flits until the next head.
* A revived port, and a port whose peer leaves reset, run the same sequence.

A head flit waits while its output is down (no credits). It is not discarded.
Flits presented while the port is down are ignored: they are not stored, not
credited and not counted. A packet whose rest is dropped because its output went
down or died is counted once as a discard (``event_discard``) at its input port.
Each such packet counts, also when two or more are dropped at one input in the
same cycle, since the router then spreads the pulses over the following cycles.

A flit leaves only in an up cycle that is followed by another up cycle, as far
as the router can tell from ``P_peer_ready`` in the cycle before. When
``P_peer_ready`` falls, the last flit therefore leaves in the cycle in which it is
low, and none leaves from the first down cycle on. A dead mark stops new grants
to its output two cycles after it changes at the pins (see ``fault_dead``), and
``P_ready`` falls one cycle later, so the last flit leaves in the last cycle with
``P_ready`` high, and a mesh peer still stores it behind the link's register
stage. A packet that a fall cuts after a flit of it was granted but before that
flit left is dropped with its rest and counted once as a discard at its input, a
single-flit packet too.

A poisoned tail that closes a cut packet takes no buffer entry, and a new packet
on the same VC is stored behind it as usual. Each cut packet gets its own
closing tail, in the order of the cuts, even when a second packet is cut while
the first one's tail still waits behind that packet's stored flits.

Receiver errors
~~~~~~~~~~~~~~~

Every received flit is checked at the input register. A single error, in a data
or a check bit, is corrected and counted as corrected. A flit with an
uncorrectable error is forwarded with ``poison`` set and all 39 bits as received,
except a head flit, whose packet is discarded up to and including its tail.
Discarded packets are counted. A flit that arrives with poison already set is
forwarded and not counted by any checker. A head with an uncorrectable error is
discarded with its packet and counted as a discard, also when it arrives
poisoned.

A flit received on a VC with no free entry (a sender that ignored credits)
is discarded and counted as a discard. A flit that was sent with a credit and
is dropped on arrival for another reason, such as a tail with no open packet on
its VC, takes no entry, and its credit is returned, so the two ends still agree
on the free entries.

Router (noc_router)
-------------------

Parameter ``DEPTH`` is the number of buffer entries per VC, 5 in this release
(see the plan for the derivation). There are five ports with the link signal set
above, prefixed ``core0_``, ``core1_``, ``link_``, ``meshx_`` and ``meshy_``.

Service pins
~~~~~~~~~~~~

=================== ===== ========= ================================================
pin                 width direction meaning
=================== ===== ========= ================================================
clk_noc             1     in        clock
rst_n               1     in        reset, low active, released synchronously to clk_noc
pos_x, pos_y        1     in        position straps, tied at the top
mnt_req             1     in        route-table access request (one cycle)
mnt_we              1     in        1 write, 0 read
mnt_sel             3     in        table: the input port index 0 to 4
mnt_addr            8     in        entry (destination ID)
mnt_wdata           16    in        entry to write, check bits included
mnt_ack             1     out       one-cycle acknowledge, reads and writes
mnt_rdata           16    out       entry read, valid with mnt_ack
bist_en             1     in        BIST mode
bist_a_men          1     in        BIST command for SRAM port A: memory enable
bist_a_wen          1     in        write
bist_a_ren          1     in        read
bist_a_addr         8     in        address
bist_a_data         1     in        write data and expected read data, for all 16 bits
bist_b_*            12    in        the same for SRAM port B
bist_fail           10    out       sticky miscompare: bit 2p port A of table p, 2p+1 port B
fault_dead          15    in        three copies (bits 5k+4:5k) of the dead-port mask
fault_far           6     in        three copies (bits 2k+1:2k) of the onward-link mask
event_corrected     5     out       pulse: a single error was corrected at the input
event_uncorrectable 5     out       pulse: an uncorrectable flit arrived (not poisoned)
event_discard       5     out       pulse: a packet was discarded at this input
event_table         5     out       pulse: a lookup found an uncorrectable entry
scan_en             1     in        scan shift enable
test_mode           1     in        forces every clock gate open
scan_in             4     in        scan chain inputs
scan_out            4     out       scan chain outputs
=================== ===== ========= ================================================

The three copies of ``fault_dead`` and ``fault_far`` are registered and voted
inside the router. A change at the pins takes effect on the grants two cycles
later, and on ``P_ready`` three cycles later. Bit 0 of
``fault_far`` means that the onward link of the x neighbour (its ``meshy`` link) is
dead, and bit 1 that the onward link of the y neighbour (its ``meshx`` link) is
dead.

Route-table access
~~~~~~~~~~~~~~~~~~

A request is sampled at edge ``t`` when ``mnt_req`` is high. Table ``mnt_sel`` is
accessed through SRAM port B, and ``mnt_ack`` is high in the cycle after edge
``t+3``, with ``mnt_rdata`` holding the entry for a read (zero for a write). A
request may be issued in every cycle, and acknowledges come in order. ``mnt_sel``
values 5 to 7 access nothing and are acknowledged with zero data. Requests while
``bist_en`` is high, or in the two cycles after it falls, are acknowledged and do
nothing. Requests during reset are not acknowledged, and a request sampled at the
first edge with ``rst_n`` high is carried out and acknowledged.

A write sampled at edge ``t`` is applied to the SRAM at edge ``t+1``. A lookup
that reaches port A at that same edge, for the same entry, takes the written
data, and later lookups read it from the SRAM. Lookups never stall and writes
never wait.

Reset and BIST of the router
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 4 cycles of ``clk_noc``. While it is low, every
output is low, buffers are empty, counters are zero
and every output VC is free. ``P_ready`` rises in the cycle after the first edge
with ``rst_n`` high, for each port that is not dead.

``bist_en`` holds the traffic logic exactly as ``rst_n`` low does (``P_ready``
low, every output low, buffers emptied) while the BIST collar works. The hold
takes effect at the edge that samples ``bist_en`` high, so ``P_ready`` and the
outputs are low in the cycle after that edge.
The traffic logic leaves this state at the edge after the one that samples
``bist_en`` low, as it leaves reset. The SRAMs switch to their BIST
pins two cycles after ``bist_en`` rises and back one cycle after it falls, and no
functional access reaches the SRAMs from the edge that samples ``bist_en`` high
until two edges after it is sampled low. A BIST command sampled at edge ``t`` is
applied at the SRAM at edge ``t+1``. A read is compared at edge ``t+3`` against
``bist_a_data`` (or ``bist_b_data``) as sampled at ``t``, and a mismatch on any bit
sets the port's ``bist_fail`` bit. ``bist_fail`` is cleared when ``bist_en`` rises
and holds after it falls, until the next rising edge of ``bist_en`` or reset.

Routing at the router
~~~~~~~~~~~~~~~~~~~~~

A head flit's destination ID addresses the route table of its input port. The
entry gives a preference per output. The candidates of a head are computed in
every cycle that it waits, from its stored entry, as follows.

1. An output is usable if its preference is not 0, it is not dead, the turn from
   the input port and VC to it is legal, and, for a mesh output with preference
   1 or 2, the onward link of that neighbour (``fault_far``) is not dead. The
   onward mask is not applied at router (0,0) to a packet that turns from one
   mesh port to the other, because there the turn is preference 1 whether or not
   the neighbour is the destination's router. Under a single dead link such a
   packet never needs the onward link: had the onward link been the dead one, its
   source would have used the direct link at preference 3.
2. VC0 packets may use preferences 1 to 3. VC1 packets may use only 2 and 3.
3. The candidates are the usable outputs at the highest preference present.

A packet keeps its VC. At router (0,0) a VC0 packet that passes from one mesh port
to the other leaves on VC1, and a VC1 packet may never take that turn. A VC1
packet that enters at a core or link port and has no VC1 candidate leaves on VC0.
A U-turn (the output equal to the input port) is never legal. All other turns are
legal.

A head whose entry is invalid or uncorrectable, or whose candidate set is empty,
is discarded up to its tail and counted. A head waiting for a busy output is
re-evaluated in each cycle, so an output that dies while it waits moves it to the
next preference.

Arbitration and ownership
~~~~~~~~~~~~~~~~~~~~~~~~~

Each input port sends at most one flit per cycle, chosen round-robin between its
VCs. Each output port accepts at most one flit per cycle, chosen round-robin
between the input ports that request it. An output VC is owned by one input VC
from the grant of a head to the grant of its tail. When two heads ask for one
output VC, one is granted and the other waits until the tail of the first has
passed; which goes first is free. A head with several candidates takes the first
free one in port order core0, core1, link, meshx, meshy.

Latency
~~~~~~~

Without contention, a head flit sampled at edge ``t`` on ``P_rx`` appears on
``P_tx`` in the cycle after edge ``t+5``, six cycles after it was presented. A body
or tail flit sampled at edge ``t`` appears in the cycle after edge ``t+3``, or in
the cycle after the flit ahead of it in its packet, whichever is later. A body
flit that follows its head by one or two cycles therefore waits behind it, and
only one that follows by three cycles or more takes four. A buffer entry's credit pulse
leaves on ``P_rx_credit`` in the cycle after the edge that grants the flit. A head
without contention is granted at edge ``t+4``, so its pulse leaves in the cycle
after edge ``t+4``, one cycle before the head itself appears on ``P_tx``.

A sender that uses each credit in the cycle after its pulse therefore reuses an
entry every six cycles, so one VC alone carries at most ``DEPTH`` flits (five) in
six cycles on a core or link port. A port needs both VCs to carry one flit per
cycle.

Upsets in stored routes
~~~~~~~~~~~~~~~~~~~~~~~

A head's stored route word keeps its check bits, and one upset in a buffer
entry changes nothing at the pins. One upset in the copy of the word that the
front entry of a VC keeps for allocation acts as if the head waiting there had
not been ready for one cycle, and raises no event. When each output port is
requested from one input port only and the two VCs of that port use separate
output VCs (as in the peak pattern), the pins differ from the same traffic
without the upset only as follows. The head leaves at most one cycle late, and
so does whatever queues behind it on that output until the output next falls
idle, while flits of the other VC of the same input can leave up to one cycle
early. Every flit keeps its port, VC, order on its output VC and content, no
flit, credit pulse or event pulse moves by more than one cycle, and the number
of credit pulses on each port and VC and of each event on each port is
unchanged. When other inputs compete for the head's output, the head can lose
it to one of them, and which packet goes first is then free, as for two heads
that ask for one output VC.

Top (noc_top)
-------------

================ ====== ========= ==============================================
pin              width  direction meaning
================ ====== ========= ==============================================
clk_noc          1      in        network clock, 135 MHz
clk_cfg          1      in        configuration clock, 25 MHz, asynchronous
rst_noc_n        1      in        asynchronous reset of the clk_noc domain
rst_cfg_n        1      in        asynchronous reset of the clk_cfg domain
coreN_*          47/47  in/out    link signal set, N = 0 to 7
linkN_*          47/47  in/out    link signal set, N = 0 to 3
coreN_heartbeat  1      in        heartbeat of core N
linkN_heartbeat  1      in        heartbeat of link controller N
cfg_req          1      in        configuration request (clk_cfg)
cfg_we           1      in        1 write, 0 read
cfg_addr         16     in        register address
cfg_wdata        32     in        write data
cfg_ack          1      out       acknowledge
cfg_rdata        32     out       read data, valid while cfg_ack is high
cfg_irq          1      out       interrupt, high while an enabled status bit is set
scan_en          1      in        scan shift enable
test_mode        1      in        test mode, forces clock gates open
scan_in          5      in        chains 0 to 3 clk_noc, chain 4 clk_cfg
scan_out         5      out
================ ====== ========= ==============================================

Every mesh link passes through one register stage at the top in each direction,
for flits, control, credits and ready. A mesh link's credit loop is therefore ten
cycles long.

Configuration port
~~~~~~~~~~~~~~~~~~

The port uses a four-phase handshake on ``clk_cfg``. The master raises ``cfg_req``
with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them until it sees
``cfg_ack`` high. The top raises ``cfg_ack`` when the access is complete, with
``cfg_rdata`` valid, and lowers it at the second or third ``clk_cfg`` edge after
``cfg_req`` falls. The master may raise the
next request once ``cfg_ack`` is low. A request is taken only after two
``clk_cfg`` edges have sampled ``cfg_req`` high, so a request seen on one edge
starts nothing. Reads have no side effects.

A register access raises ``cfg_ack`` 6 to 8 ``clk_cfg`` cycles after the first
edge that samples ``cfg_req`` high. The request is raised toward clk_noc two
``clk_cfg`` cycles after that edge, the clk_noc side answers 7 to 9 ``clk_noc``
cycles later, and the acknowledge takes two or three ``clk_cfg`` cycles back.
Each crossing can take one more cycle of the receiving clock, so the master must
follow the handshake and not count cycles. A table access takes the same time,
and up to 16 ``clk_noc`` cycles more while the scrubber drains. It waits while
BIST runs. ``cfg_irq`` follows IRQ_STAT and IRQ_EN within four ``clk_cfg``
cycles.
The read data is registered once per access, in the cycle before the access is
done, and held until the next access.

While the clk_noc domain is in reset, a request waits and is carried out after
the domain leaves reset. If the clk_noc domain is reset before it has carried out
an access, the access is carried out from the start after the reset, so every
register write is idempotent and no read changes state. An access that the
clk_noc side had carried out before the reset is acknowledged as usual, and its
register then holds its reset value like every other clk_noc register. The
master cannot tell the two cases apart in the last four ``clk_cfg`` cycles before
``cfg_ack`` rises, so software that sees a reset of the clk_noc domain loads the
registers again. While the clk_cfg domain is in
reset, ``cfg_ack`` and ``cfg_irq`` are low and requests are ignored. A reset of the
clk_cfg domain alone leaves every clk_noc register and the traffic untouched.

Upsets in the handshake
~~~~~~~~~~~~~~~~~~~~~~~

The clk_noc half of the handshake (the three request synchronizers and the
access state of the port and of the register block) is triplicated and voted,
and one upset there changes nothing at the pins. The clk_cfg half, the held
fields and the read data are single. One upset in them can do the following.

=============================== ==================================================
flop                            outcome of one upset
=============================== ==================================================
``cfg_req`` pin register        none, because a request must be sampled on two
                                edges
held address and write data,    the access goes to another register or writes
and their clk_noc copies        another value, if the upset falls between the
                                capture and the last use (a few cycles of each
                                clock, longer for a table access that waits)
held write flag                 in the same window, a read becomes a write of the
                                held data or a write becomes a read
request flop                    the request falls for one ``clk_cfg`` cycle. The
                                access can be finished without an acknowledge
                                and then carried out again, so a write can land
                                twice
state of the clk_cfg half       the request can rise with the fields of the last
                                access, which is then repeated as a read and
                                answered by a ``cfg_ack`` that the master did not
                                ask for, or fall as for the request flop
``cfg_ack``                     a pulse of one ``clk_cfg`` cycle. A waiting master
                                takes the previous read data, and its next
                                access can be answered by the acknowledge of the
                                first and is then not carried out
acknowledge, or its             a request in its second cycle or later is
synchronizer in clk_cfg         answered at once with the previous read data. The
                                access is still carried out in full, without a
                                second acknowledge
read data (``response``,        one bit of that read is wrong
``cfg_rdata``)
``irq`` or its synchronizer     ``cfg_irq`` is wrong for one ``clk_cfg`` cycle
=============================== ==================================================

A repeated write is harmless for every register but these. A second IRQ_STAT
write can clear an event raised between the two writes, and a second DEAD_CLR
can revive a port marked dead between them. A second BIST start is ignored,
because BIST is still running. A master that must detect these cases reads
back what it wrote.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses read zero and ignore writes.
Bits outside the listed fields read zero and ignore writes, and DEAD_SET and
DEAD_CLR read zero.

=============== ======== ====== ===============================================
address         name     access fields
=============== ======== ====== ===============================================
0x0000          ID       RO     0x4E4F4301
0x0001          CONTROL  RW     bit 0 scrub enable (reset 0), bit 1 heartbeat
                                enable (reset 0)
0x0002          BIST     RW     write 1 to bit 0 starts BIST; reads bit 0 busy,
                                bit 1 done, bit 2 fail (any SRAM)
0x0003          IRQ_STAT W1C    bit 0 a port that was alive was marked dead,
                                bit 1 BIST done,
                                bit 2 the scrubber found an uncorrectable entry
0x0004          IRQ_EN   RW     enables for IRQ_STAT (reset 0)
0x0005          THRESH   RW     link error threshold, bits 7:0 (reset 4)
0x0006          HB_LIMIT RW     heartbeat timeout in clk_noc cycles, bits 23:0
                                (reset 4096)
0x0007          SCRUB    RO     bits 15:0 completed scrub passes, bits 31:16
                                entries corrected (saturating)
0x0010          DEAD     RO     bits 19:0 dead mask by global port index
0x0011          DEAD_SET WO     write 1 marks the port dead
0x0012          DEAD_CLR WO     write 1 marks the port alive again
0x0013          BISTFAIL RO     bits 19:0 one per table (port A or B miscompare)
0x0020 + l      LINKERR  RO     l = 0 to 7: error count of mesh direction l
                                (saturating at 255)
0x0040 + g      EVENTS   RO     g = 0 to 19: bits 7:0 corrected, 15:8
                                uncorrectable, 23:16 discarded, 31:24 table
                                errors (each saturating at 255)
0x1000 + 256*g  TABLE    RW     entry e = 0 to 255 of table g: a write stores
  + e                           data bits 10:0 with check bits computed; a read
                                returns all 16 bits
0x3000 + 256*g  RAWTABLE RW     as TABLE, but a write stores all 16 bits as given
  + e                           (for error injection)
=============== ======== ====== ===============================================

Writing DEAD_SET and DEAD_CLR clears LINKERR and the heartbeat counter of each
port that they name. Because both ends of a mesh link are always marked together,
DEAD_CLR of either end revives the whole link. A heartbeat timeout or an error
count that reaches THRESH is ignored in the cycle in which a DEAD_SET or DEAD_CLR
write names that port. THRESH = 0, or HB_LIMIT = 0 with heartbeats enabled, marks
the ports dead at once, because a count reaches the limit when it is equal or
greater. In the same way, a THRESH or HB_LIMIT written below a running count
marks that port dead in the next cycle, unless an upset hits that count in the
same cycle (see Fault map). The heartbeat counters stay at zero
while heartbeats are disabled, so enabling them starts every count from zero.

CONTROL, IRQ_EN, THRESH and HB_LIMIT are held in three copies, each written by
the same write and read through a bitwise vote. A copy that is not written
reloads the vote in every cycle, so one upset in a copy is outvoted at once and
gone after the next edge, and a read returns the voted value. The link error
and heartbeat counters are single, each with a parity bit (see Fault map). The
event counters and IRQ_STAT are single. Mesh direction ``l`` is numbered ``2*link + d`` with links H0,
H1, V0, V1 as 0 to 3, and ``d`` = 0 for the direction from the lower router index
to the higher one.

Fault map
~~~~~~~~~

The fault map holds one dead bit per global port, triplicated and voted. A bit is
set by a DEAD_SET write, by a heartbeat timeout, or by a link error count that
reaches THRESH. It is cleared only by DEAD_CLR. Both ends of a mesh link are
always marked together, by any source. Each router receives its own five bits as
``fault_dead``, and as ``fault_far`` the dead state of the V link of the other
column (bit 0) and of the H link of the other row (bit 1). A set and a clear of
the same bit in one cycle leave the bit set.

Link errors are counted by the checker in each mesh stage on flits that are
valid and not poisoned and have a nonzero syndrome. Heartbeat monitors, while
enabled, count cycles since the last change of ``coreN_heartbeat`` or
``linkN_heartbeat`` (a toggle), and mark the port dead when the count reaches
HB_LIMIT. After a toggle the count reads zero until three cycles after the pin
changed, and then counts on. A core or link port whose heartbeat stops drops
``ready`` no earlier than HB_LIMIT and no later than HB_LIMIT + 7 cycles after
its last toggle reached the pin.

Each link error count and heartbeat count carries an even parity bit. A count
whose parity is wrong, because an upset has hit the count or its parity bit,
reaches no limit in that cycle, and at the next edge the count and its parity
bit restart from zero. A heartbeat monitor samples its pin through three
registers and restarts its count while either neighbouring pair of them
differs, so a toggle restarts the count in two consecutive cycles and is seen
even if one of the three registers is upset. One upset in any of these flops therefore never marks a
port dead. Its outcome is listed below, where a real failure is a heartbeat
that has stopped or a link whose errors go on.

======================= ================================================================
upset in                outcome
======================= ================================================================
heartbeat count or      The count restarts from zero at the next edge. A real failure
its parity bit          is marked dead at most HB_LIMIT + 1 cycles later than without
                        the upset.
heartbeat pin register  It adds a toggle, which restarts the count, or delays the
                        restart of a real toggle by one cycle. A real failure is
                        marked dead at most HB_LIMIT + 2 cycles later than without the
                        upset.
link error count or     The count restarts from zero at the next edge, and the errors
its parity bit          counted before the upset are lost, with an error that arrives
                        in the cycle of the upset. A real failure is marked dead after
                        at most THRESH + 1 more errors than without the upset.
======================= ================================================================

The same holds after a THRESH or HB_LIMIT write below a running count. Such a
write marks the port dead in the next cycle, but if an upset hits that count
in the cycle in which the new limit takes effect, the count restarts instead,
and the port is marked only when it reaches the new limit again.

After such an upset, LINKERR reads the new count from zero. A read that samples
the count in the cycle of the upset returns the damaged value once. A count
restarted by its parity raises no interrupt, changes no DEAD bit and is counted
in no event counter, so software sees it only as a LINKERR that has dropped or
a timeout that comes late. Release 1.1 lacks the parity bits and samples the
heartbeat pin through two registers, and there one upset in a count can mark a
healthy port dead.

Table engine and scrub
~~~~~~~~~~~~~~~~~~~~~~

Table accesses from the configuration port and the scrubber share the routers'
``mnt_`` ports. With scrub enabled, the scrubber reads every entry of every table
in turn, issuing one read per router per cycle on all four routers at once. An
entry with a single error is written back corrected and counted in SCRUB, and one
with an uncorrectable error is left as it is and flagged in IRQ_STAT bit 2. A pass
is counted when the result of the last entry returns. When a
configuration table access arrives, the scrubber stops issuing, its reads and
write-backs in flight complete, and only then is the configuration access made.
A configuration write to an entry that the scrubber is correcting therefore lands
after the write-back, and its data is what the table holds.

BIST
~~~~

Writing 1 to BIST bit 0 runs March C- on all 20 SRAMs at once, first through port
A and then through port B, on the data backgrounds all zeros and all ones. While
it runs, every router is held as in reset (``P_ready`` low), and the scrubber is
paused. When it ends, BIST shows done, the fail bit and BISTFAIL are updated, and
IRQ_STAT bit 1 is set. Every table is then all zeros, so each entry is invalid
until it is written again and every head is discarded and counted. A write to BIST
while it runs is ignored, and a configuration table access made while it runs
waits until it ends. A reset of the clk_noc domain stops BIST.

Resets
~~~~~~

``test_mode`` is low in functional operation. While it is high, buffered flits,
route words and held fields are not kept, because the clock gates are open.

``rst_noc_n`` and ``rst_cfg_n`` are asserted asynchronously and released through
triplicated two-flop synchronizers, voted, in their own domains. While
``test_mode`` is high, both reset pins act on their domains directly, without the
synchronizers, so that a tester controls reset release. ``rst_noc_n``
must be low for at least 4 ``clk_noc`` cycles, and ``rst_cfg_n`` for at least 4
``clk_cfg`` cycles (160 ns). These lengths cover the synchronizers and the
handshake flops that each reset clears. A reset of the clk_noc domain alone
empties every buffer and mesh stage, marks every port alive, clears every counter
and register of the domain to its reset value, lowers every ``P_ready`` and leaves
a configuration access waiting. The tables are SRAM and keep their contents.
