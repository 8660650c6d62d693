router-p15: the router on the port patch in the outline of RTL freeze
=====================================================================

``make router-final`` at ``b52247c``: router-p14's sources and ECO, with the
outline fixed at 1480.32 x 1391.04 um (the patched cells and SRAMs fill
46.1% of the core) and the stage that routes again any net that extraction
reads open.

Stages
------

================================ ===================== ======================
stage                            router-p14            router-p15
================================ ===================== ======================
outline                          1482.24 x 1391.04 um  1480.32 x 1391.04 um
placed, setup WNS                0.000 ns              0.000 ns
after the tree, setup / hold     0.000 / 0.000 ns      0.000 / 0.000 ns
global routing, setup WNS / TNS  -0.051 / -0.30 ns     -0.261 / -74.0 ns
first ECO round, extracted       +0.034 ns             -0.100 ns, repair to
                                                       -0.040 (estimate)
second ECO round, extracted      +0.050 ns             -0.044 ns, no gain
nets read open after the ECO     1                     0
final database, flow's timing    0.000 / 0.000 ns      -0.042 / 0.000 ns
================================ ===================== ======================

The ECO sized four SRAM drivers in its first round (0.853 ns at
``u_table_core1.u_sram/B_BIST_ADDR[7]`` before) and two in its second. The
layout is ``runs/pictures/router-p15_final.png``.

Cause of the miss
-----------------

Thirteen endpoints miss, all ``front_word`` bits of core0 VC0, worst
-0.042 ns. The path runs from a fault-map copy through the dead-mask vote,
the allocator's arbiter copy 1 and the pop vote into the front word's reload:

.. code-block:: text

   1.890  g_fault[0].u_copy/q[0]  (clock 1.505 ns)
   2.294  u_fault_vote
   5.339  u_allocator.g_copy[1].u_arbiter/_446_
   7.442  u_allocator.g_copy[1].u_arbiter/_849_
   8.014  g_port[0].u_input.g_vc[0].u_pop_vote
   8.558  g_port[0].u_input.g_vc[0].front_word[7]/D   required 8.516, slack -0.042

It is the allocation path that release 1.1 met by +0.045 ns. The outline is
1.92 um narrower than router-p14's, so placement differed, and global routing
read -0.261 ns where router-p14 read -0.051 ns. The ECO only resizes, and its
second round gained nothing. Not done here: an ECO round that buffers or
restructures, or a placement that keeps the dead-mask vote next to the
arbiters.

Sign-off checks run
-------------------

``signoff run signoff/noc_router.toml --only
lock,design,size,placement,parasitics,electrical,slack,corners,goals`` (its
own output folder), to see the layout's checks before the full run:

.. code-block:: text

   PASS  lock, design, size, placement, parasitics (3 of 3), electrical (19 of 19), corners
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.041872 ns (at least 0), g_fault[0].u_copy/q[0]$_DFF_PN0_/Q
              to g_port[0].u_input.g_vc[0].front_word[7]$_DFF_PN0_/D; 13 of 13835 endpoints miss
   ERROR goals        1 of 3 items passed
         (die_area_um2 2.0592e+06 passes; the two bench figures were not measured in this
         partial run)
   SIGNOFF FAIL noc_router (not signed off): 7 passed; failed: slack, goals

The outline fix and the open-net stage did what they were for: the die area
meets its goal, every net has whole parasitics, and the SRAM pins meet their
slew limit. The full sign-off run was not made on this layout, since its slack
misses.
