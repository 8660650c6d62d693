top-p19: the top on router-p16, routing held back less above Metal3
===================================================================

``make top-backend`` on router-p16's views, in a copy of top-p18's build
from its tree stage on: global routing at ``0d9585c`` and the ECO's path
round at ``49a7613`` (``fbf6c93`` and ``2dd489a`` on the main line). The
floorplan, placement and tree are top-p18's, which did not run again.

Three trials at global routing came first, each stopped there:

- the corner runs kept from the repair after the diodes: -2.341 ns, since a
  run of ``scan_in[2]`` with diodes then took a detour and slewed at 4.55 ns,
  and ``clk_cfg`` still read 1.21 pF;
- the same with every net routed again afresh after the last repair: 72
  extra iterations, ten nets with detours over 300 um, ``clk_cfg`` at
  1,188 fF;
- the same with Metal2 held back less in the west margin
  (``set_global_routing_region_adjustment``): the command takes the region's
  figure off the layer's own, so Metal2 lost 5,855 tracks, and routing stopped
  on 52 overflows, all where the west margin's runs enter the band (x 0 to
  150 um, y 1300 to 1450 um).

Metal4 and Metal5, which carry no pin access, were then held back by 0.1
instead of 0.15, at global routing and in the ECO, with the corner runs kept
from the repair after the diodes.

Stages
------

================================= ===================== ======================
stage                             top-p18               top-p19
================================= ===================== ======================
global routing, setup / hold      -0.952 / -1.755 ns    -0.383 / +0.049 ns
``clk_cfg`` port net, last route  1.21 pF               189 fF
routed, extracted (ECO's reading) (stopped)             -0.196 ns, 17 endpoints
                                                        within 0.1 ns
sizing ECO                                              2 gates, +0.130 ns
                                                        estimated; every net
                                                        routed again (174 fF
                                                        on ``clk_cfg``)
its routing, extracted                                  -0.400 ns
path round                                              6 buf_4, 24 nets
                                                        routed again
final database, flow's timing                           +0.150 / +0.035 ns
detailed-route violations                               0, antennas 0
================================= ===================== ======================

Global routing's worst path ran through ``fanout6120``, a buf_1 that the
repair after the diodes had added with a fanout of 8 and 0.157 pF; the
routing and the sizing ECO left it behind. After the sizing ECO's routing the
register read mux missed: ``_21718_``, a nand3_1, drove 0.178 pF at a 2.4 ns
slew, and two a21oi_2 after it slewed at 0.78 and 1.5 ns. The path round
(``flow/noc_top/eco_paths.tcl``) gave each of these and three gates of a
second read path a buf_4 and routed only their nets again.

The flow's report gives ``fanout4043`` a fanout of 10: eight gates and two
antenna diodes, which sign-off counts as load and not as fanout.

The layout is ``runs/pictures/top-p19_final.png``, its band
``runs/pictures/top-p19_band.png``.

Own checks
----------

``make top-floorplan-final`` fails on the band: 58.5% of it in cells against
the routed window of 56% (238.14 um high, sized for 45%), and passes its
other nine items. The window was set before the counter parity change of
release 1.2, whose ECO layout read 57.5%; it is listed as pending.
``scan-top`` and ``gatesim-bist-top`` passed, and every bad input of the
top's checks that reads no sign-off output failed as it should
(``top-tm2-check-bad``, ``top-floorplan-bad``, ``top-floorplan-final-bad``,
``scan-bad``, ``gatesim-bad``, ``antenna-strict-bad``), with
``counter-upsets`` and its bad input.
