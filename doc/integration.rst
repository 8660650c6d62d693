PEWAUKEE-NOC integration notes
==============================

``noc_top`` is delivered as one hard block with its four router partitions inside.
These notes cover what the chip needs to provide around it and what it gets back.
Pins, registers and timing at the pins are defined in the interface document
(*PEWAUKEE-NOC interface*), the design in the specification (*PEWAUKEE-NOC
plan*), and the supply figures in *PEWAUKEE-NOC power grid report*.

Views
-----

``make handoff RUN=NAME`` collects the views of both levels from the final
databases of a build under ``build/handoff/noc_router`` and
``build/handoff/noc_top``. It builds no layout itself and stops with the name of
any final file that is missing. The router's abstract and Liberty are the files
that the top was built with, so a chip that times the routers inside the top
uses the same models as the top's own sign-off.

=============== =========================================== ==============================
view            files in each level's folder                 made from
=============== =========================================== ==============================
GDS             ``LEVEL.gds``                                the streamed final layout, the
                                                             routers' inside the top's
LEF abstract    ``LEVEL.lef``                                the final database
Liberty         ``LEVEL_slow.lib``, ``_typ.lib``,            the final database and its
                ``_fast.lib``                                parasitics, one corner per
                                                             session
netlist         ``LEVEL.v``                                  the final netlist
SPEF            ``LEVEL_slow.spef``, ``_typ.spef``,          the flow's extraction
                ``_fast.spef``
SDC             ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``      the project's constraints of
                                                             each mode
clock latency   ``clock_latency_CORNER.rpt``                 the Liberty session
=============== =========================================== ==============================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C). Each Liberty file is written in an openroad session that loads that
corner alone, with the functional mode's constraints less their
``set_driving_cell`` lines, because ``write_timing_model`` would otherwise add the
clock port's driver to every arc. With several corners loaded in one session
the fast view would take the slow corner's clock-to-output and hide hold misses
at the top; in the router's views of release-1.1 the clock-to-output arcs run
0.818 to 1.259 ns in the fast Liberty, 1.190 to 1.942 ns in the typical one and
1.833 to 3.089 ns in the slow one (the first rise value of each arc's table,
286 arcs). ``build/handoff/manifest.txt`` lists every file
with its size, sha256, the file that it came from, the run name given as ``RUN``,
and the commit of the checkout with whether it was clean.

Release 1.4's views come from ``make handoff RUN=release-1.4`` at the release
commit, from the final databases of router-p16 and top-p20. Both levels are
new layouts: the router's port logic changed (its outline is release 1.1's),
and the top's twelve heartbeat pins moved from the
south-west corner to their ports' groups (table below), so a chip built around
an earlier release must move those twelve connections.

Release 1.3's views come from ``make handoff RUN=release-1.3
HANDOFF_TOP=build/noc_top_eco HANDOFF_ROUTER_VIEWS=build/noc_top/router
HANDOFF_DIR=build/handoff-1.3`` at the release commit, the same as ``make
eco-handoff RUN=release-1.3``: 30 files, the router's release 1.1's and the
top's from eco-p3, which is eco-p2 with 20 gates sized up on the routed wires.
Its ports, pin shapes, pin order and outline are release 1.1's, as in release
1.2, so a chip built around either takes release 1.3 without a change at the
boundary; its Liberty views and parasitics are new.

Release 1.2's views come from ``make handoff RUN=release-1.2
HANDOFF_TOP=build/noc_top_eco HANDOFF_ROUTER_VIEWS=build/noc_top/router
HANDOFF_DIR=build/handoff-1.2`` at the release commit (``make eco-handoff``
gives the same views in ``build/handoff-eco``): 30 files, of which the
router's are release 1.1's, and the top's come from the ECO's final database
(eco-p2, *PEWAUKEE-NOC plan*, section Protection against upsets). The top's ports, pin shapes,
pin order and outline are release 1.1's, which the ECO's frozen check holds,
so a chip built around release 1.1 takes release 1.2 without a change at the
boundary. Its Liberty views and parasitics are new.

