release-1.4: the release runs
=============================

Release 1.4 is router-p16 (``runs/router-p16.rst``) and top-p20
(``runs/top-p20.rst``), released at commit ``fcc6028``. Its design is the
frozen RTL with the patches in ``eco/``: the port patch mends four port
faults (a flit after ``P_peer_ready`` falls, the
announced entries after a one-cycle peer reset, two discards in one cycle,
and packets behind a queued close), and the top places each heartbeat pin
with its port's group. Both levels were laid out again from the patched
netlists.

The layouts
-----------

Built by ``make router-final`` at ``ebf3c5c`` (router-p16, from router-p15's
routing) and by ``make top-backend`` on router-p16's views: top-p19 from
top-p18's tree, its later stages at ``0d9585c`` and ``49a7613``, and top-p20
from top-p19's ECO at ``ce1bff4``. At ``fcc6028`` neither make reruns a
stage. The files that the release runs judged are listed with their sha256 in
``runs/release-1.4.digests`` (``make compare-release`` checks a rebuild
against them)::

   build/noc_router/final.odb       84b0535cd7bd9d84e2e229616274d6189449b29f638d7140f79ab8ddfd991b8b
   build/noc_router/final.gds       e596f7d6a54f11a1311da22dbd757f69e913004d41a723814d58e21404b23838
   build/noc_router/final.v         c8fcff595730c4ab631d0a91c1a3330193d446be356c7481576d45d894ac9873
   build/noc_top/final.odb          aa61f7840809c776ccf9ed256081be4a0025ee249afad000accf2c96e5308e66
   build/noc_top/final.gds          0b8ab6759c5d51cd3fce0c70021813464039831eaa7527006e0b571ba37886ca
   build/noc_top/final.v            6f1b189c56b70fbe2eb601010438ff238090de42c792e9a0b6c0ec0576dd7efc

No clean ``make signoff`` of ``fcc6028`` has been run, so these digests are
not yet shown to rebuild from an empty build folder.

The runs
--------

``signoff run signoff/noc_router.toml --release -j 6`` at ``d10f14c`` (45
minutes). The router's design files have not changed since; the later
commits change the top, the records, the pending rows and the sign-off
configuration's name line (``name = "noc_router$run"``, which gives the same
name unless the landing checks set ``run``)::

   SIGNOFF PASS noc_router: 30 passed; not applicable: frozen, rebuilt, levels, faults

A first top release run on top-p19, ``signoff run signoff/noc_top.toml
--release -j 12`` at ``cd7ceb9``, ended SIGNOFF PASS with 31 checks (setup
+0.14974 ns, hold +0.029364 ns). Flat timing of that layout then missed setup
by 0.028 ns on the BIST enable into the routers, which the top's view of the
router had read at +0.415 ns, so top-p20 buffered that net. Its full run
(``-j 6``, without ``--release``, at ``ce1bff4``) passed 31 checks with
mutants 26 of 30. The release run, ``signoff run signoff/noc_top.toml
--release -j 12`` at ``fcc6028`` (25 minutes), its level check reading the
router's run above, ended::

   PASS  slack        setup +0.14993 ns, hold +0.026986 ns (fast corner, core6_rx_flit[38] into router (1,1))
   PASS  ir           VDD 0.717%, VSS 0.739% (at most 0.9%)
   PASS  power        390.1 mW, workload, typical corner
   PASS  coverage     lines 98.8%, branches 97.5%
   FAIL  mutants      1 of 2 items passed, 947 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent, 2 set aside)
           note: survivor 30 (all): noc_arbiter.v:36: '!low' stuck at 1, in the logic of
                 u_router_10.u_allocator.g_copy[2].g_picked[4].high
   PASS  levels       build/signoff/noc_router/report.json says PASS
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL noc_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Every other check passed. Survivor 30 sits in one of three arbiter copies of
router (1,0), behind the vote. In the full run at ``ce1bff4`` its proof ended
inside the check's CPU-time limit and it was replaced; in the release run, at
twice the jobs, the proof stopped at its third frame. The other four
survivors (1, 9, 10 and 12) are masked behind votes or behind SEC-DED on
stored words in both runs. The top's release run is therefore not a sign-off,
and the pending file holds a ``tool:`` row for the top's ``all`` draw, with
``make survivor`` standing in. The run was not repeated.

Both runs read the record as committed. The router's figures had been
written by a full run with ``--record`` at ``61023e5`` (SIGNOFF PASS), after a
first release run at ``61023e5`` failed on the record check alone (cell area,
power and wire length past their bands; ``runs/router-p16.rst``). The top's
were written by a run with ``--record`` of every check but the level check
(29 passed) on top-p19, at ``d10f14c``, and top-p20's figures fall within
their bands.

The router's mutant check passed in its release run, and the top's failed as
above. In the landing checks both run under the names ``noc_router-landing``
and ``noc_top-landing``, because the router's survivor 33 was proved
equivalent inside the check's CPU-time limit in its full runs only
(``runs/landing-p1.rst``).

Own checks
----------

The top's checks ran on top-p20 at ``ce1bff4`` and ``fcc6028``. The router's
and the netlist checks ran on router-p16 and the patched netlists at
``61023e5`` (``runs/router-p16.rst``), and ``counter-upsets`` on top-p19's
commit; no later commit changes their inputs.

=============================== ================================================ =======
check                           result                                           verdict
=============================== ================================================ =======
``make flat-timing``            setup +0.014 ns, hold +0.001 ns (func); shift    pass
                                +13.482 / +0.110 ns
``make flat-clock``             clk_noc 4.269 ns insertion, 0.590 ns skew (slow) pass
``make grid-report``            drop 0.994% per rail, worst wire 32.0%, via      pass
                                11.0%
strict antenna reading          no gate over 200 at either level                 pass
``make scan-top``               every chain of the top                           pass
``make gatesim-bist-top``       BIST on the top's final netlist                  pass
``make top-tm2-check``          0 TM2.bR violations                              pass
``make top-floorplan-final``    band 58.5% against 56%, nine other items pass    fail
``make scan-router``,           every chain; BIST on the router's final netlist  pass
``gatesim-bist-router``
``make router-floorplan-final`` every item                                       pass
``make upset-router``,          no output changes from one upset                 pass
``upset-routes``, ``upset-top``
``make counter-upsets``         every flop and cycle of the window               pass
``make xcheck``, ``survivor``   no unknown control output; survivors masked      pass
``make owed-bound``             34 discards at one input, 12 owed after the      pass
                                last, 34 pulses (at ``1d0b6aa``, on the
                                release's sources)
``make handoff``                30 views and the manifest, ``RUN=release-1.4``   pass
                                at ``fcc6028``, tree clean
=============================== ================================================ =======

The bad inputs of the checks that read the top's final layout ran again on
top-p20 at ``fcc6028``, and each failed as it should: ``flat-timing-bad``,
``flat-clock-bad``, ``grid-report-bad``, ``scan-bad``, ``gatesim-bad``,
``top-tm2-check-bad``, ``top-floorplan-bad``, ``top-floorplan-final-bad`` and
``antenna-strict-bad``. ``owed-bound-bad`` (the owed count narrowed to 3
bits) lost 5 pulses and failed. The router's bad inputs ran with router-p16
(``router-opens-bad``, ``survivor-bad``), and ``counter-upsets-bad`` with
top-p19.
