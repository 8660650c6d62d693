==============================
PEWAUKEE-NOC power grid report
==============================

The block has two grids that carry one current. Each router partition has
Metal1 rails on its rows, Metal5 stripes over its five route tables, and
TopMetal1 straps that are its supply pins. The top has its own rails in the
band, the margins and the channel, TopMetal1 trunks in the lanes that the
partitions leave free, and TopMetal2 straps that run east to west over the whole
die and land on both the trunks and the partitions' straps. Supply enters at six
taps per rail, on TopMetal2 buses along the north and south edges. The top's
analysis carries every router's current from the taps to the router's pins, and
the router's analysis carries it on from the pins to the cells, so the drops of
the two levels add.

The targets of the requirements are a static drop within 2% per rail and a
supply current density under 70% of the technology LEF's DC limit on every
power wire and via, both at 1.25 times the power of the peak workload. The
specification (*PEWAUKEE-NOC plan*, section Power grid) shares the drop out as
0.875% for the partition and 1.125% for the top, which is 0.7% and 0.9% at the
workload's own power. Sign-off holds each level to its share at the workload's
power, and ``make grid-report`` scales both levels to 1.25 times, adds them per
rail and measures the current density from sign-off's own current files.

Every figure here comes from the sign-off runs of release 1.4's layouts: the
router's release run (router-p16) and the top's full run on top-p20.
``make grid-report`` writes all of them to ``build/grid/grid_figures.txt`` as
the tables below, and ``tests/grid/doc_tables.py`` copies them into this
report. On release 1.3's ECO top (eco-p3) the drops at 1.25 times the power
were 0.958% (VDD) and 0.979% (VSS). On release 1.1's top
(top-p14, run signoff-p10) the drops at 1.25 times the power were 0.958% (VDD)
and 0.957% (VSS), and the worst wire used 35.2% of its limit.

Grids
=====

The table lists the supply straps as routed. A line is one strap centre, and the
pitch is the usual distance between straps of one rail.

.. table:: Supply straps of both levels (run top-p20, the router's from release-1.4)

   ========== ========= ==== ========== ===== ========== ========== ===========
   level      layer     rail direction  lines width (um) pitch (um) length (um)
   ========== ========= ==== ========== ===== ========== ========== ===========
   noc_router Metal1    VDD  horizontal 183   0.44       7.56       550 to 1471
   noc_router Metal1    VSS  horizontal 184   0.44       7.56       550 to 1471
   noc_router Metal5    VDD  horizontal 8     4          64         408
   noc_router Metal5    VSS  horizontal 8     4          64         393
   noc_router TopMetal1 VDD  vertical   20    6          75         1391
   noc_router TopMetal1 VSS  vertical   20    6          75         1391
   noc_top    Metal1    VDD  horizontal 411   0.44       7.56       56 to 3103
   noc_top    Metal1    VSS  horizontal 411   0.44       7.56       56 to 3103
   noc_top    TopMetal1 VDD  vertical   2     5                     3104
   noc_top    TopMetal1 VDD  vertical   39    10         75         3104
   noc_top    TopMetal1 VSS  vertical   2     5                     3104
   noc_top    TopMetal1 VSS  vertical   39    10         75         3104
   noc_top    TopMetal2 VDD  horizontal 50    4          60         3103
   noc_top    TopMetal2 VDD  horizontal 2     8                     3103
   noc_top    TopMetal2 VSS  horizontal 50    4          60         3103
   noc_top    TopMetal2 VSS  horizontal 2     8                     3103
   ========== ========= ==== ========== ===== ========== ========== ===========

In the partition a VDD and VSS strap pair on TopMetal1 stands every 75 um, and
the Metal1 rails carry each cell's current to the nearest strap of its net. The
strap pattern is its own mirror image, which lets all four orientations land
their straps in the same places under the top's TopMetal2. The Metal5 stripes,
4 um wide and in pairs every 64 um, exist only over the tables, where they join
the SRAMs' Metal4 supply pins. Metal5 carries no strap elsewhere, because the
crossbar needs its tracks.

At the top the 10 um trunks stand in the partitions' free lanes and in the
channel, and the two 5 um trunks of each rail in the west and east margins.
TopMetal2 carries a 4 um VSS and VDD strap pair every 60 um over the whole die,
and an 8 um bus per rail along the north and south edges, VSS outside. The
straps stay narrower than the 5 um at which the kit's wide-metal spacing rule
TM2.bR starts, so the rule concerns only the buses.

.. table:: Supply taps, from the top's sign-off configuration (run top-p20, the router's from release-1.4)

   ======= ==== ========= ======= ======= =====
   level   rail layer     x (um)  y (um)  edge
   ======= ==== ========= ======= ======= =====
   noc_top VDD  TopMetal2 517.20  22.00   south
   noc_top VDD  TopMetal2 1551.60 22.00   south
   noc_top VDD  TopMetal2 2586.00 22.00   south
   noc_top VDD  TopMetal2 517.20  3081.38 north
   noc_top VDD  TopMetal2 1551.60 3081.38 north
   noc_top VDD  TopMetal2 2586.00 3081.38 north
   noc_top VSS  TopMetal2 517.20  9.00    south
   noc_top VSS  TopMetal2 1551.60 9.00    south
   noc_top VSS  TopMetal2 2586.00 9.00    south
   noc_top VSS  TopMetal2 517.20  3094.38 north
   noc_top VSS  TopMetal2 1551.60 3094.38 north
   noc_top VSS  TopMetal2 2586.00 3094.38 north
   ======= ==== ========= ======= ======= =====