Release 1.1's views come from ``make handoff RUN=release-1.1`` at commit
``d2130d2``: 30 files, from the final databases of router-p12 and top-p14 as
``make signoff`` rebuilt them from a clean checkout (run signoff-p10), with a
manifest naming release-1.1, the commit and a clean tree. Beside release 1.0's
28 views they hold the table and the values of the top's input antenna gate
areas. Release 1.0's 28 views came from ``make signoff RUN=release-1.0`` at
``1e39db3`` on router-p8 and top-p10.

A figure that rests on an abstract or on the SRAMs' typical view is an estimate,
and the run records say so.

The router's abstract gives each input pin an antenna gate area, which
``write_abstract_lef`` leaves out: the smallest gate area among the cells that
the pin's net reaches inside the router, times (200 - r) / 200, where r is the
largest cumulative metal ratio that OpenROAD's antenna check reads on that
net inside the router (``flow/common/abstract_antenna.tcl``, with a table of
every input in ``antenna_inputs.rpt`` beside the abstract). A wire outside
the pin that stays under the kit's ratio of 200 over that area keeps the
router's gate under the limit. The outputs carry no diffusion area, so the
top places a diode beside each gate that a router output drives over a long
wire. The router's flow reads the SRAM's LEF with each input's gate area
reduced in the same way by the pin's own metal (``flow/noc_router/sram_lef.py``),
because OpenROAD's antenna repair counts none of that metal.

The top's own abstract (``noc_top.lef``) gives its inputs antenna gate areas
in the same way, from the top's routed database, and its outputs no
diffusion area, so a long chip wire from a top output into a gate needs its
own diode. Release 1.0's hand-off predates this and carries no antenna values
in either abstract.

Clocks
------

``clk_noc`` (135 MHz) enters on the west edge beside the band, and ``clk_cfg``
(25 MHz) at the south-west corner with the configuration pins. The two are
asynchronous. The block's tree reaches every register and SRAM clock pin of both
levels within 5.1 ns of the ``clk_noc`` pin, with at most 0.8 ns of skew.

The core and link ports are timed from the mean clock arrival at the top's own
port registers. The cores and link controllers balance their own port registers
to that arrival. The table gives it at each corner, from the top's sign-off in
run top-p20, with the latest sink and the skew of the whole die from the flat
clock check (``make flat-clock``) on the layouts of release 1.4.

.. table:: Clock arrival after the ``clk_noc`` pin (runs top-p20 and release-1.4)

   ======= ================= =========================== ====================
   corner  mean arrival (ns) latest sink of the die (ns) skew of the die (ns)
   ======= ================= =========================== ====================
   slow    3.667             4.269                       0.590
   typical 2.379             2.771                       0.402
   fast    1.663             1.943                       0.295
   ======= ================= =========================== ====================

The latest sink is the port-B clock pin of the meshx route table, in router
(1,1) at the slow corner and in router (0,0) at the typical and fast corners.

For ``clk_cfg`` the mean arrival is 1.149 ns at the slow corner, 0.721 ns at the
typical and 0.476 ns at the fast one (top-p20); its 91 sinks spread by
0.132 ns at the slow corner. The registers behind the core and link
pins are the routers' own, reached through a buffer in the margin, and the top's
registers hang on a branch balanced to the routers' sinks, so the mean arrival
stands for both. Both modes give the same arrivals, because the clock gates pass
the clock in both.

The ``clk_cfg`` pin has no buffer of its own: it drives the root buffer of its
tree and the first buffer of its balancing delay (both ``sg13g2_buf_16``, 15.9
fF of input each at the slow corner) over 0.167 pF of extracted wire at the slow
corner (top-p20), which the outside driver carries. Sign-off times that pin
with an ``sg13g2_buf_4`` driver.

Port budgets
------------

Each budget is the time that the outside may take, counted from the mean clock
arrival above. For an input it is the external delay to the pin, and for an
output the delay from the pin to the outside register, its setup included. The
block closes its side with inputs driven by an ``sg13g2_buf_4`` and outputs
loaded with 6 fF.

