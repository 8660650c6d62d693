release-1.1: the release run
============================

Release 1.1 is router-p12 and top-p14, released at commit ``d2130d2``.
Against release 1.0 it brings the layouts that pass the stricter antenna
reading (router-p12's diodes at SRAM inputs and input ports, top-p14's margin
repeaters), the system bench's ``latency`` run and the stand-ins for every
masked mutant survivor of both levels.

The layouts
-----------

``make signoff`` from a clean checkout of ``d151d92`` with ``build/`` empty
built them (run signoff-p10). The router's ``final.odb`` and ``final.v`` are
router-p12's byte for byte (MD5 ``b764788a…`` and ``8dce65b7…``), as in
signoff-p9. Between ``d151d92`` and ``d2130d2`` no input of a layout stage
changed: the diff touches benches, the survivor check, ``signoff/pending``,
documents and records, and ``make -n router-final`` in a checkout of
``d2130d2`` on that build names no stage to rerun. A clean ``make signoff`` of
``d2130d2`` itself was not run; its layout stages would have the same inputs.

The release runs ran in a checkout of ``d2130d2`` whose ``build/`` links to
signoff-p10's router and top folders and keeps its own sign-off folder, so the
top's level check read this router run's report.

Router
------

``signoff run signoff/noc_router.toml --release -j 5`` (30 min, beside
signoff-p10's top build and router sign-off run)::

   PASS  slack        42 of 42 items passed, 1354 s
   PASS  electrical   19 of 19 items passed, 1352 s
   PASS  lvs          10 of 10 items passed, 666 s
   PASS  drc          3 of 3 items passed, 763 s
   PASS  antenna      1 of 1 items passed, 1372 s
   PASS  gatesim      22 of 22 items passed, 1405 s
   FAIL  mutants      1 of 2 items passed, 1774 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (9 others proved equivalent)
   PASS  ir           2 of 2 items passed, 1792 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL noc_router (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every check but one passed, lock included, with setup +0.045 ns at the slow
corner, hold +0.036 ns at the fast one and 83.5 mW over the workload window.
The mutant check caught 25 of 30 by simulation and 19 of 20 in control logic.
Survivor 28's proof ended at ``Reached local conflict limit (500)`` within
its CPU limit, as in most runs (``runs/mutants.rst``), and the other
survivors (12, 26, 27, 29) are masked from the pins. A release allows nothing
open, so the ``tool:`` row that would leave this run OPEN makes it FAIL.

Top
---

``signoff run signoff/noc_top.toml --release -j 7`` (13 min, after the
router's run)::

   PASS  slack        39 of 39 items passed, 59 s
   PASS  electrical   19 of 19 items passed, 60 s
   PASS  gatesim      20 of 20 items passed, 242 s
   PASS  ir           2 of 2 items passed, 323 s
   PASS  lvs          10 of 10 items passed, 375 s
   PASS  drc          3 of 3 items passed, 398 s
   PASS  mutants      2 of 2 items passed, 789 s
         note: nothing fails under the pending row noc_top:mutants in signoff 1.6d: remove the row if its fault is mended
   FAIL  levels       0 of 1 items passed, 0 s
         fail noc_router: build/signoff/noc_router/report.json says FAIL
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL noc_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Every check of the top's own passed, lock and antenna included: setup
+0.089 ns, hold +0.042 ns, 375.7 mW with each router at its own run's
83.5 mW. The mutant check caught 28 of 30 (10 others proved equivalent, 2 set
aside) and 19 of 20 in control logic, with the system bench's ``latency`` run,
which the gate-level runs passed on both netlists. The level check fails
because it reads the router's verdict above.

Hand-off views
--------------

``make handoff RUN=release-1.1`` in the same checkout wrote 30 views with
their manifest::

   # run release-1.1, commit d2130d250b6b8e1882865a932e6f20064124ce2f, tree clean
   handoff_manifest: 30 views in build/handoff/manifest.txt

The manifest gives ``noc_top/antenna_inputs.rpt`` the kind "clock latency
report", since it named a kind by the file's extension; the file is the
table of the top's input antenna values. The manifest script now names both
antenna files by their own kind (the views themselves are unchanged).

Verdict
-------

Release 1.1 is made on these two runs: ``noc_router`` SIGNOFF FAIL on the
mutant check alone (25 of 30 by simulation, against 26), and ``noc_top``
SIGNOFF FAIL on its level check alone, which follows the router. Both are the
``tool:`` rows' item: the survivors left are masked from the pins, and
``make survivor`` and ``make survivor-bad`` stand in. They passed at
``d2130d2`` (every stand-in equal in all 115,573 router and 167,429 system
bench cycles, every bad input differing in 1 to 9 runs).
