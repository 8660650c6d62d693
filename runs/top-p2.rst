top-p2: top placed on the router-p2 views
=========================================

The top was placed again on views written from router-p2's placed database
(1412.16 x 1323.00 um), so the die follows the router's abstract: 2944.80 x
2944.62 um with a channel of 39.84 um, a 60 um west margin, about 20 um on the
other edges and a band of 260.82 um. The top's own logic has 14,144 cells after
synthesis and 18,449 instances placed (329,907 um2, 40.1% of the band).

Three causes from top-p1 were fixed. Metal5 runs east to west like the Metal1
rails, so the band's Metal5 straps could join no rail and pdngen stopped::

   [WARNING PDN-0178] ... (274 of them, in the margins and the channel)
   [ERROR PDN-0179] ...

The top's rows now reach the TopMetal1 trunks by via stacks wherever the two
cross (3,668 stacks, at least one on each of the 2,192 rail segments). The mesh
stages are packed in front of their routers' pins and locked during global
placement (H0 and H1 about 80 um from their pins, V0 and V1 17 um). The worst
path before that fix was a scan join between two routers whose lockup latch
drove 0.25 pF from the far end (-0.474 ns); with the latches placed at the
router's scan input it has +0.873 ns.

============================== ======== ========
figure                         top-p1   top-p2
============================== ======== ========
die (um)                       2873     2945
band (um)                      249.5    260.8
WNS, slow corner (ns)          -0.029   -0.008
TNS (ns)                       -0.192   -0.008
worst path into a router pin   not read +0.185
fast-corner hold (ns)          not read +0.170
============================== ======== ========

The floorplan check passes all nine of its checks, and fails on both of its bad
inputs. Not checked: the clock tree (clocks are ideal), shift mode, IR drop and
current density of this grid, and the router views are of an unrouted router.
