top-p1: first top placement
===========================

The top was synthesized with the router as a black box and placed on views of
an early router database (global placement only, no repair), so every figure
here is an estimate. The die came to 2873.28 x 2872.80 um with a band of
249.48 um and channels of 39.84 um. Placed, the top's own logic took 18,516
instances (including 1,230 port buffers, 1,190 tie cells and about 1,950 repair
buffers), 40.4% of the band, with WNS -0.029 ns and TNS -0.192 ns at the slow
corner. The worst paths ran inside the table engine, from one router lane's
counter to another lane's tags.

Left open by this run: the band and margins had no Metal5 straps (pdngen
dropped the via stacks to the trunks, PDN-0178 and PDN-0179), the mesh stages
were not held at their routers' pins (fence regions stopped global placement
with GPL-0301), global placement was not timing-driven because its repair
stopped on a clock gate output (RSZ-2008), and the grid was not analysed. The
TopMetal2 spacing check passed on this grid (95 shapes) and failed on its bad
input.
