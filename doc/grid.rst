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

Every figure here comes from the sign-off run signoff-p1, on router-p7 and
top-p5. ``make grid-report`` writes all of them to ``build/grid/grid_figures.txt``
as the tables below, so a later run refreshes this report by copying them.

Grids
=====

The table lists the supply straps as routed. A line is one strap centre, and the
pitch is the usual distance between straps of one rail.

.. table:: Supply straps of both levels (run signoff-p1)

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

.. table:: Supply taps, from the top's sign-off configuration (run signoff-p1)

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

.. table:: Workload power and its activity (run signoff-p1)

   ========== ========== ============== =================== ================= ======== ===================== ======================
   level      power (mW) in macros (mW) outside macros (mW) pins annotated    run (ns) peak pattern (cycles) window factor, at most
   ========== ========== ============== =================== ================= ======== ===================== ======================
   noc_router 74.6       3.5            71.1                100.0% of 174,567 33,825   3,000, 22,224 ns      1.52
   noc_top    330.5      298.4          32.0                100.0% of 69,300  50,803   3,000, 22,221 ns      2.29
   ========== ========== ============== =================== ================= ======== ===================== ======================

The router's macros are its five SRAMs. The top's macros are the four routers,
each counted with the power of the router's own run, so the top's figure is the
whole block's and its analysis carries the routers' current too.

Static drop
===========

.. table:: Static drop of each level at the workload's power and at 1.25 times (run signoff-p1)

   ========== ==== ========= ======== ================= ========= ======================= ============================================
   level      rail drop (mV) drop (%) at 1.25 times (%) share (%) share at 1.25 times (%) worst place
   ========== ==== ========= ======== ================= ========= ======================= ============================================
   noc_router VDD  0.709     0.0591   0.0739            0.7       0.875                   hold24986 (952.516, 1368.04)
   noc_router VSS  0.823     0.0686   0.0857            0.7       0.875                   clkbuf_7_89__f_clk_noc_regs (803.28, 887.91)
   noc_top    VDD  7.49      0.6241   0.7801            0.9       1.125                   clkbuf_6_53_0_clk_noc_regs (1676.4, 1591.89)
   noc_top    VSS  7.49      0.6244   0.7805            0.9       1.125                   clk_balance_0 (1605.67, 1572.26)
   ========== ==== ========= ======== ================= ========= ======================= ============================================

The share is the level's limit at the workload's power. The router's drop is
measured from its pins and the top's from its taps. At the top the worst places
lie near the centre of the die, the furthest point from the taps on both edges.

.. table:: Drop of both levels per rail at 1.25 times the workload's power (run signoff-p1)

   ==== ============== =========== ======= ========= ==============================
   rail noc_router (%) noc_top (%) sum (%) limit (%) sum at the window, at most (%)
   ==== ============== =========== ======= ========= ==============================
   VDD  0.0739         0.7801      0.854   2         1.896
   VSS  0.0857         0.7805      0.866   2         1.915
   ==== ============== =========== ======= ========= ==============================

Both rails use less than half of the 2%. The last column is a bound that the
section on the peak window explains.

Current density
===============

The limits are the LEF's DCCURRENTDENSITY values, in mA per um of width for
wires and mA per cut for vias. A wire's width is taken across the merged metal
of its net at the segment's middle. A via array's current is split evenly among its
cuts. Segments that lie on a cell's own pin carry current inside the cell and are
left out, because the library answers for them.

.. table:: The ten worst wires of each level at 1.25 times the workload's power (run signoff-p1)

   ==== ========== ==== ========= ========== ============= ============ ========== ============
   rank level      rail layer     width (um) place (um)    current (mA) limit (mA) of limit (%)
   ==== ========== ==== ========= ========== ============= ============ ========== ============
   1    noc_router VDD  Metal1    0.44       205.2, 1202.0 0.08663      0.44       19.7
   2    noc_router VSS  Metal1    0.44       1302.2, 782.5 0.0791       0.44       18.0
   3    noc_router VSS  Metal1    0.44       1305.7, 782.5 0.0791       0.44       18.0
   4    noc_router VDD  Metal1    0.44       835.4, 30.2   0.07566      0.44       17.2
   5    noc_router VDD  Metal1    0.44       707.5, 1224.7 0.07481      0.44       17.0
   6    noc_router VSS  Metal1    0.44       237.0, 283.5  0.07449      0.44       16.9
   7    noc_router VSS  Metal1    0.44       239.3, 283.5  0.07449      0.44       16.9
   8    noc_router VSS  Metal1    0.44       235.2, 283.5  0.07443      0.44       16.9
   9    noc_router VSS  Metal1    0.44       778.6, 49.1   0.07319      0.44       16.6
   10   noc_router VDD  Metal1    0.44       832.0, 30.2   0.07254      0.44       16.5
   1    noc_top    VSS  TopMetal2 8          1558.3, 9.0   34.7         128        27.1
   2    noc_top    VDD  TopMetal2 8          500.0, 22.0   33.64        128        26.3
   3    noc_top    VDD  TopMetal2 8          510.0, 22.0   33.64        128        26.3
   4    noc_top    VDD  TopMetal2 8          2590.0, 22.0  31.91        128        24.9
   5    noc_top    VDD  TopMetal2 8          2600.0, 22.0  31.91        128        24.9
   6    noc_top    VSS  TopMetal2 8          2560.0, 9.0   31.21        128        24.4
   7    noc_top    VSS  TopMetal2 8          2570.0, 9.0   31.21        128        24.4
   8    noc_top    VSS  TopMetal2 8          2580.0, 9.0   31.21        128        24.4
   9    noc_top    VSS  TopMetal2 8          510.0, 9.0    30.74        128        24.0
   10   noc_top    VDD  TopMetal2 8          500.0, 3081.4 30.62        128        23.9
   ==== ========== ==== ========= ========== ============= ============ ========== ============

