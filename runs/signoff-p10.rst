signoff-p10: make signoff from a clean checkout of d151d92
==========================================================

``git clone`` of commit ``d151d92``, ``build/`` a link to an empty folder,
HOME an empty folder and the environment cleared but for ``PATH``,
``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR``; ``make signoff``
from 09:09 to 12:23 UTC (194 min) on 15 cores, beside other work (the mutant check alone at both
levels, ``make ci`` from a clean checkout, ``make survivor`` and release 1.1's
sign-off runs). The checkout sat beside a link to the locked files, so the
sign-off command's lock check ran and passed.

What it rebuilt
---------------

The router's ``final.odb`` and ``final.v`` equal router-p12's byte for byte
(MD5 ``b764788a…`` and ``8dce65b7…``), and so do the top's against top-p14
(``745fa625…`` and ``d4706883…``); the router's synthesized netlist is
``de3ae606…`` as before. So three clean checkouts have now built the same
layouts (signoff-p9, this run, and the slower machine's run at ``d151d92``).

Steps
-----

.. code-block:: text

   synth: pass (49 s)
   router_build: pass (4476 s)
   top_build: pass (2705 s)
   router_signoff: pass (2837 s)
   scan_router: pass (934 s)
   gatesim_bist_router: pass (335 s)
   router_floorplan: pass (66 s)
   top_signoff: pass (1015 s)
   handoff: pass (29 s)
   flat_timing: pass (332 s)
   flat_clock: pass (455 s)
   grid_report: pass (65 s)
   scan_top: pass (160 s)
   gatesim_bist_top: pass (223 s)
   top_tm2: pass (1 s)
   top_floorplan: pass (33 s)
   flat_timing_bad: pass (83 s)
   flat_clock_bad: pass (83 s)
   grid_report_bad: pass (151 s)
   scan_bad: pass (874 s)
   gatesim_bad: pass (339 s)
   top_tm2_bad: pass (0 s)
   top_floorplan_bad: pass (88 s)
   top_floorplan_final_bad: pass (32 s)
   antenna_bad: pass (6 s)
   antenna_router: pass (734 s)
   antenna_top: pass (1531 s)
   upset_router: pass (1254 s)
   upset_routes: pass (665 s)
   upset_top: pass (726 s)
   xcheck: pass (11 s)
   survivor: pass (2744 s)
   survivor_bad: pass (1249 s)
   failed steps: none
   signoff: 33 passed, 0 failed

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN noc_router (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN noc_top (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults

The router is open on its mutant ``tool:`` row alone: 25 of 30 caught by
simulation (9 others proved equivalent), survivor 28's proof ending at its
conflict limit again. The top is open on its level check alone, which reads
the router's verdict; its own mutant check, on the system bench as it stood
at ``d151d92`` (before the ``latency`` run), caught 27 of 30 with survivors 1,
12 and 25. Setup +0.045 ns and hold +0.036 ns at the router, +0.089 ns and
+0.042 ns at the top, and the record check passed at both levels.

Own checks
----------

- Flat timing, both modes: setup +0.089 ns at the slow corner
  (``u_registers.table_addr[4]`` to ``u_events.g_router[1].held[0]``), hold
  +0.042 ns at the fast corner.
- Whole-die clock: ``clk_noc`` 3.892 ns of insertion and 0.498 ns of skew over
  29,471 sinks at the slow corner (2.503 and 0.278 ns typical, 1.754 and
  0.202 ns fast); ``clk_cfg`` 1.407 ns and 0.100 ns over 91 sinks.
- Grid at 1.25 times the window's power: drop 0.958% (VDD) and 0.957% (VSS);
  worst wire 35.2% of the LEF's limit, a 0.44 um Metal1 rail in the band.
- Strict antenna reading: no gate over its limit at either level.
- Scan flushed 4 chains of 6,520 flops in the router and 5 chains of 29,506
  flops in the top with its routers; memory BIST passed on both final
  netlists.
- TopMetal2: 0 violations on 104 shapes. Floorplan checks: router 59.6%
  routed, band 55.2%, every pin side, margin and layer as planned.
- Upsets, the four-state check and the survivor stand-in of ``d151d92`` (28
  alone) passed; every bad input failed as it must.
- The hand-off views (30 files) were written with their manifest.
