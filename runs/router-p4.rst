router-p4: router placed with the position straps bounded
=========================================================

The early sign-off run on router-p3's placement rejected the false path from
``pos_x`` and ``pos_y``::

   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 6 exceptions match no path in any mode: set_false_path at flow/noc_router/func.sdc:76, ...
   FAIL  constrained  17 of 19 items passed
           fail input_delay/func: 2 inputs have no set_input_delay: pos_x, pos_y

The straps are tied at the top, so they are now bounded by one period from the
pin with ``set_max_delay -ignore_clock_latency`` and have no hold check. The
early run then passes all four of its checks, and the router was placed again
from synthesis with the same RTL::

   Design area 1140140 um^2 56% utilization.
   wns max -0.173
   tns max -13.651

The worst endpoints moved to E6 (``g_output[3].u_output.tx_flit[5]`` at
-0.173 ns) and to the front-entry copies (-0.118 ns). The change in the SDC adds
paths from the straps but none of them is among the worst, so the shift from
router-p3 comes from placement itself, which varies by a few tenths of a
nanosecond between runs of the timing-driven global placement.

===================== =========== ===========
figure                router-p3   router-p4
===================== =========== ===========
WNS, slow corner (ns) -0.094      -0.173
TNS (ns)              -1.675      -13.651
design area (um2)     1,139,364   1,140,140
===================== =========== ===========

Still within the placement goal of -0.37 ns. Not checked: hold, clock tree,
routing and every layout check.
