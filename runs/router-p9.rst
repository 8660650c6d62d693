router-p9: antenna repair that counts the SRAM inputs' own metal
================================================================

antenna-p1 found ten gates inside router-p8's SRAMs over the kit's cumulative
antenna ratio of 200 (up to 275.0), read with each diode counted from the
layer that joins it. OpenROAD's antenna check and repair read an SRAM input's
gate area from the SRAM's LEF and none of the pin's own metal that the same
LEF lists, so a net into the SRAM passed at 200 from the router's wires
alone. This run makes the repair count that metal. It did not close the
timing that the changed routing moved: router-p9 misses setup by 0.054 ns.

Changes
-------

- ``flow/noc_router/sram_lef.py`` writes a run-time copy of the SRAM's LEF
  (``build/noc_router/sram_antenna.lef``) in which each input has one gate
  area, ``g_min * (200 - r) / 200``, with r the larger of the pin's largest
  ``ANTENNAMAXAREACAR`` and its partial metal areas over ``g_min``. The
  floorplan reads it (``SRAM_LEF``); the stream and the sign-off command read
  the kit's LEF. 180 inputs are scaled, by factors of 0.58 to 0.95.
- The antenna stage (``flow/noc_router/antennas.tcl``) puts a diode beside
  each SRAM input whose net reads over 150 on a layer that no diffusion
  protects. On the first layout of this run (below) the stricter reading still
  found one gate, inside meshx's SRAM, at 224.4 where OpenROAD read 176 on
  the reduced gate area (186 on the real one with the pin's own metal): the
  kit's deck takes a layer's cumulative ratio over all the lower metal of the
  part that the layer joins, where OpenROAD adds each lower layer's partial
  ratio as it stood. The gate was traced to the pin ``A_ADDR[7]`` by
  extracting the SRAM's GDS in KLayout (the gate at 235.41, 54.1 um inside
  the SRAM is on the pin's net). It took 13 diodes, 40 to 48 um from the
  pins, since the channel's placement blockage pushes them out.
- The ECO stage (``flow/noc_router/eco.tcl``) aims 0.2 ns beyond zero slack
  and runs twice, each round in a session of its own on the extraction of
  the routing that the round before left (``11_eco_1.log``,
  ``11_eco_2.log``).

How the timing moved
--------------------

Every trial below started from the same placement and tree: the placed and
clock-tree reports equal router-p8's, and global routing read the same WNS
(-0.219 ns, TNS -37.06 ns) with 145 antenna violations found before repair
(103 in router-p8). The figures are the flow's own extraction at the slow
corner.

==================================================== ============= ==========================
trial                                                ECO read      final WNS / TNS
==================================================== ============= ==========================
one ECO round, no margin                             +0.010 ns     -0.113 / -1.478 ns
one ECO round, 0.2 ns margin                         +0.097 ns     -0.114 / -1.492 ns
two rounds in one session                            stopped       (round 2 read -0.683 ns)
two rounds in two sessions, SRAM diodes (router-p9)  +0.089 ns     -0.054 / -0.256 ns
the same, a last repair of sizing and pin swaps      +0.102 ns     -0.063 / -0.372 ns
the same, a last repair that may buffer              crashed       (RSZ-0074)
==================================================== ============= ==========================

Each time the worst path ran from the fault map's voted copy to port 1's
front word, through two nand3_1 gates that have no larger size in the
library, and the full routing after the repair took it back below zero. In
the second trial the repair had sized that path's buf_4 up to a buf_8, whose
input and new wire took the nand3_1 driving it from 17 to 28 fF (0.27 to
0.38 ns), which only the extraction after routing showed. A second
extraction in the same session read 1,719 endpoints short at -0.683 ns where a
fresh session reading the same routing read -0.113 ns, so each round runs in
a session of its own.

Two last repairs on the finished routing were tried and are not in the flow.
Both ran in the antenna stage's session and routed again only the nets of
the cells that they changed (34 nets). Sizing with pin swaps read the worst
endpoint at +0.102 ns after one resized cell and eight swaps, and the
routing after it read -0.063 ns; the likely cause is that a swapped pin
keeps the extraction of the pin that it left, so the repair's figure was not
the routing's. Without pin swaps and with buffering, the repair stopped on
``RSZ-0074`` (no tree from the global routes for a net that it was
buffering). A version that ran as a stage of its own, reading the antenna
stage's database from disk, stopped in detailed routing on non-orthogonal
wires at the SRAM pins (``DRT-1010``, 32 nets), as the ECO stage had in
router-p6.

Result
------

``make router-final`` at the commit that adds this record (4 threads,
detailed routing at 8), rebuilt from the floorplan on; the fourth trial's layout, built twice
with the same figures and the same GDS size. Flow figures at the slow corner
unless named:

=============================== ============== ==============================
figure                          router-p8      router-p9
=============================== ============== ==============================
placed, after the tree          as recorded    the same reports as router-p8
global routing WNS / TNS        -0.219 / -37.1 -0.219 / -37.06 ns
routed, ECO, extracted WNS/TNS  0.000          -0.054 / -0.256 ns, 12 endpoints
hold, fast corner               met            met
OpenROAD's antenna check        0 violations   0 violations
stricter antenna reading        275.0, 10      none over 200 (antenna-p2)
SRAM diodes of the last stage   none           13
=============================== ============== ==============================

The 12 endpoints short are port 1's front-word register of virtual channel
0 (``g_port[1].u_input.g_vc[0].front_word``), from the voted fault map. The
router therefore misses setup by 0.054 ns and is not signed off; the sign-off
run of this layout is recorded in signoff-p5.

Next, not done here: repair this path where it is made, at placement or
global routing, with a margin that the ECO's rerouting cannot take back
(the two nand3_1 gates and the 37 fF wire that one of them drives), and
build the top on this router.

.. image:: pictures/router-p9_final.png
