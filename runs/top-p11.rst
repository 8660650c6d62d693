top-p11: the top on router-p9's views, with antenna values in the abstract
=========================================================================

The top's flow is top-p10's but for the router's abstract, which now gives
each router input the antenna gate area that the router's own wire leaves
free (``flow/common/abstract_antenna.tcl``), and the comment in
``flow/noc_top/grt.tcl`` that says so. ``make top-backend`` at commit
``089ade1`` (4 threads, detailed routing at 8) rebuilt every stage from the
floorplan on router-p9's views.

Result
------

Flow figures, the slow corner for setup and the fast one for hold; top-p10's
are those of release-1.0's clean ``make signoff`` at ``988b775``:

=============================== ==================== ====================
figure                          top-p10              top-p11
=============================== ==================== ====================
global routing WNS / hold       +0.143 / +0.051 ns   +0.201 / +0.054 ns
antenna violations found at     21, 21 diodes        21, 24 diodes
global routing, then repaired
after detailed routing          8, 8 diodes, then    11, 11 diodes, then
                                none                 none
routed, extracted WNS / hold    +0.056 / +0.046 ns   +0.171 / +0.040 ns
slew, load, fanout              met                  met (no violator listed)
TopMetal2 spacing (TM2.bR)      0 of 104 shapes      0 of 104 shapes
=============================== ==================== ====================

The router's table of its inputs (``build/noc_top/router/antenna_inputs.rpt``)
reads its own cumulative ratio up to 173.5 (``core0_rx_flit[29]``), so those
inputs take a gate area of 0.014 um2 and a diode wherever the top's wire is
longer than a few micrometres. The top's hand-off abstract carries the same
values for the top's own inputs (up to 21.3, ``core4_rx_flit[11]``).

Own checks on router-p9 and this layout, in the working build:

- ``make router-floorplan-final``: all passed, 60.1% of the core routed
  (window 44% to 61%); ``make top-floorplan-final``: all passed, the band
  55.3% in cells (window to 56%).
- ``make flat-timing`` (both levels flat, both modes): setup fails at the
  slow corner in func, -0.054 ns on 48 endpoints, router-p9's path in each of
  the four routers; hold is met, +0.036 ns at the fast corner; the shift
  mode passes.

- ``tests/antenna/strict.py`` on the final GDS: passes (antenna-p2).

The sign-off command ran whole on this layout (``signoff run
signoff/noc_top.toml -j 6``, commit ``847bb62``, same build)::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
   SIGNOFF FAIL noc_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Its figures: setup +0.171 ns, hold +0.036 ns, 380.88 mW over the window.
The level check fails because the router's run (signoff-p5) says FAIL: the
top cannot be signed off while the router misses setup.

.. image:: pictures/top-p11_final.png
