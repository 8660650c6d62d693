router-p8: the router's repair at its causes
============================================

router-p7 ended at -0.460 ns of setup at the slow corner, with 17 SRAM BIST
inputs over their 0.595 ns slew limit and seven SRAM outputs over the 64 fF end
of their tables. Its worst path, from port 3's read slot to an output register,
lost most of its time on two single weak gates that drove long wires::

     3    0.099    1.349    1.133    4.485 v _35386_/Y (sg13g2_nand3_1)
     1    0.063    0.875    0.810    8.122 ^ _23817_/Y (sg13g2_nor4_2)

Before changing the flow we measured the gap between the global-route
estimate and the routed extraction on router-p7's 100 worst endpoints. The
estimate was 0.03 ns more optimistic on average (median 0.04 ns), and the
estimated wire capacitance of those paths' nets was 1.11 times the extracted
one, so the layer resistance and capacitance of the flow are right on
average. The spread was up to 0.4 ns on a single net that routing took round a
detour (-0.46 ns extracted against -0.05 ns estimated on the worst endpoint).
So the fix is in the repair, not in the layer RC:

* each SRAM output gets a buffer at its pin, since the SRAM view sets no load
  limit that the resizer would see;
* repair aims 20% inside every slew and load limit, and a flow-only slew
  target of 1.0 ns makes it buffer long data wires instead of leaving them on
  one weak gate;
* the repair buffers are placed by an incremental global placement rather
  than pushed by the legalizer;
* setup repair covers every endpoint with a margin (0.4 ns at placement,
  0.3 ns after the tree, 0.2 ns at global routing), and the chains of
  single-fanout rebuffer cells that it leaves (40 in a row on one fault-mask
  path in the first trial) are taken out before a second pass that only
  resizes;
* tie cells are merged up to eight pins in a 20 um square (2,796 to 1,115).

The first run of the global-routing stage crashed when it removed buffer
chains on the routed database, the crash that router-p7 saw in its ECO
(OpenROAD 26Q2)::

   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*)
    3# odb::dbNet::destroy(odb::dbNet*)
    4# odb::dbNet::mergeNet(odb::dbNet*)
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*)
    6# rsz::Resizer::removeBuffers(...)

Buffer chains are therefore removed only before global routing, and the ECO
keeps its resize-only repair.

=============================== ============== ============== ===============
stage (slow corner)             router-p7      router-p8      note
=============================== ============== ============== ===============
placed WNS / TNS                -0.187 / -2.0  0.000 / 0.000  ideal clocks
after the tree WNS / TNS        -0.124 / -4.1  0.000 / 0.000  hold met
global routing WNS / TNS        -0.354 / -97.7 -0.219 / -37.1 overflow 0
routed, ECO, extracted WNS      -0.460         0.000          hold met
worst SRAM output load          91.9 fF        18.4 fF        limit 64 fF
worst SRAM input slew           0.650 ns       0.583 ns       limit 0.595 ns
tie cells                       2,896          1,207
utilization placed / routed     55.7 / 59.6%   55.8 / 60.1%
=============================== ============== ============== ===============

The extraction read better than the global-route estimate this time: the ECO
found 11 endpoints short by a few picoseconds, met them by resizing one cell,
and added 27 hold buffers at the SRAM address pins. Detailed routing left no
violation and no antenna. The clock tree's insertion is 1.94 ns at the slow
corner. The figures in this table are the flow's own extraction; the sign-off
run of this database is recorded in signoff-p2.

Not done here: the utilization rose by 0.5 points over router-p7, mostly in
repair buffers from the slew target.

.. image:: pictures/noc_router_final.png