The taps sit at a sixth, a half and five sixths of the die width. Sign-off feeds
the top's analysis at these twelve points as ideal sources, and feeds the
router's analysis over its TopMetal1 pins.

Workload power
==============

Power comes from sign-off's power check on the final netlist with its extracted
parasitics, at the typical corner (1.20 V, 25 C) in the functional mode. The
activity is that of the bench's workload run on the same netlist, in Verilator
without cell delays, so glitch power is left out. Every pin that the power check
counts took its activity from the run.

.. table:: Workload power and its activity (run top-p20, the router's from release-1.4)

   ========== ========== ============== =================== ================= ======== ===================== ======================
   level      power (mW) in macros (mW) outside macros (mW) pins annotated    run (ns) peak pattern (cycles) window factor, at most
   ========== ========== ============== =================== ================= ======== ===================== ======================
   noc_router 86.6       4.0            82.6                100.0% of 176,990 22,224   3,000, 22,224 ns      1.00
   noc_top    390.1      346.5          43.6                100.0% of 81,594  22,247   3,000, 22,221 ns      1.00
   ========== ========== ============== =================== ================= ======== ===================== ======================

The router's macros are its five SRAMs. The top's macros are the four routers,
each counted with the power of the router's own run, so the top's figure is the
whole block's and its analysis carries the routers' current too.

Static drop
===========

.. table:: Static drop of each level at the workload's power and at 1.25 times (run top-p20, the router's from release-1.4)

   ========== ==== ========= ======== ================= ========= ======================= ======================================================
   level      rail drop (mV) drop (%) at 1.25 times (%) share (%) share at 1.25 times (%) worst place
   ========== ==== ========= ======== ================= ========= ======================= ======================================================
   noc_router VDD  0.934     0.0778   0.0973            0.7       0.875                   delaybuf_27_clk_noc (233.52, 1201.53)
   noc_router VSS  0.68      0.0567   0.0708            0.7       0.875                   ANTENNA_63 (666.48, 26.46)
   noc_top    VDD  8.61      0.7172   0.8965            0.9       1.125                   clkbuf_3_4__f_u_mesh_h1.clk_flit_ab (1609.68, 1569.21)
   noc_top    VSS  8.87      0.7388   0.9234            0.9       1.125                   clkbuf_3_1__f_u_mesh_h1.clk_flit_ab (1609.68, 1565.31)
   ========== ==== ========= ======== ================= ========= ======================= ======================================================

The share is the level's limit at the workload's power. The router's drop is
measured from its pins and the top's from its taps. At the top the worst places
lie near the centre of the die, the furthest point from the taps on both edges.

.. table:: Drop of both levels per rail at 1.25 times the workload's power (run top-p20, the router's from release-1.4)

   ==== ============== =========== ======= ========= ==============================
   rail noc_router (%) noc_top (%) sum (%) limit (%) sum at the window, at most (%)
   ==== ============== =========== ======= ========= ==============================
   VDD  0.0973         0.8965      0.994   2         0.995
   VSS  0.0708         0.9234      0.994   2         0.995
   ==== ============== =========== ======= ========= ==============================

Both rails use about half of the 2%. The last column is the bound that the
section on the peak window explains.

Current density
===============

