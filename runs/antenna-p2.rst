antenna-p2: the stricter antenna reading after the fixes of antenna-p1
=====================================================================

What was run
------------

``tests/antenna/strict.py`` (the kit's antenna deck with each diode counted
only from the layer that joins it, limit 200 on the cumulative ratio, as in
antenna-p1), with 4 threads, on:

- the router's final GDS from the fourth trial of router-p9 (the SRAM LEF
  with reduced gate areas, two ECO rounds, 13 diodes beside SRAM inputs):
  10 min;
- the first trial of router-p9 (the reduced gate areas alone): 10 min;
- top-p11's final GDS (with router-p9's inside);
- a trial top (``build/top_try``, 20 min): the top's flow at commit
  ``35a8080`` with router-p8's database, parasitics and GDS, so with the
  router's abstract carrying the antenna gate areas of its inputs
  (``flow/common/abstract_antenna.tcl``) and router-p8's own SRAM gates
  unchanged.

Result
------

==================================== ============================ ============
layout                               gates over 200 (shapes)      worst ratio
==================================== ============================ ============
router-p8 (antenna-p1)               10 (20), inside the SRAMs    275.0
router-p9, reduced gate areas alone  1 (2), meshx's A_ADDR[7]     224.4
router-p9, with the SRAM diodes      none                         (PASS)
top-p10 (antenna-p1)                 router-p8's 10 and 1 more    315.3
trial top on router-p8               router-p8's 10 only          275.0
==================================== ============================ ============

On the trial top the gate that antenna-p1 found at the top (the south-east
router's input buffer on ``bist_b_ren``, 315.3) is gone, and every gate
listed lies inside a router's SRAM at router-p8's places, which router-p9
repairs. The top's global routing found 29 antenna violations where top-p10's
found 21, and inserted 32 diodes; its detailed routing found 4 more and
repaired them.

Why one SRAM gate stayed over the limit with the reduced gate areas alone is
in router-p9: the kit's deck sums a layer's lower metal over the whole part
that the layer joins, where OpenROAD adds each lower layer's partial ratio as
it stood, and the net of meshx's ``A_ADDR[7]`` read 176 in OpenROAD on the
reduced area, under its repair threshold of 180.

top-p11, the top built on router-p9's views with the same abstract values
(4 threads, 24 min beside other runs), passes as well: no gate of either
level is over the limit.
