router-p5: router clock tree and the partition's strap pitch
============================================================

The first clock tree on router-p4's placement came out at 2.70 ns of insertion
at the slow corner, against the partition's 2.0 ns, with the SRAMs' B_CLK pins
last::

   network latency g_port[2].u_input.g_vc[1].u_buffer.g_entry[0].flit[16]$_DFF_PN0_/CLK   (min)
   2.70 network latency u_table_meshy.u_sram/B_CLK                                         (max)

Every clock sink (6,550 of them) arrived between 2.2 and 2.7 ns, so the delay was
in the tree's depth and wire, not in one late branch. Three trees were built on
the same placement and read at the slow corner with placement parasitics:

============================================= ======== ======== ======
tree                                          min (ns) max (ns) median
============================================= ======== ======== ======
Metal2 to Metal5, buffers every 100 um        2.218    2.696    2.466
Metal4 and Metal5, buffers every 100 um       2.150    2.408    2.299
Metal4 and Metal5, buf_8 and buf_16 at 200 um 1.716    1.944    1.851
============================================= ======== ======== ======

Metal4 and Metal5 have a quarter of the lower layers' resistance, and fewer,
stronger buffers cut the depth. The last setting went into ``cts.tcl``, with the
clock nets held to Metal4 and Metal5 in global routing.

The same run took a stand-in drop analysis of the placed router, which read
1.4% on VDD and 1.8% on VSS at the workload's power against the partition's
0.7%. Most of it was along the Metal1 rails, which ran up to 75 um to the
nearest TopMetal1 strap of their net. The strap pitch was halved to 75 um, which
cuts the rails' share to a quarter.

router-p5 was placed again on the new grid and reached global routing:

=============================== ========== ==========
figure                          router-p4  router-p5
=============================== ========== ==========
placed WNS, ideal clocks (ns)   -0.173     -0.201
WNS after the tree (ns)         -0.229 [1] -0.181
TNS after the tree (ns)         -23.9 [1]  -12.9
insertion, slow corner (ns)     2.70 [1]   1.95
global route overflow           0 [1]      0
WNS at global route (ns)        -0.32 [1]  -0.384
=============================== ========== ==========

[1] router-p4's placement with the first tree, stopped at global routing.

The worst endpoints after the tree were ``bist_en`` into the VC front registers
(-0.180 ns) and the voted fault mask into the route evaluation (-0.181 ns). The
run was stopped at global routing for router-p6, which changes the ``bist_en``
budget. Not checked: detailed routing and every layout check.
