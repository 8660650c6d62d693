router-p13: the router on the port patch
========================================

``make router-final`` on the patched sources (``eco/port_rules.patch``, its
second version, at ``4c8a612``), with release 1.1's flow and settings. The run
that went before it on the first version of the patch is in
:doc:`ports-p1`.

Stages
------

================================ ===================== ======================
stage                            release 1.1 rebuilt   router-p13
================================ ===================== ======================
synthesized cells                43,947                44,158 [1]
placed, setup WNS                +0.230 ns (repair)    0.000 ns (+0.141 at
                                                       the last repair)
after the tree, setup WNS        0.000 ns              -0.030 ns
global routing, setup WNS / TNS  -0.126 / -1.08 ns     -0.157 / -5.15 ns
routed and extracted             +0.057 ns             -0.117 ns
after the two ECO rounds         +0.053 ns             -0.113 ns, hold +0.027
final database, flow's timing    +0.045 ns (sign-off)  -0.108 ns, one endpoint
================================ ===================== ======================

[1] The frozen RTL gives 43,947 cells in the same synthesis today; the 41,418
of RTL freeze are router-p3's.

The release 1.1 column is this machine's rebuild of router-p12 in a clone of
``6ea3dcb`` (``final.odb`` equal to router-p12's byte for byte).

Cause of the miss
-----------------

Every one of the ECO's last rounds names the same endpoint:

.. code-block:: text

       final |   0 |   9 |   0 |   0 |   0 |  +0.0% |  -0.113 |  -5.6 |  -0.1 |  76 | g_port\[1\].u_input.tail_cut_seen$_DFF_PN0_/D

In the final database only that endpoint misses; the next ones, the same
register at two other inputs, have +0.001 ns:

.. code-block:: text

   Startpoint: link_peer_ready   Endpoint: g_port[1].u_input.tail_cut_seen   -0.108 slack (VIOLATED)
   Startpoint: link_peer_ready   Endpoint: g_port[0].u_input.tail_cut_seen    0.001 slack (MET)
   Startpoint: link_peer_ready   Endpoint: g_port[3].u_input.tail_cut_seen    0.001 slack (MET)

The routed ECO's DRC and antenna reports are empty. The layout is
``runs/pictures/router-p13_final.png``. The router's sign-off command was not
run on it.

The patch reports a cancelled tail to its input from the output unit's
``send``, which is ``up_next`` of the output's port, and ``up_next`` comes from
the peer's ready pin (core and mesh inputs 3.7 ns, link 4.44 ns after the
clock). The path runs from that pin through ``send`` and the OR of all five
outputs' reports to the register in front of the discard count, and the
sizing-only ECO cannot recover it.

Next fix, not made here: the output unit registers the granted tail and its
source without the pin and compares it one edge later with what E6 took
(``tx_valid``), so the report comes from flops. The discard is then counted
one cycle later, as the interface allows. The change needs a new mutant draw,
survivor table and layout, which did not fit in this session.

Two makes in one build folder
-----------------------------

The run on the first version was not stopped: only its global routing step
was killed, after that step had written its database, and the make went on to
route it while the run on the second version rebuilt the earlier stages in
the same folder. Both makes were killed at 07:35, the routed files of the
first were deleted, and ``make router-final`` was started again. Its global
routing database holds the second version's new registers
(``u_ready_pin``), so the stages from synthesis to global routing are the
second version's, and routing and the ECO ran once on them.

Sign-off run
------------

``signoff run signoff/noc_router.toml -j 6`` on this layout, beside a CI
rehearsal. Five checks ended ERROR because the patched sources were rebuilt in
``build/src`` while they read them (a content-stamp test of ``make src``, run
by hand in the middle of the run): power, ir, rtl, gatesim, macros (one item),
coverage (one item) and the mutant draw saw no ``noc_allocator.v``. Their
verdicts stand as they ended, and these checks have not run on this layout.
The rest:

.. code-block:: text

   PASS  lock, design, size, structure, placement, equiv, antenna, crossings,
         parasitics, corners, lvs, grid, bench (15 of 15), exceptions,
         constrained, clocks, sdc, routing
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 4 pins over; worst u_table_core1.u_sram/B_WEN
              0.6802 ns (at most 0.5952), u_table_meshx.u_sram/B_WEN 0.6695 ns (at most 0.5952)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.11377 ns (at least 0), link_peer_ready to
              g_port[1].u_input.tail_cut_seen$_DFF_PN0_/D; 3 of 13785 endpoints miss, by 0.1243 ns in all

The slew miss on the SRAMs' port-B write enable is new against router-p12,
whose sign-off passed this check; its cause was not looked at in this
session.

The DRC check had not ended 45 minutes into the run, when this record was
written at the end of the session, so the run has no verdict line here and its
DRC result is unknown.
