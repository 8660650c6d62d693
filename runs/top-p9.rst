top-p9: wire RC fitted to the top's extraction
==============================================

top-p8 left setup -0.261 ns and 14 load misses on nets that cross the band,
whose global-route estimate was about half their extraction. This run found
the cause and fixed it in the wire model, and then took the hold repair and
the ECO to what the corrected model showed. It ran four times from the same
RTL and router views (router-p8); the layout that stands is the fourth.

Cause: the kit's Metal5 capacitance
-----------------------------------

``scripts/layer_rc_fit.py`` fitted capacitance and resistance by layer over
the 11,894 signal nets of 20 um or more in top-p8's routed DEF against its
sign-off SPEF (typical, capacitance scale 1), by least squares on the wire
length of each layer and the via count:

=========== ========================= ======================== ==============
layer       kit's estimate            fitted to the extraction length share,
            (pF/um, kohm/um)          (pF/um, kohm/um)         nets > 500 um
=========== ========================= ======================== ==============
Metal2      1.69e-4, 2.54e-3          1.42e-4, 4.37e-4         2%
Metal3      1.83e-4, 1.54e-3          1.58e-4, 4.41e-4         8%
Metal4      1.66e-4, 6.31e-4          1.83e-4, 4.38e-4         11%
Metal5      0.86e-4, 6.84e-4          2.04e-4, 4.40e-4         78%
via         2 ohm                     20.1 ohm                 
=========== ========================= ======================== ==============

The median fit error is 9.5% on capacitance and 0.1% on resistance. The long
nets that cross the band run 78% on Metal5, whose capacitance the kit puts at
0.43 of the extracted value; the vias are at a tenth of the technology LEF's
20 ohm, the value that sign-off's extraction uses. The router's nets use
Metal5 little, which is why its estimate agreed (router-p8).

``flow/noc_top/layer_rc.tcl`` (generated, with its generator) sets the fitted
values for each corner, capacitance scaled by that corner's SPEF (1.12 slow,
0.88 fast), and every top stage sources it after the kit. On top-p8's
global-routing database the estimate's wire load now matches the extraction on
nets over 50 fF (median ratio 1.00, 10th to 90th percentile 0.83 to 1.20;
``scripts/rc_gap_top.tcl``), where it was about half before.

Global-routing repair went back to the router's margins (20% inside the slew
and load limits, 0.3 ns of setup).

The four tries
--------------

1. Hold margin 0.08 ns on every endpoint, for the 41 ps by which flat timing
   read the routers' inputs worse than the top did (flat-p1, signoff-p2).
   Global routing stopped (GRT-0232): hold buffers for the configuration
   inputs went into the west margin, whose vertical tracks the 116 corner
   nets already fill, and global routing took ``clk_cfg`` from the south-west
   corner east along the south edge, up the channel and back west through
   the band (about 4.3 mm of route for a 1.0 mm span, 1.04 pF), which put
   the configuration registers' clock 1.2 ns late and their hold 0.86 ns
   short.
2. Hold margin 0.03 ns everywhere and 0.08 ns only where the routers
   capture: the flow sets a hold uncertainty of 0.10 ns (the constraints'
   0.05 ns plus 0.05 ns) on the routers' clock pins before each hold repair,
   which sign-off never reads. ``clk_cfg`` routed straight (287 fF) and
   global routing ended with setup +0.036 ns and hold +0.024 ns, no
   overflow. The routed extraction met setup (the ECO's repair found no
   setup violation) and hold at +0.011 ns. The ECO then put 14 hold buffers
   in for its 0.03 ns margin, and its incremental global routing over every
   net, as in top-p8, stopped on congestion (GRT-0232).
3. The ECO routed globally afresh after removing every wire. That route again
   took ``clk_cfg`` round the die: the top ended at setup -0.011 ns and hold
   -0.787 ns (TNS -33.7 ns), with two antenna violations left.
4. Hold is repaired 0.05 ns beyond zero at global routing (the 0.02 ns that
   extraction read below the estimate, on top of 0.03 ns), and to zero in the
   ECO, so that the routed top needs no ECO for hold. An ECO that changes no
   cell leaves the routed wires as they are; one that does routes every net
   afresh and stops if ``clk_cfg`` comes out over 500 fF. Fanout is repaired
   once more after the antenna diodes, which in try 2 took the event
   counters' clock-gate enable buffer to 11 loads against 8.

Result of the fourth try
------------------------

``make top-backend`` at commit ``0609eda`` (4 threads, detailed routing at 8),
the slow corner unless named:

=========================== ==================== ====================
stage                       top-p8               top-p9
=========================== ==================== ====================
placed                      WNS +0.208 ns        WNS +0.203 ns
clock tree                  WNS +0.002 ns        WNS +0.018 ns, hold
                                                 +0.030 ns (50 hold
                                                 buffers)
global routing              WNS +0.610 ns, hold  WNS +0.036 ns, hold
                            +0.032 ns            +0.053 ns (126 hold
                                                 buffers), overflow 0,
                                                 ``clk_cfg`` 287 fF
routed, extracted (ECO's    WNS -1.614 ns, 20    setup and hold met
repair reads it)            load misses          (no cell changed)
final, the flow's           WNS -0.262 ns, hold  WNS +0.218 ns, hold
extraction                  +0.033 ns, 14 load   +0.041 ns, no
                            misses               electrical miss
detailed routing markers    0                    0, no antenna
                                                 violation
band, placed / routed       50.0% / 55.6%        50.4% / 56.0%
=========================== ==================== ====================

The hold figures from the clock tree on include the flow's 0.05 ns of extra
uncertainty at the routers' captures. Setup at global routing now reads close
to the extraction instead of 0.9 ns above it, and the ECO had nothing to do.

The band misses its windows by a hair: 50.40% placed against 50%, and
56.004% routed against 56%. By class (``scripts/area_classes.tcl`` with
AREA_REGION=band) the difference from top-p8 is repair buffers, 2.61 to 3.00
points: placement repair now sees the long wires' true load and buffers more
of them. The band's 1,223 tie cells (1.20 points) were never merged as the
router's were; that is the growth with a cause that is left.

The legalizer's largest moves were clock-tree leaf buffers at the tree (68.9
um, 30 over 50 um), as in top-p7; repair buffers moved at most 39.9 um.
