signoff-p2: both levels after repair at its causes
==================================================

The sign-off command ran whole on router-p8 and on top-p8 after its ECO, in
both modes at the slow, typical and fast corners, with power taken over the
workload's measured window (all ports streaming while the scrubber reads every
table) rather than over the whole run. The router was run three times: the
first two verdicts carried stale pending rows for the slack and electrical
checks that now pass, and the third, written to ``runs/signoff.csv`` with
``--record``, ran with the mutant row taken out.

Router (third run)::

   PASS  slack        42 of 42 items passed
   PASS  electrical   ...
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (9 others proved equivalent)
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL noc_router (not signed off): 28 passed; failed: mutants

A fourth run on the same layout, with the mutant row in ``signoff/pending``,
ended::

   OPEN  mutants      1 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN noc_router (not signed off): 29 passed; open: mutants

The top's run below read the third run's verdict, so its level check failed;
it was not run again. The second run
had proved survivor 28 output-equivalent and caught 26 of 30; the third, with
the time-outs tripled, left it undecided again, so the longer time-outs were
dropped.

Top (``--record``)::

   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.2613 ns, 20 of 8156 endpoints miss, by 2.509 ns in all
   OPEN  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 14 pins over; worst u_registers.table_addr[6]$_DFFE_PN0P_/Q 369.1 fF (at most 300)
   PASS  ir           2 of 2 items passed

=================================== =============== ===============
figure                              signoff-p1      signoff-p2
=================================== =============== ===============
router setup, slow                  -0.460 ns       +0.038 ns
router hold, fast                   +0.030 ns       +0.031 ns
router SRAM pins over limits        24              0
router power (mW)                   74.6 (run)      84.8 (window)
router IR drop, VDD                 0.068%          0.063%
top setup, slow                     -2.078 ns       -0.261 ns
top endpoints missing setup         313             20
top pins over slew / load limits    88 / 23         0 / 14
top IR drop, VDD                    0.624%          0.71%
flat setup, slow                    -2.078 ns       -0.261 ns
flat hold, fast                     +0.015 ns       -0.015 ns
flat clock insertion / skew, slow   4.120 / 0.581   4.078 / 0.526
=================================== =============== ===============

The flat hold miss is new: 13 inputs of router (0,1)'s link port reach its E1
register 15 ps early at the fast corner in both modes. The top alone times the
router by its Liberty view and does not see it. No hold repair was made for
it in this session.

Own checks on these layouts: ``make scan-router`` and ``make scan-top`` pass
(4 chains of 1,630 flops; 5 chains with 29,506 flops flat), ``make
gatesim-bist-router`` and ``make gatesim-bist-top`` pass (the routers held for 10,257
cycles by BIST on the flat top), ``make flat-clock`` passes at every corner in
both modes, the TopMetal2 spacing check finds no violation, and the router's floorplan
check passes on its routed layout (60.1% in the 44-61% window). The top's
floorplan check passes but for the band, which its cells fill to 55.6%
against the check's 50% (listed).

.. image:: pictures/noc_top_paths.png