The limits are the LEF's DCCURRENTDENSITY values, in mA per um of width for
wires and mA per cut for vias. A wire's width is taken across the merged metal
of its net at the segment's middle. A via array's current is split evenly among its
cuts. Segments that lie on a cell's own pin carry current inside the cell and are
left out, because the library answers for them.

.. table:: The ten worst wires of each level at 1.25 times the workload's power (run top-p20, the router's from release-1.4)

   ==== ========== ==== ========= ========== ============== ============ ========== ============
   rank level      rail layer     width (um) place (um)     current (mA) limit (mA) of limit (%)
   ==== ========== ==== ========= ========== ============== ============ ========== ============
   1    noc_router VDD  Metal1    0.44       188.0, 1202.0  0.1056       0.44       24.0
   2    noc_router VDD  Metal1    0.44       190.6, 1202.0  0.1056       0.44       24.0
   3    noc_router VDD  Metal1    0.44       193.4, 1202.0  0.1056       0.44       24.0
   4    noc_router VDD  Metal1    0.44       196.3, 1202.0  0.1056       0.44       24.0
   5    noc_router VDD  Metal1    0.44       199.2, 1202.0  0.1056       0.44       24.0
   6    noc_router VDD  Metal1    0.44       202.2, 1202.0  0.1056       0.44       24.0
   7    noc_router VSS  Metal1    0.44       1003.2, 1372.1 0.1027       0.44       23.3
   8    noc_router VSS  Metal1    0.44       612.8, 1062.2  0.08564      0.44       19.5
   9    noc_router VSS  Metal1    0.44       614.2, 1062.2  0.08564      0.44       19.5
   10   noc_router VSS  Metal1    0.44       615.6, 1062.2  0.08564      0.44       19.5
   1    noc_top    VSS  TopMetal2 8          1558.3, 9.0    40.97        128        32.0
   2    noc_top    VDD  TopMetal2 8          500.0, 22.0    39.61        128        30.9
   3    noc_top    VDD  TopMetal2 8          510.0, 22.0    39.61        128        30.9
   4    noc_top    VDD  TopMetal2 8          2590.0, 22.0   37.78        128        29.5
   5    noc_top    VDD  TopMetal2 8          2600.0, 22.0   37.78        128        29.5
   6    noc_top    VSS  TopMetal2 8          2560.0, 9.0    36.96        128        28.9
   7    noc_top    VSS  TopMetal2 8          2570.0, 9.0    36.96        128        28.9
   8    noc_top    VSS  TopMetal2 8          2580.0, 9.0    36.96        128        28.9
   9    noc_top    VSS  TopMetal2 8          510.0, 9.0     36.2         128        28.3
   10   noc_top    VDD  TopMetal2 8          500.0, 3081.4  36.05        128        28.2
   ==== ========== ==== ========= ========== ============== ============ ========== ============

.. table:: The ten worst vias of each level at 1.25 times the workload's power (run top-p20, the router's from release-1.4)

   ==== ========== ==== ========= =============== ============== ================== ================ ============
   rank level      rail cut layer cuts, size (um) place (um)     current a cut (mA) limit a cut (mA) of limit (%)
   ==== ========== ==== ========= =============== ============== ================== ================ ============
   1    noc_router VDD  Via3      14, 5.62 x 0.29 994.7, 703.1   0.01035            0.4              2.6
   2    noc_router VDD  Via4      14, 5.62 x 0.29 994.7, 703.1   0.01035            0.4              2.6
   3    noc_router VDD  Via1      14, 5.62 x 0.44 994.7, 703.1   0.01035            0.4              2.6
   4    noc_router VDD  Via2      14, 5.62 x 0.29 994.7, 703.1   0.01035            0.4              2.6
   5    noc_router VSS  Via2      14, 5.62 x 0.29 694.7, 26.5    0.008709           0.4              2.2
   6    noc_router VSS  Via4      14, 5.62 x 0.29 694.7, 26.5    0.008709           0.4              2.2
   7    noc_router VSS  Via1      14, 5.62 x 0.44 694.7, 26.5    0.008708           0.4              2.2
   8    noc_router VSS  Via3      14, 5.62 x 0.29 694.7, 26.5    0.008708           0.4              2.2
   9    noc_router VSS  Via4      14, 5.62 x 0.29 785.7, 26.5    0.008602           0.4              2.2
   10   noc_router VSS  Via3      14, 5.62 x 0.29 785.7, 26.5    0.008602           0.4              2.2
   1    noc_top    VSS  TopVia2   20, 10 x 8      508.2, 9.0     1.099              10               11.0
   2    noc_top    VDD  TopVia2   20, 10 x 8      1552.2, 22.0   1.093              10               10.9
   3    noc_top    VSS  TopVia2   20, 10 x 8      1568.2, 9.0    0.9626             10               9.6
   4    noc_top    VDD  TopVia2   20, 10 x 8      492.2, 22.0    0.9468             10               9.5
   5    noc_top    VDD  TopVia2   20, 10 x 8      2612.3, 22.0   0.893              10               8.9
   6    noc_top    VSS  TopVia2   20, 10 x 8      2553.3, 9.0    0.8418             10               8.4
   7    noc_top    VDD  TopVia2   20, 10 x 8      1552.2, 3081.4 0.8404             10               8.4
   8    noc_top    VSS  TopVia2   20, 10 x 8      508.2, 3094.4  0.8209             10               8.2
   9    noc_top    VSS  TopVia2   10, 10 x 4      508.2, 93.0    0.7639             10               7.6
   10   noc_top    VSS  TopVia2   20, 10 x 8      2628.3, 9.0    0.7578             10               7.6
   ==== ========== ==== ========= =============== ============== ================== ================ ============

