top-p8: margins at global routing, then an ECO on the extraction
================================================================

top-p7's routed extraction read 0.87 ns worse than global routing on its 100
worst endpoints (median). This run repeated global routing and everything
after it with repair aiming 40% inside the slew and load limits and 0.9 ns
beyond zero setup slack.

=========================== ==================== ====================
stage (slow corner)         top-p7               top-p8
=========================== ==================== ====================
global routing WNS          +0.175 ns            +0.610 ns
global routing hold         +0.032 ns            +0.032 ns
routed, extracted WNS / TNS -1.436 / -233.5 ns   -1.614 / -152.4 ns
pins over a load limit      16                   20
detailed routing markers    0                    2 (Metal2 spacing at
                                                 two north core pins)
=========================== ==================== ====================

The margin cut the total but not the worst path, which kept every cell it
had in top-p7: repair never saw it as short. Its first net, from a
configuration register at the band's west end across the band to the event
counters' register stage at router (1,0), was estimated at under 0.18 pF and
extracted at 0.36 pF::

     3    0.363    2.285    1.812    5.541 ^ u_registers.link_index[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)

We did not find in this run why the estimate of these band-crossing nets is
half their extraction (the router's agree, router-p8); the likely cause, long
wires that global routing puts on Metal5 and detailed routing moves to the
lower layers under the band's Metal5 straps, is not shown.

The fix that could be made in the time was an ECO on the routed database, as
the router's: ``eco.tcl`` extracts, repairs by resizing only, adds hold
buffers, routes every signal net again and repairs antennas. On top-p8's
database it found 353 endpoints short and met them, before rerouting, with 23
upsized cells (+0.003 ns), and 5 hold buffers. The figures after its routing
are in signoff-p2.
