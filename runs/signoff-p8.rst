signoff-p8: both levels sign off on router-p12 and top-p14
==========================================================

How the layouts were built
--------------------------

- A clean checkout of commit ``e2d0b92`` with ``build/`` empty ran ``make
  router-final`` (72 min): router-p11. ``make signoff`` then continued in
  that checkout at ``0f395cb`` (top-p13 and router-p11's sign-off run), and
  was stopped when top-p13 failed on the router's ``meshy_rx_flit[34]``
  input (router-p11's and top-p13's records).
- A second clean checkout at ``a8d7f28`` took a copy of that build's router
  folder with its content stamps. ``make router-final`` reran only the
  router's antenna stage and final views (router-p12, 13 min), and the
  sign-off steps below ran in that checkout. After the first top build
  failed on one margin net (top-p14's record), the checkout was brought to
  ``cf7079d`` and the steps ran again from the top's build; the router's
  sign-off run of the first pass stood, since ``cf7079d`` changed no input
  of the router.

These steps are ``make signoff``'s (``scripts/signoff_steps.sh``) with three
differences: the sign-off command ran with ``--record`` at both levels,
since both layouts' figures had moved from those recorded; the netlist
chain was left out, since both netlists are those of the clean checkout
above, whose chain passed ``upset-router``, ``upset-routes``,
``upset-top`` and ``xcheck`` in that ``make signoff`` and ``survivor`` and
``survivor-bad`` when rerun in the same checkout after it was stopped; and
the router's sign-off run is the first pass's.

Steps
-----

.. code-block:: text

   router_signoff: pass (2495 s, first pass)
   synth: pass (0 s)
   router_build: pass (1 s)
   top_build: pass (2661 s)
   scan_router: pass (737 s)
   gatesim_bist_router: pass (301 s)
   router_floorplan: pass (64 s)
   top_signoff: pass (1071 s)
   handoff: pass (30 s)
   flat_timing: pass (303 s)
   flat_clock: pass (417 s)
   grid_report: pass (76 s)
   scan_top: pass (115 s)
   gatesim_bist_top: pass (178 s)
   top_tm2: pass (2 s)
   top_floorplan: pass (27 s)
   flat_timing_bad: pass (90 s)
   flat_clock_bad: pass (81 s)
   grid_report_bad: pass (160 s)
   scan_bad: pass (578 s)
   gatesim_bad: pass (295 s)
   top_tm2_bad: pass (0 s)
   top_floorplan_bad: pass (72 s)
   top_floorplan_final_bad: pass (29 s)
   antenna_bad: pass (7 s)
   antenna_router: pass (576 s)
   antenna_top: pass (1130 s)
   signoff: 26 passed, 0 failed

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS noc_router: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS noc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The record check is not applicable in a run with ``--record``: the runs
wrote the layouts' figures into ``runs/signoff.csv``, which is committed, so
that the next run on the same layouts compares against them. The router's
mutant check decided survivor 28 in this run (26 of 30); its ``tool:`` row
stays, since it did not in 9 of the 11 runs since ``988b775``.

Own checks
----------

- Flat timing on both levels, both modes: setup +0.089 ns at the slow corner
  (``u_registers.table_addr[4]`` to ``u_events.g_router[1].held[0]``), hold
  +0.042 ns at the fast corner (a scan input in the event counters).
- Whole-die clock at the slow corner: insertion 3.892 ns and skew 0.498 ns
  over 29,471 sinks (limits 5.1 and 0.8 ns).
- Grid at 1.25 times the window's power: drop 0.958% (VDD) and 0.957% (VSS)
  of the supply; the worst wire uses 35.2% of the LEF's limit, and 70.5% of
  the estimated 125 C limit, a miss of the 70% target as before.
- Scan flushed every chain of the router and of the top, and memory BIST
  passed on the router's final netlist.
- Antenna ratios with each diode counted from the layer that joins it: the
  router passes and the top passes (no gate over 200 at either level).
- TopMetal2 wide-metal spacing: 0 violations on 104 shapes. The top's routed
  floorplan check passes (band 55.2% in cells, window to 56%), as does the
  router's (59.6% of its core, window 44% to 61%).
- Every bad input of these checks failed as it must (the ``-bad`` steps
  above).
- Hand-off views of both levels were written with their manifest.

Pictures of these layouts are in router-p12's and top-p14's records.