At the top the worst wires are the TopMetal2 edge buses within 30 um of a
tap, where the tap's whole current enters its bus, followed by Metal1 rails in
the band beside the mesh stages. The worst vias are the TopVia2 arrays where the
trunks next to the taps meet the buses. In the router the worst wires are
Metal1 rails and the worst vias are the stacks from the rails up to the
TopMetal1 straps, at about 2% of their limit. The worst figure of the block,
32.0% on the VSS bus beside the middle south tap, is under half the target at
the LEF's limits.

Temperature of the limits
-------------------------

The technology LEF states no temperature for its limits. Its values are those of
the kit's SG13G2 Process Specification (section 2.15, Maximum Current Densities),
which gives them for fewer than 0.01% failures in 11 years of operation at 105 C.
The slow corner is at 125 C, and the kit has no rule that derates the limits to
another temperature. The same note of the specification gives 20 years at 125 C
for the SG13RH process, whose limits the kit does not contain.

To see what is left at 125 C, we assume Black's law with a current exponent of 2
and an activation energy of 0.9 eV, usual values for aluminium lines that the kit
does not give. The limit for the same life at 125 C is then half the stated one,
and the worst wire of the block uses 64.1% of it, under 70%: the TopMetal2
VSS bus at (1558.3, 9.0) um, which carries 40.97 mA at 1.25 times the
workload's power (top-p20). That figure is our own estimate and not a
requirement, since the requirement is 70% of the LEF's limit, which the block
meets at 32.0%. On release 1.1's top the same rail carried 0.155 mA and read
70.5%, over 70% (signoff-p10; 69.7% on top-p8, 71.9% on top-p9 and 70.5% on
release 1.0's top-p10), which stays listed as an open item of release 1.1.

.. table:: Worst current density of the block against the limit (run top-p20, the router's from release-1.4)

   =========================================================== ============== ============= ===========
   condition                                                   worst wire (%) worst via (%) at most (%)
   =========================================================== ============== ============= ===========
   limit at 105 C, the process specification's                 32.0           11.0          70
   limit derated to 125 C (estimate)                           64.1           22.0          70
   limit at 105 C, power of the peak window (estimate)         32.0           11.0          70
   limit derated to 125 C, power of the peak window (estimate) 64.1           22.0          70
   =========================================================== ============== ============= ===========

Peak window
===========

Both sign-off configurations take the power over the workload's measured window
(``from_ns`` and ``to_ns`` in their power settings), the 3,000 cycles in which
every port streams while the scrubber reads every table, and not over the whole
run with its reset, table loading and drain. The window factor in the power
table is therefore 1.00, and the figures above are those of the peak pattern
itself. Before this (run signoff-p1), averaging over the whole run left a bound
of up to 2.29 times on the top's power.

The grid therefore meets both targets at the peak pattern's power at the LEF's
limits. At limits derated to 125 C, an estimate that the kit gives no rule
for and that no requirement sets, the worst wire of release 1.4 stays under 70%
(64.1% at the peak window's power), where release 1.1's exceeded it by 0.5
points.

What was not checked
====================

The following were not run:

* dynamic drop,
* the drop at the slow corner's 1.08 V supply, since sign-off analyses the drop
  at the typical corner's 1.20 V,
* the chip grid ahead of the taps, whose drop is not part of these figures,
* current density on signal wires.
