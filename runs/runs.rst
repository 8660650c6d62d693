Runs
====

One row for each run of the flow that decided something. Slack is at the slow
corner with 5% derates and 0.22 ns setup uncertainty, with ideal clocks up to
placement, propagated clocks after the tree, global-route estimates at global
routing and the flow's own extraction once routed. Hold is at the fast corner.
DRC is the detailed router's count.

============ ======== ===================== ========= ========== ====== ======== ===== ============ ===========================
run          level    stage reached         WNS (ns)  TNS (ns)   hold   overflow DRC   area (um2)   record
============ ======== ===================== ========= ========== ====== ======== ===== ============ ===========================
router-p1    router   detailed placement    -3.697    -8,186                           828,599 [1]  :doc:`router-p1`
top-p1       top      detailed placement    -0.029    -0.192                           333,356 [2]  :doc:`top-p1`
router-p2    router   detailed placement    -3.002    -9,396                           1,037,576    :doc:`router-p2`
top-p2       top      detailed placement    -0.008    -0.008                           329,907 [2]  :doc:`top-p2`
router-p3    router   detailed placement    -0.094    -1.675                           1,139,364    :doc:`router-p3`
top-p3       top      detailed placement    -0.019    -0.127                           330,751 [2]  :doc:`top-p3`
router-p4    router   detailed placement    -0.173    -13.651                          1,140,140    :doc:`router-p4`
router-p5    router   global routing        -0.384    -81.1      0.000  0                            :doc:`router-p5`
router-p6    router   GDS                   -0.602    -39.53     -0.068 0        0     1,211,717    :doc:`router-p6`
router-p7    router   GDS, ECO              -0.460    -7.97      0.000  0        0     1,212,363    :doc:`router-p7`
top-p4       top      detailed routing      -2.078    -163.8     0.026  0                            :doc:`top-p4`
top-p5       top      GDS                   -2.078    -163.5     0.009  0        20                  :doc:`top-p5`
flat-p1      both     flat timing           -2.078               0.015                              :doc:`flat-p1`
signoff-p1   both     sign-off, OPEN        -2.078               0.015           0                   :doc:`signoff-p1`
router-p8    router   GDS, ECO              0.000     0.000      0.000  0        0     1,223,494    :doc:`router-p8`
top-p6       top      global routing [3]    +0.063    0.000             0                            :doc:`top-p6`
top-p7       top      GDS                   -1.436    -233.5     0.008  0        0     380,857 [2]  :doc:`top-p7`
top-p8       top      GDS, ECO              -0.262    -2.513     0.033  0        0                   :doc:`top-p8`
signoff-p2   both     sign-off [4]          -0.261               0.031           0                   :doc:`signoff-p2`
top-p9       top      GDS, ECO              +0.218    0.000      0.041  0        0     413,866 [5]  :doc:`top-p9`
signoff-p3   top      sign-off, OPEN        +0.218               0.034           0                   :doc:`signoff-p3`
top-p10      top      GDS                   +0.056    0.000      0.046  0        0     408,374 [5]  :doc:`top-p10`
signoff-p4   top      sign-off, OPEN        +0.056               0.043           0                   :doc:`signoff-p4`
release-1.0  both     sign-off, PASS [6]    +0.038               0.031           0                   :doc:`release-1.0`
antenna-p1   both     own antenna check [7]                                                          :doc:`antenna-p1`
router-p9    router   GDS, ECO              -0.054    -0.256     0.000  0        0                   :doc:`router-p9`
antenna-p2   both     own antenna check [8]                                                          :doc:`antenna-p2`
signoff-p5   router   sign-off, FAIL        -0.054               0.032           0                   :doc:`signoff-p5`
top-p11      top      GDS, sign-off FAIL    +0.171    0.000      0.036  0        0                   :doc:`top-p11`
router-p10   router   GDS, ECO              +0.059    0.000      0.032  0        0                   :doc:`router-p10`
top-p12      top      GDS                   +0.094    0.000      0.040  0        0                   :doc:`top-p12`
signoff-p6   both     sign-off, FAIL [9]    +0.057               0.031           0                   :doc:`signoff-p6`
signoff-p7   both     sign-off, OPEN/FAIL   +0.057               0.031           0                   :doc:`signoff-p7`
router-p11   router   GDS, sign-off FAIL    +0.053    0.000      0.027  0        0                  :doc:`router-p11`
top-p13      top      GDS                   +0.100    0.000      0.032  0        0                  :doc:`top-p13`
router-p12   router   GDS, sign-off PASS    +0.045               0.036           0                  :doc:`router-p12`
top-p14      top      GDS, sign-off PASS    +0.089               0.031  0        0                  :doc:`top-p14`
signoff-p8   both     sign-off, PASS [10]   +0.045               0.036           0                  :doc:`signoff-p8`
signoff-p9   both     sign-off, OPEN [11]   +0.045               0.036           0                  :doc:`signoff-p9`
signoff-p10  both     sign-off, OPEN [12]   +0.045               0.036           0                  :doc:`signoff-p10`
release-1.1  both     sign-off, FAIL [13]   +0.045               0.036           0                  :doc:`release-1.1`
eco-p1       top      GDS, ECO, FAIL [14]   +0.026    0.000      0.045  0        0     447,820      :doc:`eco-p1`
eco-p2       top      GDS, ECO, FAIL [15]   +0.005    0.000      0.042  0        0     448,672      :doc:`eco-p2`
release-1.2  top      sign-off, FAIL [16]   +0.005               0.042           0                  :doc:`release-1.2`
eco-p3       top      GDS, ECO, OPEN [17]   +0.154    0.000      0.042  0        0     448,776      :doc:`eco-p3`
release-1.3  top      sign-off, FAIL [18]   +0.154               0.042           0                  :doc:`release-1.3`
ports-p1     router   bench [19]                                                                    :doc:`ports-p1`
router-p13   router   GDS, ECO [20]         -0.113               0.027  0                           :doc:`router-p13`
top-p15      top      global routing [21]   0.000                -1.003 0                           :doc:`top-p15`
router-p14   router   sign-off, FAIL [22]   +0.048               0.025  0        0                   :doc:`router-p14`
top-p16      top      detailed routing [23] -0.219               -0.119 0                           :doc:`top-p16`
router-p15   router   GDS, ECO [24]         -0.042    -0.370     0.000  0        0                   :doc:`router-p15`
top-p17      top      detailed routing [25] -0.154               0.046  0        0                   :doc:`top-p17`
router-p16   router   sign-off, PASS [26]   +0.014    0.000      0.082  0        0                   :doc:`router-p16`
top-p18      top      global routing [27]   -0.952    -19.77     -1.755 0                            :doc:`top-p18`
top-p19      top      GDS, ECO [28]         +0.150    0.000      0.035  0        0                   :doc:`top-p19`
release-1.4  both     sign-off, PASS [29]   +0.014               0.024           0                   :doc:`release-1.4`
top-p20      top      sign-off, PASS [30]   +0.150    0.000      0.034  0        0                   :doc:`top-p20`
landing-p1   both     landing, FAIL [31]                                                            :doc:`landing-p1`
release-1.4  top      sign-off, FAIL [32]   +0.150               0.027           0                   :doc:`release-1.4`
============ ======== ===================== ========= ========== ====== ======== ===== ============ ===========================