.. table:: The ten worst vias of each level at 1.25 times the workload's power (run signoff-p1)

   ==== ========== ==== ========= =============== ============== ================== ================ ============
   rank level      rail cut layer cuts, size (um) place (um)     current a cut (mA) limit a cut (mA) of limit (%)
   ==== ========== ==== ========= =============== ============== ================== ================ ============
   1    noc_router VSS  Via3      14, 5.62 x 0.29 785.7, 26.5    0.008104           0.4              2.0
   2    noc_router VSS  Via4      14, 5.62 x 0.29 785.7, 26.5    0.008103           0.4              2.0
   3    noc_router VSS  Via1      14, 5.62 x 0.44 785.7, 26.5    0.008103           0.4              2.0
   4    noc_router VSS  Via2      14, 5.62 x 0.29 785.7, 26.5    0.008102           0.4              2.0
   5    noc_router VSS  Via3      14, 5.62 x 0.29 694.7, 26.5    0.007901           0.4              2.0
   6    noc_router VSS  Via2      14, 5.62 x 0.29 694.7, 26.5    0.007901           0.4              2.0
   7    noc_router VSS  Via4      14, 5.62 x 0.29 694.7, 26.5    0.0079             0.4              2.0
   8    noc_router VSS  Via1      14, 5.62 x 0.44 694.7, 26.5    0.0079             0.4              2.0
   9    noc_router VSS  Via4      14, 5.62 x 0.29 785.7, 49.1    0.00765            0.4              1.9
   10   noc_router VSS  Via3      14, 5.62 x 0.29 785.7, 49.1    0.00765            0.4              1.9
   1    noc_top    VSS  TopVia2   20, 10 x 8      508.2, 9.0     0.9327             10               9.3
   2    noc_top    VDD  TopVia2   20, 10 x 8      1552.2, 22.0   0.9257             10               9.3
   3    noc_top    VSS  TopVia2   20, 10 x 8      1568.2, 9.0    0.8158             10               8.2
   4    noc_top    VDD  TopVia2   20, 10 x 8      492.2, 22.0    0.8041             10               8.0
   5    noc_top    VDD  TopVia2   20, 10 x 8      2612.3, 22.0   0.7543             10               7.5
   6    noc_top    VDD  TopVia2   20, 10 x 8      1552.2, 3081.4 0.7131             10               7.1
   7    noc_top    VSS  TopVia2   20, 10 x 8      2553.3, 9.0    0.7113             10               7.1
   8    noc_top    VSS  TopVia2   20, 10 x 8      508.2, 3094.4  0.6976             10               7.0
   9    noc_top    VSS  TopVia2   10, 10 x 4      508.2, 93.0    0.6487             10               6.5
   10   noc_top    VSS  TopVia2   20, 10 x 8      2628.3, 9.0    0.6403             10               6.4
   ==== ========== ==== ========= =============== ============== ================== ================ ============

At the top every one of the worst wires is an edge bus within 30 um of a tap,
where the tap's whole current enters its bus, and the worst vias are the TopVia2
arrays where the trunks next to the taps meet the buses. In the router the
worst wires are Metal1 rails and the worst vias are the stacks from the rails up
to the TopMetal1 straps, at about 2% of their limit. The worst figure of the
block, 27.1% on the south VSS bus, leaves a wide margin at the LEF's limits.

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
and the worst wire of the block uses 54.2% of it. That figure is an estimate.

.. table:: Worst current density of the block against the limit (run signoff-p1)

   =========================================================== ============== ============= ===========
   condition                                                   worst wire (%) worst via (%) at most (%)
   =========================================================== ============== ============= ===========
   limit at 105 C, the process specification's                 27.1           9.3           70
   limit derated to 125 C (estimate)                           54.2           18.7          70
   limit at 105 C, power of the peak window (estimate)         62.0           21.3          70
   limit derated to 125 C, power of the peak window (estimate) 124.0          42.7          70
   =========================================================== ============== ============= ===========

Peak window
===========

Sign-off averages the power over the whole workload run, because neither
level's configuration gives it a window. Besides the peak pattern, which takes
3,000 cycles (the window in the power table), the run covers the reset, the
loading of the route tables, and the drain and the checks after the pattern.
The window cannot hold more energy than the whole run, so its power is at most
the average times the run's length over the window's, which is the window factor
in the power table. The top's factor is the larger of its own and the router's,
because its currents include the routers' at their own run's average.

Static drop is a sum of the sinks' currents through positive transfer
resistances, so the drop at the window's power is at most the drop at the average
times the factor. The last column of the per-rail table gives that bound, 1.915% on
VSS, still within the 2%. For current density the same scaling is an estimate,
because currents from different sinks can partly cancel in one wire. It gives
62.0% on the worst wire at the LEF's limit, and 124.0% against the limit derated
to 125 C.

The grid therefore meets both targets at the power that sign-off measured, and
keeps the drop target even at the bound. The current-density margin depends on
two things that were not measured: the power of the peak window alone, and the
limits at 125 C.

What was not checked
====================

The following were not run:

* a power run on the peak window alone, which needs a window in the power
  settings of both sign-off configurations,
* dynamic drop,
* the drop at the slow corner's 1.08 V supply, since sign-off analyses the drop
  at the typical corner's 1.20 V,
* the chip grid ahead of the taps, whose drop is not part of these figures,
* current density on signal wires.
