top-p18: the top on router-p16, and the ECO's crash mended
=========================================================

Trial of the ECO on top-p17's routing
-------------------------------------

The resizer in the top's ECO had crashed in top-p16 (a pin swap) and top-p17
(a resize), in ``grt::GlobalRouter::addDirtyNet`` called from
``odb::dbInst::swapMaster``. A resize on the router's routed database crashed
the same way in a trial session that had not opened global routing, while
the router's ECO, which opens it with ``global_route -start_incremental``
before its repair, never had. At ``ebf3c5c`` the top's ECO extracts in a
session of its own and opens global routing before the repair.

Run on a copy of top-p17's routed database and router views: the repair
resized one gate (``u_registers.access_rdata[11]`` at -0.154 ns, +0.001 ns
estimated after), found no hold miss, legalized (largest move 1.9 um), routed
every net again globally and in detail, and ended its detailed routing. The
session then stopped on a line of ``eco.tcl`` that was being edited while it
ran, after the routing; no database was written. The crash did not recur.

top-p18
-------

``make top-backend`` at ``ebf3c5c`` on router-p16's views. Placement (+0.158
ns) and the tree (setup 0.000 ns, hold +0.030 ns) read as top-p17's. Global
routing read setup -0.952 ns and hold -1.755 ns, where top-p17 had read
+0.265 ns and +0.046 ns:

- The repair after the antenna diodes put two buf_8 (``wire5881``,
  ``wire5882``) on a corner run of ``scan_in[2]`` in the west margin, whose
  net had been released for the diodes; the legalizer carried ``wire5881``
  679 um, and the input path to ``u_router_00/scan_in[2]`` fell from
  -0.081 ns after the setup repair to -0.952 ns.
- The incremental routings after the diodes routed the changed nets around
  the others: ``clk_cfg``'s port net read 1.21 pF (206 fF after the first
  global routing, 184 fF in top-p17) and the root buffer's input slewed at
  3.67 ns.

The run was stopped in detailed routing. Its GRT report has no picture here,
since no stage after global routing ended.
