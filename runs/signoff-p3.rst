signoff-p3: the top on top-p9
=============================

The sign-off command ran whole on top-p9 (commit ``bc7d8bc``), with
``--record``, against the router's fourth run on router-p8 (signoff-p2, SIGNOFF
OPEN on the mutant bar alone). The router was not run again: none of its inputs
changed. An earlier run on the same layout before the ECO fix of ``bc7d8bc``
found 20,795 Metal2 area violations (M2.d) and 7,682 in the routing check,
because the ECO had written its database after its own extraction, which drops
the wires' min-area patches; it also named the pending rows for slack and
electrical as stale.

Top::

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
         drop/VSS 0.721 % (at most 0.9); drop/VDD 0.71233 % (at most 0.9)
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN noc_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

=================================== =============== ===============
figure                              signoff-p2      signoff-p3
=================================== =============== ===============
top setup, slow                     -0.261 ns       +0.218 ns
top hold, fast                      +0.026 ns       +0.034 ns
top pins over slew / load limits    0 / 14          0 / 0
top power over the window (mW)      380.9           381.0
top IR drop, VDD / VSS              0.71% / -       0.712% / 0.721%
flat setup, slow                    -0.261 ns       +0.038 ns
flat hold, fast                     -0.015 ns       +0.034 ns
flat clock insertion / skew, slow   4.078 / 0.526   3.966 / 0.501
=================================== =============== ===============

Own checks on these layouts (local build, the router's from router-p8):
``make flat-timing`` passes in both modes at the slow and fast corners (worst
setup +0.038 ns inside router (0,0), worst hold +0.034 ns), ``make flat-clock``
passes at every corner in both modes (``clk_noc`` 3.966 ns and 0.501 ns at the
slow corner; ``clk_cfg`` 1.370 ns and 0.080 ns), ``make scan-top`` and ``make
gatesim-bist-top`` pass on the top's final netlist with four router netlists,
the TopMetal2 spacing check finds none of 104 shapes too close, and the top's
floorplan check passes but for the band (50.4% placed, 56.0% routed, against
50% and 56%; listed), with its bad inputs refused.

.. image:: pictures/noc_top_paths.png
