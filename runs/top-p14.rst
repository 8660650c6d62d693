top-p14: the top on router-p12's views, with buf_8 repeaters at the long hops
==============================================================================

The top's flow is top-p13's with one change, on router-p12's views, whose
inputs with long wires inside carry a diode.

First build, and the change
---------------------------

The first build of this run used top-p13's flow on router-p12's views
(commit ``a8d7f28``). Both router inputs that failed in top-p13 passed, and
detailed routing left 7 antenna nets, then 1, 1 and 1 after the three repair
rounds: ``corner_repeater_cfg_irq_2_net1232``, the hop of the output
``cfg_irq`` from its repeater at the band's edge down to its repeater at the
994 um station, which read 254.92 against 200 at the lower repeater's
buf_4 input. The hops between stations are 450 um plus the partition halo,
longer than the 315 um at which a buf_4 input reaches the ratio, and they
pass only where repair's diodes join the wire at the gate's layer, which the
blocks of repeaters at each station make uncertain.

``flow/noc_top/repair.tcl`` now makes each repeater at the end of a hop over
``antenna_hop`` (300 um) a buf_8 (``long_hop_cell``), whose input has 0.7254
um² of gate and takes a ratio of 200 at about 725 um of 0.2 um wire: 101
repeaters, one on each run (at the band's edge on an input's run, at the
994 um station on an output's). The build was stopped before the top's
sign-off run and rerun from the repair stage at commit ``cf7079d``.

Result
------

The second build (``make top-backend`` at ``cf7079d``, 4 threads, detailed
routing at 8) took 44 min. Flow figures, the slow corner for setup and the
fast one for hold:

=============================== ==================== ====================
figure                          top-p13              top-p14
=============================== ==================== ====================
router views                    router-p11           router-p12
margin repeaters                303, all buf_4       303, 101 of them buf_8
global routing WNS / hold       +0.195 / +0.051 ns   +0.167 / +0.051 ns
global routing overflow         0 (14 extra          0 (13 extra
                                iterations)          iterations)
routed, extracted WNS / hold    +0.100 / +0.032 ns   +0.089 / +0.031 ns
antenna violations after        7, then 3, 2 and 2   3, then none
detailed routing, by round
electrical misses (flow)        1 (fanout 10 on      none
                                ``fanout5229``)
=============================== ==================== ====================

The ECO changed no cell, so the routed database is the final one. The
legalizer's largest move at the first legalization of global routing is
80.3 um (``router_diode_822``; 59 cells over 50 um), as in top-p12 and
top-p13: the diodes that the flow puts at router pins before global routing
start at the pins, on the routers' edges. Every other legalization of the
run stays under 50 um.

The top's sign-off run on this layout (8 threads, 18 min, with
``--record``, since the layout's figures moved from those recorded for
top-p10), after router-p12's SIGNOFF PASS:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 22 s
   PASS  mutants      2 of 2 items passed, 938 s
   PASS  drc          3 of 3 items passed, 1066 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS noc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Setup +0.089 ns at the slow corner, hold +0.042 ns at the fast one,
375.7 mW, clock insertion 3.447 ns with 0.498 ns of skew, port skew 0.082
ns, 0.710% static drop, 27 of 30 mutants, no DRC violation. The record check
was not applicable in a run with ``--record``; the recorded figures are
committed in ``runs/signoff.csv``.

.. image:: pictures/top-p14_final.png

The band, and the top's worst paths drawn over it:

.. image:: pictures/top-p14_band.png

.. image:: pictures/top-p14_paths.png
