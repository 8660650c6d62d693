top-p15: trial of the heartbeat pins at their ports' groups
===========================================================

The requirements put core ports on the north and south edges and link ports
on the east and west edges, with their input delays, and only configuration
and test pins at the south-west corner. The flow placed all twelve heartbeat
pins at the corner while the constraints gave them their ports' budgets. This
trial moved each heartbeat pin just past the end of its port's group and
changed nothing else: release 1.1's RTL and router-p12, rebuilt in a clone of
``6ea3dcb`` on this machine (its ``final.odb`` equals router-p12's byte for
byte, MD5 ``b764788a``), with the pin stage and floorplan check of the trial.

The pins landed as intended (``4_pins.log``):

.. code-block:: text

   core4_heartbeat on the north edge from 697.92 to 707.92 um
   core5_heartbeat on the north edge from 891.44 to 901.44 um
   link0_heartbeat on the west edge from 781.10 to 791.10 um
   link1_heartbeat on the west edge from 2312.28 to 2322.28 um

============================ =================== ======================
stage                        top-p14             this trial
============================ =================== ======================
placed, last repair WNS                          +0.169 ns
tree, setup / hold                               +0.010 / +0.031 ns
global routing, setup / hold +0.167 / +0.051 ns  0.000 / -1.003 ns
after global routing         routed and ECO      ECO stopped
============================ =================== ======================

At global routing, hold repair started from -2.551 ns on the scan inputs of
``u_events.g_port[5]`` and stopped at -1.012 ns (RSZ-0064). The event counters
of that port are clocked 2.2 ns late at the fast corner: the leaf net
``clknet_leaf_6_clk_noc`` joins the clock-gate delay cells ``clk_gate_delay_14``
at x = 142 um and ``clk_gate_delay_11`` at x = 2719 um from one buffer at
x = 1490 um (1.386 pF), so the tree builder clustered clock-gate inputs across
the band. The ECO then stopped on the flow's own guard:

.. code-block:: text

   clk_cfg port net after global routing: 1328 fF of wire at the slow corner
   Error: eco.tcl, 80 eco: global routing took clk_cfg round the die (1328.2011124618464 fF)

Not yet known: why the new pin places change the tree builder's clustering of
the clock gates, and whether the hold buffers of that repair are what pushed
``clk_cfg`` off its path. The heartbeat pins therefore stay at the corner at
this commit, and design review R6-5 stays open. The trial's pin stage, which
constrains each ``*_heartbeat`` pin to a 10 um region past the end of its
port's group, and its floorplan check, which holds each within 12 um of its
group, were committed at ``0bfedb0`` and taken out again.
