top-p13: a repeater at the pin's end of each long margin hop
============================================================

top-p12 failed the sign-off command's antenna check on one net: ``net11``,
from the pin buffer of ``cfg_addr[4]`` at the west edge (y = 631 um) up the
margin to its first repeater (y = 994 um), 363 um of Metal2 into a buf_4
input, which read 236.99 against 200. This run removes the cause.

Diagnosis
---------

The margin repeaters stand at the band's edge and every 450 um below it
(``repeater_pitch``, set by wire delay), so the hop between a pin buffer and
the lowest repeater can be 0.5 to 1.5 pitches long. A buf_4 input has 0.3146
um² of gate and reaches the kit's ratio of 200 with about 315 um of 0.2 um
wire on one layer. Antenna repair after detailed routing put four diodes on
``net11``, 11 to 22 um from the gate: the lowest repeaters of all 101 runs
stand in one block at that station (83 of them between y = 975 and 1000 um
in the trial below), and the detailed router joined the diodes to the net
through a higher layer, so none protected the Metal2 piece at the gate.

Trials
------

Each trial ran the flow's stages on top-p11's databases (router-p9's views)
with 4 threads, in a scratch build. Figures are the flow's own at the slow
corner.

====================================================== ========================= ==============================
trial                                                  result                    what it showed
====================================================== ========================= ==============================
spread: repeaters evenly from pin to band, no segment  404 repeaters; global     rows of repeaters of nets with
over 250 um (commit ``c32e3aa``, top-p12's record)     routing stopped,          pins at similar heights lined
                                                       GRT-0232                  up across the lane at y = 734
                                                                                 to 742 um
D: a diode beside each gate on a margin run (241:      global routing stopped,   the diodes add pins to the
each repeater's input and each output pin buffer's     GRT-0116, overflow 72     crowded margin: Metal4 and
input) before global routing, from top-p11's                                     Metal2 overflow at the west
``9_cts.odb``                                                                    edge (x 0 to 7 um) and at the
                                                                                 band-edge block (y 1390 to
                                                                                 1432 um)
H: one more repeater 250 um from the pin buffer where  303 repeaters (101 more); no overflow after 13 extra
the hop would be over 300 um (this flow), from         global routing WNS        iterations (12 before);
top-p11's ``7_gpl.odb``                                +0.121 ns, no overflow;   detailed routing left 10
                                                       routed clean              antenna nets, one repair round
                                                                                 mended all; paths through the
                                                                                 margin repeaters keep 0.5 ns
                                                                                 or more at placement
====================================================== ========================= ==============================

All 101 runs had a hop over 300 um, and their new repeaters follow the pins
up the margin between y = 750 and 900 um (about 20 per 25 um of height)
instead of forming one more block.

Change
------

- ``flow/noc_top/repair.tcl`` and ``flow/noc_top/settings.tcl``: a run whose
  hop from its pin buffer to the lowest repeater would be over
  ``antenna_hop`` (300 um, a ratio of 190 on one layer) gets one more
  repeater ``antenna_station`` (250 um, 159) from its pin buffer. The hop
  above it is 50 to 425 um. The plan's floorplan section says so.

Result
------

``make signoff`` from a clean checkout built the router at ``e2d0b92``
(router-p11) and this top at ``0f395cb`` on its views, in 48 min (4
threads, detailed routing at 8). Flow figures, the slow corner for setup
and the fast one for hold:

=============================== ==================== ====================
figure                          top-p12              top-p13
=============================== ==================== ====================
router views                    router-p10           router-p11
margin repeaters                202                  303 (101 for the
                                                     antenna hop)
global routing WNS / hold       +0.185 / +0.053 ns   +0.195 / +0.051 ns
routed, extracted WNS / hold    +0.094 / +0.040 ns   +0.100 / +0.032 ns
antenna violations after        8, then 1, 1 and 1   7, then 3, 2 and 2
detailed routing, by round
=============================== ==================== ====================

No margin net is left with an antenna violation. Two other nets were:
``meshy_rx_flit[34]`` into router (0,0) and ``net5224`` into router (1,1),
both on the routers' ``meshy_rx_flit[34]`` input, reading 303.17 and 255.39
against 200 on a Metal2 stub at the pin, with five and nine repair diodes
within 15 um, none joined to the Metal2 stub at the pin. The nine on
``net5224`` also took its driver, ``fanout5229``, to a fanout of 10 against
8. The router's abstract gives that input a gate area of 0.007032 um²,
which leaves the top a ratio of 12.9: inside the router the pin runs 105 um
on Metal3 and Metal4 to its hold buffer (187.12 at Metal4), and OpenROAD
adds the top's wire on any layer to that one figure. The cause is inside the
router, and router-p12 removes it. The ECO changed no cell, so the routed
database stands as the final one.

``make signoff`` was stopped before the top's sign-off run, so this layout
has no sign-off figures; it was not signed off.

.. image:: pictures/top-p13_final.png

The band, and the top's worst paths drawn over it:

.. image:: pictures/top-p13_band.png

.. image:: pictures/top-p13_paths.png
