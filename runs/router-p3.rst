router-p3: router placed with the retimed allocator
===================================================

router-p2 showed E5 as the limit: the stored route entry was checked in front
of the candidate logic, and the voted grant crossed the die before the credit
register. The RTL was changed in three ways before this run. Each VC keeps a
registered copy of its front entry, checked by SEC-DED in every cycle, so E5
starts from flops. Each copy of a triplicated grant, ownership or credit
register loads from its own arbiter copy, so no voter sits in front of it. The
round-robin arbiter became a priority matrix over the registered pointers. The
position straps got a false path, since they are tied at the top. The bench
still passes every run with a 6-cycle header and 100% throughput.

Timing repair at placement (``make router-place``, 4 threads)::

   Iter | Removed | Resized | Inserted | ... |   WNS  |  StTNS |  EnTNS  | Viol
     0* |       0 |       0 |        0 | ... | -2.411 |  -92.2 | -9036.7 | 8498
   273* |       5 |     195 |       56 | ... | -0.219 |  -15.6 |   -85.2 | 8498
   Design area 1139364 um^2 56% utilization.
   wns max -0.094
   tns max -1.675

The worst endpoints after detailed placement are the allocator's busy flags and
the output units' credit-available flags (-0.094 ns), all in E5. The reset tree
has +0.185 ns.

=================================== =========== ===========
figure                              router-p2   router-p3
=================================== =========== ===========
WNS, slow corner (ns)               -3.002      -0.094
TNS (ns)                            -9,396      -1.675
cells after synthesis (flat)        34,341      41,418
placed instances                    not counted 53,348
die (um)                            1412 x 1323 1480 x 1391
=================================== =========== ===========

The placed count includes 2,896 tie cells (one for each SRAM mask and unused
input pin) and 9,036 buffers. The router is more than three times the plan's
16,000 instances; about a quarter of its cells serve triplication, and each
VC's buffers and stored routes take about 8,000. Nothing was padded or cut.

Not checked in this run: hold (no clock tree), routing, and every layout check.
The goal of this stage, WNS within 5% of the period (-0.37 ns), is met.
