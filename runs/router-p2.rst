router-p2: router placed with the integrated RTL
================================================

The router RTL that passes its testbench (6-cycle header, 100% throughput) was
taken through the whole flow to detailed placement with ``make router-place``:
ORFS synthesis, then the project's floorplan, table placement, pins, scan
replacement, grid, global placement and repair stages. The outline came from 46%
of the measured cell and SRAM area, 1376.6 x 1292.8 um.

Timing repair at placement stopped far from the goal::

   Iter | Removed | Resized | Inserted | ... |   WNS  |  StTNS  |  EnTNS   | Viol
     0* |       0 |       0 |        0 | ... | -4.011 |  -823.1 | -10461.9 | 8199
    85* |       3 |      39 |       15 | ... | -3.137 |  -444.4 |  -9835.9 | 8199
   [INFO RSZ-0042] Inserted 2468 tie sg13g2_tiehi instances.
   Design area 1037576 um^2 56% utilization.
   wns max -3.002
   tns max -9395.700

Two causes were read from the paths at global placement. The worst path started
at ``pos_x`` with the 3.7 ns input budget of a service pin, although the
position straps are tied to constants at the top; that cost 3.1 ns that no real
path has. From registers the worst path is E5 itself::

   g_port[1].u_input.g_vc[0].u_state.u_copy_c/q[12]    0.33
   ... stored-entry syndrome (4 XOR levels)            2.64
   ... candidate and request logic                     4.41
   u_allocator.g_copy[0].u_arbiter (about 12 levels)   6.91
   u_allocator.u_grant_vote                            7.26
   g_port[1].u_input.u_credit.u_copy_a/q[1] D          8.79   slack -2.00

The stored route is checked in front of the candidate logic, and the voted
grant then crosses the die to the input unit's credit register.

Fixes for the next run: a false path from the straps (tied at the top, so no
path from them switches), and in the RTL a registered per-VC copy of the front
entry's checked preferences, credit and grant copies loaded from their own
arbiter copy, and a faster arbiter. The 2,468 tie cells come from splitting
shared tie nets for the SRAM mask pins and the unused scan inputs, and add 6%
to the instance count.

Not checked in this run: hold, clock tree, routing and every layout check.
