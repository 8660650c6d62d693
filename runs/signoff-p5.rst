signoff-p5: the router on router-p9
===================================

The sign-off command ran whole on router-p9 (commit ``089ade1``, ``signoff run
signoff/noc_router.toml -j 6``), in the working build, in 51 min,
side by side with the top's build.

Router::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        41 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL noc_router (not signed off): 28 passed; failed: slack; open: mutants; not applicable: frozen, rebuilt, levels, faults

================================ ================ ==========================================
figure                           release-1.0      signoff-p5
================================ ================ ==========================================
router setup, slow               +0.038 ns        -0.054 ns (12 endpoints, -0.256 ns in all)
router hold, fast                +0.031 ns        +0.032 ns
mutants caught                   26 of 30         25 of 30 (survivor 28, the ``tool:`` row)
antenna (the command's check)    passed           passed
power over the window            84.8 mW          84.8 mW
================================ ================ ==========================================

The setup miss is router-p9's: the voted fault map to port 1's front-word
register of virtual channel 0. The mutant check counted survivor 28 as a
survivor again (six tries since ``988b775``, decided in one). Every other
check passed. The top's level check needs this run to say PASS.
