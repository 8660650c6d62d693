top-p10: tie cells merged in the band
=====================================

top-p9 met timing but left the band over its windows by a hair (50.4% placed
against 50%, 56.004% routed against 56%), with 1,223 tie cells, one beside
every tied pin, as the growth that had a cause. This run merges them as the
router does, and changes nothing else.

Change
------

``flow/noc_top/repair.tcl`` calls ``merge_ties`` (``flow/common/ties.tcl``)
after ``repair_tie_fanout``: tied pins in the same 20 um square share one tie
cell, up to eight pins. On top-p9's global placement that gave::

   sg13g2_tiehi: 1219 cells merged into 450
   sg13g2_tielo: 4 cells merged into 3

Result
------

``make top-backend`` at commit ``b6ad255`` (4 threads, detailed routing at 8),
from top-p9's global placement and router-p8's views, the slow corner unless
named:

=========================== ==================== ====================
stage                       top-p9               top-p10
=========================== ==================== ====================
placed                      WNS +0.203 ns        WNS +0.203 ns
clock tree                  WNS +0.018 ns, hold  WNS +0.003 ns, hold
                            +0.030 ns (50 hold   +0.030 ns (50 hold
                            buffers)             buffers)
global routing              WNS +0.036 ns, hold  WNS +0.143 ns, hold
                            +0.053 ns (126 hold  +0.051 ns (117 hold
                            buffers), overflow   buffers), overflow
                            0, ``clk_cfg`` 287   0, ``clk_cfg`` 276
                            fF                   fF
routed, extracted (ECO)     no cell changed      no cell changed
final, the flow's           WNS +0.218 ns, hold  WNS +0.056 ns, hold
extraction                  +0.041 ns            +0.046 ns, no
                                                 electrical miss
detailed routing markers    0                    0, no antenna
                                                 violation
band, placed / routed       50.4% / 56.0%        49.6% / 55.3%
=========================== ==================== ====================

By class (``scripts/area_classes.tcl`` with AREA_REGION=band), tie cells fell
from 1.20 to 0.44 points of the band, and repair buffers came to 2.86 points
placed and 2.99 routed. The legalizer's largest moves were 47.0 um at
placement and the clock tree's leaf buffers at 68.9 um (31 over 50 um), as in
top-p9.

The worst setup path moved: it runs from ``u_registers.link_index[1]`` to
``u_events.g_router[1].held[29]`` (+0.056 ns at sign-off), where a
``sg13g2_nand2_1`` drives 210 fF of the event read mux across the band with a
1.95 ns edge. Global routing read it at +0.143 ns; the margin that the 0.3 ns
setup margin left at global routing is gone after extraction on this net, and
the ECO did not act on a met path. It is met, with less room than top-p9's
+0.218 ns.

The routed floorplan check passes every item (band 55.3%). It had stopped at
the signal-layer item on every routed top before commit ``1e39db3``, behind
top-p9's band miss, because ``dbWire`` has no ``getShapes``; it now reads
wire layers through the wire decoder.

.. image:: pictures/noc_top_band.png