.. list-table:: Port budgets of ``noc_top`` in the functional mode
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - clock
     - input, max and min (ns)
     - output, max and min (ns)
   * - ``core0_*`` to ``core7_*``, heartbeats included
     - clk_noc
     - 2.96 and 0
     - 2.96 and 0
   * - ``link0_*`` to ``link3_*``, heartbeats included
     - clk_noc
     - 3.7 and 0
     - 3.7 and 0
   * - ``cfg_*``
     - clk_cfg
     - 18.0 and 0 (45% of the period)
     - 18.0 and 0 (45% of the period)
   * - ``scan_in[3:0]`` and ``scan_out[3:0]``
     - clk_noc
     - 3.7 and 0
     - 0 and 0
   * - ``scan_in[4]`` and ``scan_out[4]``
     - clk_cfg
     - 18.0 and 0
     - 0 and 0
   * - ``rst_noc_n``, ``rst_cfg_n``
     - none
     - at most 7.0 to the synchronizers, no hold check
     -

These are the functional mode's figures. In scan shift every clock runs at
20 MHz and every port gets 20 ns of the 50 ns period on either side. A scan
output shows only the last flop of its chain in the functional mode, which
nothing outside samples, so it takes no outside budget there.

Pins
----

All signal pins sit on the die edge. North and south pins are on Metal2 and are
placed by x, west and east pins on Metal3 and are placed by y, from the die's
south-west corner. The table gives the first and the last pin centre of each
group on its edge. It is written by ``make handoff-pins`` from the top's final
database, here from top-p20's, whose pins are those of its pin stage.

.. table:: Signal pins of ``noc_top`` by group and edge, die 3103.20 x 3103.38 um (top-p20)

   ================== ===== ==== ====== ========= =======
   group              edge  pins layers from (um) to (um)
   ================== ===== ==== ====== ========= =======
   core4              north 95   Metal2 707.52    799.20
   core5              north 95   Metal2 800.16    901.44
   core7              north 95   Metal2 2219.52   2320.32
   core6              north 95   Metal2 2321.28   2413.44
   core0              south 95   Metal2 707.52    799.20
   core1              south 95   Metal2 800.16    900.48
   core3              south 95   Metal2 2219.52   2320.32
   core2              south 95   Metal2 2321.28   2413.44
   test               west  12   Metal3 528.36    648.06
   configuration      west  86   Metal3 529.62    650.58
   link0              west  95   Metal3 661.92    790.44
   clk_noc, rst_noc_n west  2    Metal3 1551.48   1669.92
   link1              west  95   Metal3 2312.52   2441.46
   link2              east  95   Metal3 661.92    790.44
   link3              east  95   Metal3 2312.52   2441.46
   ================== ===== ==== ====== ========= =======

Each core and link group holds its port's 94 link signals and its heartbeat,
which sits on the same edge within 12 um past one end of the group, with the
port's input budget. The configuration group holds the ``cfg_`` pins with
``clk_cfg`` and ``rst_cfg_n``.

Power
-----

Supply enters on TopMetal2 at six taps per rail, three on the north edge and
three on the south edge, at a sixth, a half and five sixths of the die width.
Along each of these edges run two 8 um TopMetal2 buses over the full width, VSS
outside and VDD inside, 5 um apart. Over the die, 4 um TopMetal2 straps run east
to west in VSS and VDD pairs every 60 um. The chip grid must feed each tap on its
bus, because the block's drop was analysed with the supply at those twelve
points. The tap coordinates, the straps of both levels and the drop and current
density at 1.25 times the peak workload's power are in *PEWAUKEE-NOC power grid
report*, sections Grids, Static drop and Current density.

