eco-p1: the counter parity ECO on top-p14
==========================================

The first layout of release 1.2's ECO (``make eco`` at ``1ede30c``) on
top-p14's routed database, from signoff-p10's build. The patch gives the eight
link error counts and twelve heartbeat counts a parity bit each and samples
every heartbeat pin through three registers (*PEWAUKEE-NOC plan*, section
Protection against upsets).

Bringing the patch in
---------------------

A first comparison matched each register's fan-in by structure between the
released and the patched synthesis. ABC had restructured the whole top, so
2,272 register inputs differed, against the few hundred that the RTL change
touches. ``cones.py`` now compares functions: both netlists are simulated
with the same random words at their registers, which are paired by name or,
where synthesis merged them differently (four of ``u_registers``' index
registers), by partition refinement over 32 rounds. That left the 413 inputs
that the patch changes: every bit of the 20 counts, the 60 fault-map copies
and ``port_marked``.

Taking a released net for a patched one on equal random words alone gave a
netlist that sign-off's equivalence refused (66 registers). A comparator that
differs in one value in 2^12 looks equal to random words, so a net is now taken
only with a proof: equal structure, an exhaustive simulation where both cones
read 16 leaves or fewer, or a SAT proof in Yosys. The first SAT attempt used
``equiv_make`` and ``equiv_simple`` over all pairs at once; those take the
other pairs as cut points and so "proved" pairs that differ (13 registers
refused by sign-off). One miter and one ``sat -prove`` for each pair fixed it:

::

   endpoints changed: 413 pins of 413 registers and macros, 0 output ports
   registers added: 32
   cells copied from the patched netlist: 2150
   nets taken from the database: 989
   nets of equal random words proved equal by Yosys: 276 of 346
   eco patch: 2150 cells and 32 registers added, 413 endpoints moved, 1356 cells and 1356 nets removed
   PASS  equiv        6 of 6 items passed

Placement and timing
--------------------

The first route of unrepaired new cells read -6.2 ns of setup on the flow's
extraction: synthesis gives the new cells their smallest sizes, and xnor2 and
nand3 come in one size only, so the nets from the parity trees to the fault
map, 300 to 500 um long, took 1.3 to 1.8 ns each. The repair is now done at
placement, on the patch alone. The resizer refused net and cell don't-touch
marks (ODB-0372 on a pin swap, RSZ-3006 on a load split), so the other
endpoints are set false instead. A buffer beside each new net over 100 um
(245 of them) then let repair reach positive slack:

========================================== ============ ============
placement of the new cells                 setup (ns)   TNS (ns)
========================================== ============ ============
mean of the pins, no repair                -5.28        -977
mean of the pins, repaired                 -0.77 [1]    -26
median of the pins, repaired               -1.49 [1]    -4.7
median, buffers over 100 um, repaired      +0.211       0.000
========================================== ============ ============

[1] After legalization; the repair itself reached -0.45 ns, and legalization
carried cells up to 150 um until the filler cells within 30 um of each new cell
were taken out first.

Routing keeps every released wire that the patch does not touch: 4,385 nets
lose theirs and are routed again (15 min on 8 threads, 0 violations). The
global-route derating is half the release's, since standing wires already take
their tracks (164 overflows with the release's). Two rounds of diodes cleared
18 antenna nets. The flow's extraction read setup +0.026 ns and hold +0.042 ns.

Sign-off
--------

``signoff run signoff/noc_top_eco.toml --record -j 8`` (19 min) ended
SIGNOFF FAIL::

   FAIL  routing      5 of 8 items passed
         fail rules/Min_Area/Metal2: 7339 ...
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  electrical   13 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 16 pins over; worst clkbuf_leaf_52_clk_noc_regs/X 12 (at most 8) ...
   FAIL  drc          3 of 6 items passed
         fail rule/M2.d: 21238 of 'Min. Metal2 area (µm²) = 0.144' ...
   FAIL  levels       0 of 1 items passed
         fail noc_router: build/signoff/noc_router/report.json says FAIL
   SIGNOFF FAIL noc_top_eco (not signed off): 27 passed; failed: routing, drc, electrical, levels

Setup +0.026 ns, hold +0.045 ns, 376.1 mW, and equivalence, frozen placement,
goals and the mutant check passed. The repair stage extracted before it wrote
the database, which drops the wires' patches; the new registers took their
clock from a sibling's leaf buffer, which already had eight sinks; and the
level check read release 1.1's router run, whose ``--release`` verdict is FAIL
on the mutant ``tool:`` row. The first two are fixed in eco-p2. The figures
that ``--record`` wrote were not kept, since eco-p2 replaces this layout.

The band check on the placed database reads 57.4% against the routed window
of 56%, a miss that stands (*PEWAUKEE-NOC integration notes*).