[1] Cells and SRAMs after synthesis. [2] The top's own cells, placed. [3] Trials on
top-p5's netlist, WNS at placement. [4] The top's; the router's is +0.038 ns.
[5] The top's cells in its band, routed (56.0% of it in top-p9, 55.3% in top-p10).
[6] ``signoff run --release`` at both levels on the layouts of a clean ``make signoff``
(router-p8 and top-p10 rebuilt); the top's setup is +0.056 ns and hold +0.043 ns.
A second clean ``make signoff`` at ``988b775`` rebuilt the same layouts and ended
SIGNOFF OPEN at both levels on the mutant ``tool:`` row alone (25 of 30).
[7] Antenna ratios with each diode counted from the layer that joins it, on router-p8
and top-p10: both fail (router 275.0, top 315.3, against 200).
[8] On router-p9 and top-p11 (both pass), and on a trial top built on router-p8 with the
router's abstract carrying antenna gate areas (only router-p8's own SRAM gates remain, 275.0).
[9] ``make signoff`` from a clean checkout of ``a610e35``: the router fails only its
record check (one more excepted pin, a repair diode; recorded again) with the mutant
row open; the top fails its antenna check on one net (236.99 against 200) and its
level check. The figures are the router's; the top's are setup +0.094 ns and hold
+0.041 ns. The second run at
``c32e3aa`` (signoff-p7) on the same layouts: router SIGNOFF OPEN on the mutant row
alone, top SIGNOFF FAIL on that antenna net alone; the own strict antenna check fails
at both levels (router 201.8, top 237.6).
[10] Both levels SIGNOFF PASS on router-p12 and top-p14, with ``--record`` (the figures
are the router's; the top's are setup +0.089 ns and hold +0.042 ns), and every own
check passed. The router's stages through the ECO come from a clean checkout of
``e2d0b92``; the rest ran in a copy of that build at ``a8d7f28`` and ``cf7079d``.
[11] ``make signoff`` from a clean checkout of ``6908962`` with ``build/`` empty (198 min,
33 steps passed): router-p12 and top-p14 rebuilt byte for byte in their databases and
netlists. The router is SIGNOFF OPEN on the mutant ``tool:`` row alone (survivor 28
undecided, 25 of 30), and the top SIGNOFF OPEN on its level check alone, which follows the
router's verdict; every own check and bad input passed.
[12] ``make signoff`` from a clean checkout of ``d151d92`` with ``build/`` empty: router-p12
and top-p14 rebuilt byte for byte again. The router is SIGNOFF OPEN on the mutant ``tool:``
row alone (25 of 30) and the top on its level check alone; the top's own mutant check, on
the bench before its latency run, caught 27 of 30.
[13] ``signoff run --release`` at ``d2130d2`` on signoff-p10's layouts: the router FAIL on
the mutant check alone (25 of 30, the ``tool:`` row), the top FAIL on its level check alone
(its own checks all passed, mutants 28 of 30); the top's setup is +0.089 ns and hold
+0.042 ns. The mutant check's survivors and its runs are in :doc:`mutants`.
[14] The counter parity ECO of release 1.2 on top-p14's database; slack and area from its
sign-off run, which failed on min-area patches that the repair stage's extraction had
dropped (routing, DRC), on twelve sinks at two clock leaves (electrical) and on the level
check.
[15] The same ECO with a leaf buffer of its own for each counter's new registers and the
database written before extraction; its sign-off run failed on the level check alone, which
reads the router's release run (FAIL on the mutant ``tool:`` row).
[16] ``signoff run --release`` at ``4321eeb`` on eco-p2: FAIL on the level check alone,
which follows the router's release run (release-1.1); the top's 31 other checks passed,
mutants 29 of 30.
[17] The same ECO with a stage that sizes up gates on the routed patch's extracted wires
(20 cells); its sign-off run (``--record``) ended OPEN on the level check alone, which reads
the router's release run.
[18] ``signoff run --release`` at ``8c5dd42`` on eco-p3: FAIL on the level check alone,
which follows the router's release run (release-1.1); the top's 31 other checks passed,
mutants 29 of 30.
[19] The router bench's ports run on release 1.3's RTL (each part fails) and on the port
patch (passes), with both benches passing on the patched sources.
[20] The port patch's second version; the routed ECO leaves -0.113 ns on a path from the
peer's ready pin to the discard count.
[21] Trial of release 1.1's top with the heartbeat pins at their ports' groups; hold
missed at global routing and the ECO stopped on its clk_cfg guard.
[22] The port patch with the registered tail cut and the ECO's SRAM slew sizing; sign-off
failed on one net that extraction read open, on the die-area goal (the outline followed
the patched cells) and on the record check.
[23] The heartbeat pins at their groups and the gates' clusters held to 60 um, on
router-p14; the ECO crashed in a pin swap. Hold is at global routing.
[24] Router-p14's sources in the outline of RTL freeze, with the open-net stage; a
partial sign-off run passed parasitics, electrical and die area and failed setup by 0.042 ns.
[25] The heartbeat pins at their groups on router-p15; hold met at global routing (hold
column), setup routed and extracted; the ECO crashed in a resize.
[26] Router-p15's routing with a third ECO round on the failing paths (one buffer
removed, one added); sign-off with ``--record`` PASS, after a release run that failed on
the record check alone.
[27] The top on router-p16's views; the repair after the antenna diodes and the
incremental routings took clk_cfg round the die. Stopped in detailed routing.
[28] Metal4 and Metal5 held back by 0.1, the corner runs kept from the last repair,
and an ECO round on the paths that the sizing ECO left; global routing read -0.383 ns
and +0.049 ns, the sizing ECO's routing -0.400 ns.
[29] ``signoff run --release`` on router-p16 (``d10f14c``) and top-p19 (``cd7ceb9``):
SIGNOFF PASS at both levels; the top's setup is +0.150 ns and hold +0.029 ns.
[30] Top-p19's routing with a buffer on the BIST enable vote, whose path into the routers
flat timing read at -0.028 ns; flat setup +0.014 ns, sign-off PASS in a full run.
[31] The landing checks at ``14c7105`` and their rehearsal: the router's mutant check scored
25 of 30, with the proof of a vote-masked survivor stopped by its CPU-time limit. The split
landing checks passed every step at ``643c0ee``, ``3af563c`` and ``1d0b6aa``.
[32] ``signoff run --release`` on top-p20 at ``fcc6028``: SIGNOFF FAIL on the mutant check
alone, 25 of 30 where the full run on the same layout caught 26; every other check passed.
