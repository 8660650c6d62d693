release-1.2: the release run
============================

Release 1.2 is router-p12 and eco-p2, released at commit ``4321eeb``. Against
release 1.1 it brings the parity bits of the eight link error counts and the
twelve heartbeat counts and the three-register heartbeat pin, so that one upset
in a counter never marks a port dead (design review R3-3, closed with R5-1 to
R5-5). The router is release 1.1's, and the top is release 1.1's routed top
with the change brought in by ECO (eco-p2).

The layouts
-----------

The router and the released top are signoff-p10's, built by ``make signoff``
from a clean checkout of ``d151d92``: router-p12 and top-p14 byte for byte.
``make eco`` built eco-p2 from top-p14's ``final.odb`` in a copy of that
build; at ``4321eeb`` ``make -n eco-backend`` names no stage to rerun. A
clean ``make signoff`` of ``4321eeb``, which now also builds the ECO, was not
run.

The run
-------

``signoff run signoff/noc_top_eco.toml --release -j 10`` (14.3 min), in the
checkout at ``4321eeb`` with a clean tree, its build holding the router's
release run of release 1.1::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         all 96.667 % (at least 85), 29 of 30 caught (11 others proved equivalent, 2 set aside)
   FAIL  levels       0 of 1 items passed
         fail noc_router: build/signoff/noc_router/report.json says FAIL
   PASS  goals        4 of 4 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL noc_top_eco (not signed off): 31 passed; failed: levels

The level check follows the router's release run, which failed on its mutant
check alone (the ``tool:`` row; 25 of 30, as in a retry of the check alone at
``ae10953``). Every check of the top itself passed: setup +0.005 ns and hold
+0.042 ns in both modes at every corner, 376.6 mW, drop 0.728% of the supply,
coverage 98.8% of lines and 97.9% of branches, and the frozen table's ports,
pins, pin order, outline and placement with 1,356 cells removed and 28 moved,
all listed. The goals held: 2,589 cells added (at most 2,600) and 6,186 nets
rerouted (at most 6,500), with 38 cells resized.

The mutant check's survivors in control logic include two in the changed
monitors. With ``heartbeat_earlier`` of monitor 2 stuck at 1, its count
restarts whenever the pin register reads 0, which shows only as a timeout that
never comes, and core 2's heartbeat never stops in any bench run. With bit 21
of monitor 2's count inverted at the incrementer's input, the count that it
writes has the wrong parity, and the monitor restarts it as it would after an
upset, so the change itself masks it. The bars are met (29 of 30 and 16 of
20).

Hand-off
--------

``make handoff RUN=release-1.2 HANDOFF_TOP=build/noc_top_eco
HANDOFF_ROUTER_VIEWS=build/noc_top/router HANDOFF_DIR=build/handoff-1.2`` at
``4321eeb`` wrote 30 views, with a manifest naming release-1.2, the commit and
a clean tree. ``make eco-handoff`` gives views of the same sha256.

Own checks
----------

On eco-p2's layout and netlists (records eco-p2 and this run), all passed but
the band:

============================= =================================================
check                         result
============================= =================================================
``make eco-flat-timing``      setup +0.005 ns (func slow), hold +0.042 ns
                              (func and shift fast), every mode and corner
``make eco-flat-clock``       clk_noc 3.889 ns insertion and 0.426 ns skew at
                              the slow corner, 29,503 sinks; clk_cfg 1.410 ns
                              and 0.102 ns
``make eco-grid-report``      drop at 1.25 times the power VDD 0.958% and VSS
                              0.979%; worst wire 31.2% and via 10.6% of the
                              limit; 62.5% of a limit derated to 125 C
``make eco-scan-top``         5 chains, 29,538 flops
``make eco-gatesim-bist-top`` passes
``make eco-upset-top``        released classes unchanged; 937 upsets over all
                              408 counter flops, outputs equal
``make eco-upset-top-bad``    refused: the released top lost link0 first
``make counter-upsets``       0 failures, each flop kind at its bound
``make counter-upsets-bad``   refused: the released counters fail
``make eco-floorplan-final``  band 57.5% against the routed window of 56%, a
                              listed miss (``top_eco_band``)
============================= =================================================

Not run on the ECO's layout: the stricter antenna reading (``make
antenna-strict``), which release 1.1's layouts pass, and the TopMetal2
spacing check, whose layers the ECO does not touch.

Landing checks
--------------

``.ci/run`` from a clean clone of ``4321eeb`` with an empty ``build/`` and an
empty home passed all 15 steps in 19.7 min, the ECO's lock, design and bench
(11 runs, 36 s) and its counter upset runs with their bad inputs (135 s) among
them. The router's mutant check there caught 25 of 30 and the top's 28 of 30.

