router-p1: first router placement
=================================

The first router RTL (taken while the units were still being written) went
through the flow to detailed placement to set up the floorplan and grid
scripts. Synthesis gave 32,391 cells with 5,830 flops and 828,599 um2 of cells
and SRAMs, against the plan's 16,000 placed instances; the outline at 46% came
to 1376.6 x 1292.8 um. Placed, the router had 41,628 instances at 56.4%
utilization, and the slow corner showed WNS -3.697 ns and TNS -8,186 ns over
about 6,955 endpoints.

The worst path ran in one cycle from a stored route entry through its voter,
about 30 gates of candidate logic, the arbiter copy, the grant vote and the busy
logic, about 50 stages in all. That showed that E5 as first written could not
fit 7.4 ns, and the allocator was restructured before router-p2. The floorplan
check passed all 15 of its checks on the globally placed database, and failed on
its bad input (a pin moved to the east edge) as it must. Logs of this run were
not kept; the figures are those printed by the run.
