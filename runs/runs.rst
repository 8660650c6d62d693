Runs
====

One row for each run of the flow that decided something. Slack is at the slow
corner with ideal clocks (no tree yet), 5% derates and 0.22 ns setup uncertainty.
Hold, overflow and DRC stay empty until a run reaches the clock tree, global
routing and detailed routing.

============ ======== ===================== ========= ========== ====== ======== ===== ============ ===========================
run          level    stage reached         WNS (ns)  TNS (ns)   hold   overflow DRC   area (um2)   record
============ ======== ===================== ========= ========== ====== ======== ===== ============ ===========================
router-p1    router   detailed placement    -3.697    -8,186                           828,599 [1]  :doc:`router-p1`
top-p1       top      detailed placement    -0.029    -0.192                           333,356 [2]  :doc:`top-p1`
router-p2    router   detailed placement    -3.002    -9,396                           1,037,576    :doc:`router-p2`
top-p2       top      detailed placement    -0.008    -0.008                           329,907 [2]  :doc:`top-p2`
router-p3    router   detailed placement    -0.094    -1.675                           1,139,364    :doc:`router-p3`
top-p3       top      detailed placement    -0.019    -0.127                           330,751 [2]  :doc:`top-p3`
router-p4    router   detailed placement    -0.173    -13.651                          1,140,140    :doc:`router-p4`
============ ======== ===================== ========= ========== ====== ======== ===== ============ ===========================

[1] Cells and SRAMs after synthesis. [2] The top's own cells, placed.
