release-1.4: the release runs
=============================

Release 1.4 is router-p16 (``runs/router-p16.rst``) and top-p19
(``runs/top-p19.rst``), released at commit ``cd7ceb9``. Its design is the
frozen RTL with the patches in ``eco/``: the port patch mends four port
faults (a flit after ``P_peer_ready`` falls, the
announced entries after a one-cycle peer reset, two discards in one cycle,
and packets behind a queued close), and the top places each heartbeat pin
with its port's group. Both levels were laid out again from the patched
netlists.

The layouts
-----------

Built by ``make router-final`` at ``ebf3c5c`` (router-p16, from router-p15's
routing) and by ``make top-backend`` on router-p16's views (top-p19, from
top-p18's tree), its later stages at ``0d9585c`` and ``49a7613``. At
``cd7ceb9`` neither make reruns a stage. The files that the release runs
judged (sha256)::

   build/noc_router/final.odb       84b0535cd7bd9d84e2e229616274d6189449b29f638d7140f79ab8ddfd991b8b
   build/noc_router/final.gds       e596f7d6a54f11a1311da22dbd757f69e913004d41a723814d58e21404b23838
   build/noc_router/final.v         c8fcff595730c4ab631d0a91c1a3330193d446be356c7481576d45d894ac9873
   build/noc_top/final.odb          569cd3815c3f9c85a686321634a2c67b99f55b9f2ac9f26d8f140d005fbab51e
   build/noc_top/final.gds          5613dc8fdf937205515b3a5b0cccb5a92703b035966d307be25ec2f4d8ab98ff
   build/noc_top/final.v            bbcf1e20ec2d7a1128a3f2a0063ff52f103302bf9cdffcaf086093e9f4837c00

No clean ``make signoff`` of ``cd7ceb9`` has been run, so these digests are
not yet shown to rebuild from an empty build folder.

The runs
--------

``signoff run signoff/noc_router.toml --release -j 6`` at ``d10f14c`` (45
minutes; the commits after it change only the top's record and the pending
rows)::

   SIGNOFF PASS noc_router: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/noc_top.toml --release -j 12`` at ``cd7ceb9`` (15
minutes), its level check reading the router's run above::

   PASS  slack        setup +0.14974 ns, hold +0.029364 ns (fast corner, core6_rx_flit[38] into router (1,1))
   PASS  mutants      26 of 30 caught, control 16 of 20
   PASS  ir           VDD 0.717%, VSS 0.739% (at most 0.9%)
   PASS  power        390.1 mW, workload, typical corner
   PASS  coverage     lines 98.8%, branches 97.5%
   PASS  levels       build/signoff/noc_router/report.json says PASS
   PASS  record       20 of 20 items passed
   SIGNOFF PASS noc_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs read the record as committed. The router's figures had been
written by a full run with ``--record`` at ``61023e5`` (SIGNOFF PASS), after a
first release run at ``61023e5`` failed on the record check alone (cell area,
power and wire length past their bands; ``runs/router-p16.rst``). The top's
were written by a run with ``--record`` of every check but the level check
(29 passed), at ``d10f14c``.

The mutant checks passed at both levels, so the two ``tool:`` rows that had
stood for the check's CPU-time limit were dropped.
