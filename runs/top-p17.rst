top-p17: the top on router-p15, with the heartbeat pins at their groups
=======================================================================

``make top-backend`` at ``2bad742`` on router-p15 (which misses setup by
0.042 ns), with each heartbeat pin within 12 um past one end of its port's
group, the tree builder's gate clusters held to 60 um and the ECO's setup
repair without pin swaps. The pins landed as the pin stage intends
(``4_pins.log``):

.. code-block:: text

   core4_heartbeat on the north edge from 697.92 to 707.92 um
   core6_heartbeat on the north edge from 2412.56 to 2422.56 um
   link1_heartbeat on the west edge from 2312.28 to 2322.28 um
   link2_heartbeat on the east edge from 781.10 to 791.10 um

Stages
------

================================ ===================== ======================
stage                            top-p15 (trial)       top-p17
================================ ===================== ======================
placed, last repair WNS          +0.169 ns             +0.158 ns
tree, setup / hold               +0.010 / +0.031 ns    0.000 / +0.030 ns
global routing, setup / hold     0.000 / -1.003 ns     +0.265 / +0.046 ns
clk_cfg wire after global route                        184 fF
routed and extracted, setup                            -0.154 ns, one endpoint
ECO                              stopped (clk_cfg)     crashed
================================ ===================== ======================

The tree put 35 delay cells ahead of clock gates, and reached 3.996 ns
insertion and 0.574 ns skew over both levels at the slow corner (limits 5.1
and 0.8), 1.987 ns and 0.462 ns at the fast corner. With the gates' clusters
held to 60 um, hold at global routing is met, where top-p15 missed it by
1.0 ns with the same pins. The global-route picture is
``runs/pictures/top-p17_grt.png``.

ECO crash
---------

Detailed routing ended with no violation. The routed and extracted setup was
-0.154 ns on one endpoint, ``u_registers.access_rdata[11]``, the register
read multiplexer (top-p16 read -0.219 ns on bit 3 of the same register). The
ECO's setup repair then crashed again, this time in a resize:

.. code-block:: text

   Segmentation fault ... flow/noc_top/eco.tcl
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(...)
    6# rsz::SizeUpMove::doMove(...)

So the crash of top-p16 was not the pin swap alone. The top's ECO extracts
in the session that then repairs and routes, and router-p15's open-net stage
showed that the detailed router loses net connectivity after OpenRCX has run
in its session (DRT-0206). The likely fix, not tried here, is to extract in a
session of its own as the router's ECO does. No top layout was finished on
the patched sources, and the top has no sign-off run.
