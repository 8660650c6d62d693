top-p16: the top on router-p14, with the heartbeat pins at their groups
=======================================================================

``make top-backend`` on router-p14 (the port patch, before the outline fix),
with each heartbeat pin within 12 um past one end of its port's group, and
one change to the top's tree. The run stopped in its ECO.

Clock gates on one leaf
-----------------------

The trial with the pins at their groups (top-p15) missed hold by 1.0 ns at
global routing. The tree builder takes the clock gates' pins as macro sinks
and sizes their clusters from the whole sink region:

.. code-block:: text

   Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 2960.6 um

so one leaf (``clknet_leaf_6_clk_noc``) drove the gate of the configuration
port's capture registers at x = 90 um and the gate of port 5's event counters
at x = 2727 um, over 1.386 pF. The tree step now passes
``-macro_clustering_max_diameter`` with the registers' 60 um. In a repeat of
top-p15's tree step no gate leaf spanned more than 549 um (2,622 um before),
with skew 0.453 ns against 0.390 ns at the slow corner.

Stages
------

================================ =====================
stage                            top-p16
================================ =====================
placed, setup WNS                -0.192 ns (before repair at the tree)
tree, setup / hold               +0.007 / +0.029 ns
global routing, setup / hold     -0.015 / -0.119 ns
routed and extracted, setup      -0.219 ns, u_registers.access_rdata[3]
ECO                              crashed
================================ =====================

The tree put 31 delay cells ahead of clock gates (7 in top-p15) and reached
4.183 ns insertion and 0.532 ns skew at the slow corner (limits 5.1 and 0.8).
``clk_cfg`` took 191 fF of wire after global routing. The hold miss at global
routing was on scan inputs of ``u_mesh_v0`` (RSZ-0064, -0.128 ns at the last
repair), which the ECO's hold repair would meet again.

The ECO's setup repair crashed in a pin swap:

.. code-block:: text

   Segmentation fault ... flow/noc_top/eco.tcl
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# odb::dbITerm::disconnect()
    4# rsz::SwapPinsMove::swapPins(...)

The ECO's setup repair now skips pin swaps, as the router's does. The run was
not continued, because router-p14's outline was wrong and the top is built
again on router-p15.
