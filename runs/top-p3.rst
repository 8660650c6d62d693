top-p3: top placed on the router-p3 views
=========================================

The router grew with its retimed allocator to 1480.32 x 1391.04 um, and the top
followed it from the router's abstract with no change to its scripts: the die
is now 3080.64 x 3080.70 um, the band 260.82 um, the channels 39.84 um. Router
views were written from router-p3's placed database, one corner per session,
with ideal clocks.

::

   own cells: 18487, 330751 um2
   band: 1409.94 to 1670.76 um, utilization 38.8%
   worst slack max -0.019
   tns max -0.127
   TopMetal2 shapes: 103, TM2.bR violations: 0

The mesh stages sit 17 to 80 um from their routers' pins, as in top-p2, and the
floorplan check passes all nine checks. The band is only 38.8% full, below the
plan's 50%, because a square die leaves it taller than the top's logic needs.

============================== ======== ========
figure                         top-p2   top-p3
============================== ======== ========
die (um)                       2945     3081
WNS, slow corner (ns)          -0.008   -0.019
TNS (ns)                       -0.008   -0.127
own placed instances           18,449   18,487
============================== ======== ========

Not checked: the clock tree, hold after the tree, shift mode, routing, IR drop
and current density; the router views are of an unrouted router with ideal
clocks, so the figures at the router pins are estimates.