The abstract closes every layer from Metal1 to TopMetal2 over the whole block, so
the chip routes nothing across it. Its VDD and VSS pins are the TopMetal2 buses
and straps, which reach the east and west edges as well. A chip line on TopMetal2
that is wider than 5 um and runs beside a bus for more than 50 um must keep 5 um
from it (the kit's rule TM2.bR).

Reset and start-up
------------------

Both resets are asserted asynchronously and released inside the block through
voted synchronizers, so they may come straight from the chip's reset controller.
``rst_noc_n`` must stay low for at least 4 ``clk_noc`` cycles and ``rst_cfg_n`` for
at least 4 ``clk_cfg`` cycles, with the clocks running. Either can be applied
alone. A reset of the clk_noc domain keeps the tables, and one of the clk_cfg
domain leaves the traffic alone. A core or link controller that comes out of
reset after the network simply raises its ``peer_ready``, and the port comes up
with a fresh credit exchange.

After power-up the tables hold whatever the SRAMs powered up with, and an entry
is used only if its valid bit and check bits are good. Software brings the block
up as follows.

1. Release both resets.
2. Run BIST if it is wanted: write 1 to BIST bit 0 and wait for BIST bit 1 (done)
   or IRQ_STAT bit 1. BIST bit 2 and BISTFAIL give the result. BIST takes about
   10,300 ``clk_noc`` cycles, holds every router as in reset and leaves every
   table all zeros, so it is never run after the tables are loaded.
3. Load all 20 tables through the TABLE addresses, with every path that passes
   router (0,0) between its mesh ports at preference 1.
4. Enable scrubbing with CONTROL bit 0, and heartbeat monitoring with bit 1 once
   every core and link controller toggles its heartbeat.

The configuration port is a four-phase request and acknowledge handshake on
``clk_cfg``. Its addresses fall into these ranges.

=============== ==================================================================
addresses       content
=============== ==================================================================
0x0000-0x0007   ID, CONTROL, BIST, IRQ_STAT, IRQ_EN, THRESH, HB_LIMIT, SCRUB
0x0010-0x0013   DEAD, DEAD_SET, DEAD_CLR, BISTFAIL
0x0020-0x0027   LINKERR, one error count per mesh direction
0x0040-0x0053   EVENTS, the counts of each of the 20 router ports
0x1000-0x23FF   TABLE, entry e of table g at 0x1000 + 256 g + e
0x3000-0x43FF   RAWTABLE, the same entries written with their check bits as given
=============== ==================================================================

The fields, reset values and collision rules are in *PEWAUKEE-NOC interface*,
sections Configuration port, Register map, Table engine and scrub, BIST and
Resets, and the reset lengths are derived in *PEWAUKEE-NOC plan*, section
Resets.

Faults and upsets seen from outside
-----------------------------------

A single upset is corrected inside the block and is seen at most as a count.
SEC-DED corrects flits and table entries, where the EVENTS and SCRUB counts show
it, and every flow-control bit is triplicated and voted, which shows nothing at
the pins. The exception is an upset in a VC's front copy of its stored route,
which delays that head, and what queues behind it on its output, by one cycle.
From release 1.2, an upset in a link error or heartbeat counter restarts that
count and can only delay a real failure (in release 1.1 it can mark a healthy
port dead). An upset in the
clk_cfg half of the configuration handshake can repeat one access or lose the
next (*PEWAUKEE-NOC interface*, section Upsets in the handshake). A flit that
arrives with a double error leaves with ``poison`` set and its data as received,
so the receiving core learns that the packet lost data, and a head with a double
error is discarded with its packet and counted.

A port is marked dead when its link errors reach THRESH, when its heartbeat stops
for HB_LIMIT cycles, or by a DEAD_SET write. The block then raises IRQ_STAT bit 0
(and ``cfg_irq`` with IRQ_EN bit 0 set), and DEAD shows the port by its global
index. At a dead core or link port ``ready`` falls, the block ignores the flits
that the peer presents, and packets routed to the port are discarded and
counted. A packet that was open from the port is closed at its destination with
a poisoned tail. A dead mesh link is dead at both of its routers. New packets go
around it, and every destination stays reachable with any single mesh link dead,
while a packet that was already past its last alternative is discarded. A port
comes back only by a DEAD_CLR write, after which it runs its credit exchange
again. The rules are in *PEWAUKEE-NOC interface*, sections Port up and down,
Receiver errors and Fault map, and in *PEWAUKEE-NOC plan*, section Faults.

Test
----

Full scan with five chains: ``scan_in[3:0]`` and ``scan_out[3:0]`` on ``clk_noc``,
``scan_in[4]`` and ``scan_out[4]`` on ``clk_cfg``. In shift, ``scan_en`` and
``test_mode`` are held high and both clocks run at 20 MHz. While ``test_mode`` is
high, both reset pins act on their domains directly, so the tester controls
reset release.

Known limits and open items
---------------------------

Release 1.4 (router-p16 and top-p20, run release-1.4) is not signed off. The
router's release run passed, and the top's failed on the mutant check alone,
25 of 30 where its full run on the same layout caught 26: a survivor behind a
vote was not proved equivalent inside the check's CPU-time limit. Setup is
+0.014 ns in the router and +0.150 ns at the top, hold +0.024 ns and +0.027
ns. Flat timing of both levels meets setup by 0.014 ns and hold by
0.001 ns (at the fast corner, on ``core6_rx_flit[38]``), so the chip's own
flat analysis has little margin on that pin. The router's timing view reads a
path into its pins better than flat timing does, because its setup arcs carry
no OCV derate and were taken at the router's own input slew: on the BIST
enable into router (0,1) the gap was 0.44 ns. A chip that times the block
through its views should keep that margin on paths into the router pins. The
band reads 58.5% in cells, over the routed window of 56%. The own layout checks
are listed in ``runs/release-1.4.rst``; the items of earlier releases below
describe those releases.

Release 1.3 (router-p12 and eco-p3, run release-1.3) is release 1.2 with the
ECO's setup margin restored: the patch's wires had added coupling capacitance
to released nets and clock nets beside them, and the patch's own gates were
sized on placement estimates, so the top's worst path fell to +0.005 ns. A
stage after routing sizes up 20 gates on the extracted wires, and the top's
setup slack is +0.154 ns, on a path through the patch's logic into the fault
map (``runs/eco-p3.rst``). The band still reads 57.5% in cells. The items of
release 1.2 and 1.1 below stand for release 1.3 as well, but for the setup
slack.

Release 1.2 (router-p12 and eco-p2, run release-1.2) is release 1.1 with the
counter parity ECO. It adds 2,589 cells to the top and removes 1,356, so the
top's own cell area grows from 431,795 to 448,672 um2 and the band reads 57.5%
in cells on the routed layout, over the routed window of 56% that the
floorplan check sets; that window was set to catch runaway repair, and this
growth is the function (design review R5-1). Its setup slack is +0.005 ns at
the slow corner, on a released path from ``u_registers.table_addr[4]`` to the
event counters' read stage, against +0.089 ns in release 1.1. The other items
of release 1.1 below stand for release 1.2 as well.

Release 1.1 (router-p12 and top-p14, run release-1.1) carries these open
items. The first stands in the project's list of open items as a ``tool:``
row at each level.

* The sign-off command's mutant check proves a survivor harmless only within
  a fixed CPU-time limit, so the same design scores by machine. The router
  catches 25 of 30 by simulation on the build machine (26 is the bar) and 24
  on a machine about 2.8 times slower; the top catches 28 of 30 and would
  catch 26 there. Every survivor left is masked from the pins by a vote or by
  SEC-DED, and ``make survivor`` stands in for each (``runs/mutants.rst``).
* ``clk_cfg`` enters as a port net with no buffer of its own. The pin drives
  two ``sg13g2_buf_16`` inputs (15.9 fF each) over 0.232 pF of extracted wire at
  the slow corner (signoff-p9), which the outside driver must carry (see
  Clocks above).
* The current limits of the technology LEF are rated at 105 C, against the
  slow corner's 125 C. At 1.25 times the workload's power the worst supply wire
  uses 35.2% of the LEF's limit, so the requirement of 70% is met. At a limit
  derated to 125 C, our own estimate that no requirement or kit rule sets, it
  uses 70.5% (*PEWAUKEE-NOC power grid report*, section Temperature of the
  limits).
* At the top's first legalization in global routing, the antenna diodes that
  the flow places at the routers' pins move up to 80.3 um
  (``router_diode_822``; 59 cells over 50 um), against the flow's aim of 50 um.
  The routed layout passes sign-off, and every later legalization stays under
  50 um (top-p14).
* Flat timing of both levels meets setup (+0.089 ns) and hold (+0.042 ns) in
  both modes (signoff-p10). The top's flow keeps 0.05 ns of extra hold at the
  routers' inputs, because the top timed through the router's view read those
  paths 41 ps better than flat timing did (signoff-p2).
* The fast views pair the cells' -40 C library with the SRAM's -55 C one, the
  only fast view of the SRAM in the kit.
* The SDC files source the sign-off installation's ``sdc.tcl`` to find the
  register nearest the mean clock arrival. A flow without it can take the
  arrivals in the clock table as the reference instead.
* Release 1.0 (router-p8, top-p10) fails the stricter antenna reading
  (router 275.0 inside its SRAMs, top 315.3 at a router input, run
  antenna-p1), which release 1.1 passes. It still rebuilds from a clean
  checkout of ``988b775`` with ``make signoff RUN=release-1.0``.
