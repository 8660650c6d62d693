top-p7: the top on the configuration change and router-p8's views
=================================================================

The first full run of the top on the RTL with triplicated settings and one
maintenance request group for each router, on the views written from
router-p8's final database (``make top-backend``, 4 threads, detailed routing
at 8). The top's own cells grew by 15.6% with the change, and the frozen band
now holds them at 50.0% after placement against 43.8% before. Global placement
at the old target density of 0.55 diverged (GPL-0305) once routability
inflation began, and converged at 0.65 with 19% overflow left to the
legalizer. Each request group is packed in front of its router's maintenance
pins.

============================== =============================================
stage (slow corner)            top-p7
============================== =============================================
placed                         WNS +0.208 ns, no electrical miss, largest
                               legalization move 47.0 um
clock tree                     WNS +0.002 ns; flat insertion 3.682 ns, skew
                               0.356 ns (limits 5.1 and 0.8)
global routing                 WNS +0.175 ns, hold +0.032 ns, overflow 0, no
                               electrical miss, 0 antennas after 28 diodes
routed, extracted              WNS -1.436 ns, TNS -233.5 ns, 16 pins over the
                               load limit
============================== =============================================

Extraction read far worse than global routing. The worst path runs from the
configuration registers at the band's west end to the event counters' new
register stage beside router (1,0), and every gate on it drives a long wire::

     3    0.351    2.210    1.747    5.469 ^ u_registers.link_index[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     8    0.272    0.867    1.149    6.617 ^ fanout4121/X (sg13g2_buf_2)
     4    0.217    1.059    0.902    9.295 v _11620_/Y (sg13g2_nand2_2)

On the 100 worst endpoints the global-route estimate was more optimistic
than the extraction by 0.87 ns (median), 0.50 to 1.51 ns, unlike the router,
where the two agreed to 0.03 ns on average (router-p8). The 16 load misses are
all on the configuration registers and the gates next to them (0.31 to
0.37 pF against 0.30 pF), nets that repair had left within 80% of the limit.
Repair at global routing now aims 40% inside the slew and load limits and
0.9 ns beyond zero setup slack, the measured median gap (top-p8).

The legalizer's largest moves at this run were clock-tree buffers (68.9 um,
31 cells over 50 um, at the tree) and the diodes beside the router pins
(80.3 um, 60 cells over 50 um, at global routing); no repair buffer moved
more than 47 um.
