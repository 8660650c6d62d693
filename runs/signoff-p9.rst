signoff-p9: make signoff from a clean checkout of the head's flow
=================================================================

``git clone`` of commit ``6908962``, ``build/`` an empty folder, HOME an empty
folder and the environment cleared but for ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE``; ``make signoff`` ran from 21:33 to 00:52 UTC
(198 min on 15 cores, nothing else running beside it).

What it rebuilt
---------------

- The router's ``final.odb`` and ``final.v`` equal router-p12's byte for
  byte (MD5 ``b764788a…`` and ``8dce65b7…``), and so do its floorplan,
  placement, tree and routed databases. Its GDS differs from router-p12's in
  1,422 bytes, all of them in the date fields of the library and cell
  headers.
- The top's ``final.odb`` and ``final.v`` equal top-p14's byte for byte
  (MD5 ``745fa625…`` and ``d4706883…``); its GDS has the same size and
  differs in 1,572 bytes, again in the header dates.
- Both synthesized netlists equal those of the earlier checkouts
  (``de3ae606…`` for the router).

So this run rebuilt from an empty folder the layouts that signoff-p8 built
in two checkouts, with the head's flow alone.

Steps
-----

.. code-block:: text

   synth: pass (51 s)
   router_build: pass (4210 s)
   top_build: pass (3059 s)
   router_signoff: pass (3051 s)
   scan_router: pass (900 s)
   gatesim_bist_router: pass (373 s)
   router_floorplan: pass (85 s)
   top_signoff: pass (1365 s)
   handoff: pass (37 s)
   flat_timing: pass (394 s)
   flat_clock: pass (561 s)
   grid_report: pass (93 s)
   scan_top: pass (176 s)
   gatesim_bist_top: pass (234 s)
   top_tm2: pass (1 s)
   top_floorplan: pass (34 s)
   flat_timing_bad: pass (107 s)
   flat_clock_bad: pass (89 s)
   grid_report_bad: pass (181 s)
   scan_bad: pass (781 s)
   gatesim_bad: pass (383 s)
   top_tm2_bad: pass (0 s)
   top_floorplan_bad: pass (97 s)
   top_floorplan_final_bad: pass (39 s)
   antenna_bad: pass (9 s)
   antenna_router: pass (803 s)
   antenna_top: pass (1481 s)
   upset_router: pass (1238 s)
   upset_routes: pass (505 s)
   upset_top: pass (489 s)
   xcheck: pass (12 s)
   survivor: pass (2309 s)
   survivor_bad: pass (1264 s)
   failed steps: none
   signoff: 33 passed, 0 failed

A sign-off step passes on the command's exit status, which is 0 for SIGNOFF
OPEN as for PASS; the verdicts follow.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN noc_router (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN noc_top (not signed off): 29 passed; open: levels; not applicable: lock, frozen, rebuilt, faults

- The router is open on its mutant ``tool:`` row alone: 25 of 30 caught
  (8 others proved equivalent, 1 set aside), against the bar of 26.
  Survivor 28 (arbiter copy 0 of the allocator, behind the vote) was not
  decided: its proof ended ``Reached local conflict limit (500)``, as in 9
  of the 11 earlier runs since ``988b775``. In signoff-p8, on the same
  layout and the same RTL and bench, the check proved it and the router
  ended SIGNOFF PASS.
- The top is open on its level check alone, which reads the router's
  verdict: ``build/signoff/noc_router/report.json says OPEN [open: listed
  at the block's level]``. Every other check of the top passed, antenna
  included.
- The record check passed at both levels (router 19 of 19 figures, top 18
  of 18 within 2% of ``runs/signoff.csv``): the figures are those that
  signoff-p8 recorded, setup +0.045 ns and hold +0.036 ns at the router,
  +0.089 ns and +0.042 ns at the top.

Own checks
----------

- Flat timing, both modes: setup +0.089 ns at the slow corner
  (``u_registers.table_addr[4]`` to ``u_events.g_router[1].held[0]``), hold
  +0.042 ns at the fast corner (a scan input in the event counters).
- Whole-die clock at the slow corner: ``clk_noc`` 3.892 ns of insertion and
  0.498 ns of skew over 29,471 sinks; ``clk_cfg`` 1.407 ns and 0.100 ns over
  91 sinks.
- Grid at 1.25 times the window's power: drop 0.958% (VDD) and 0.957% (VSS);
  worst wire 35.2% and worst via 10.6% of the LEF's limit.
- Strict antenna check: no gate over its limit at either level.
- TopMetal2: 0 violations on 104 shapes. Floorplan checks of both levels
  pass.
- Scan flushed every chain of both levels, and memory BIST passed on both
  final netlists.
- Upsets: ``upset-router``, ``upset-routes`` and ``upset-top`` passed, and
  the four-state check passed.
- ``make survivor``: with survivor 28's change in copy 0 alone, every output
  equals the unmodified router's in every cycle of the 11 bench runs
  (115,573 cycles); with it in all three copies (``make survivor-bad``) the
  outputs differ in 4 of 11 runs.
- Every bad input failed as it must (the ``-bad`` steps above).
- The hand-off views of both levels (30 files) were written with their
  manifest.

What the record does not show
-----------------------------

The strict antenna check's summary line read "worst cumulative ratio 0.0"
in this run, because the deck lists only gates over their limit, so no
ratio under the limit is read. The line now says that the deck listed no
gate; the verdict is unchanged (``make antenna-strict-bad`` ran again on
the new line: the good case passed and both bad cases failed).
