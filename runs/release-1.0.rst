release-1.0: the release run
============================

``make signoff`` once from a clean checkout, and ``signoff run --release`` at
both levels on the layouts that it built.

Release 1.0 is router-p8 and top-p10, released at commit ``0df950c``. The
flow at later commits builds other layouts, so release 1.0 rebuilds from a
clean checkout of commit ``988b775`` (``0df950c``'s design, and its flow with
the router's tie merging moved into a script of its own that takes the same
decisions) with ``build/`` empty::

   git checkout 988b775
   make signoff RUN=release-1.0

That command rebuilt router-p8 and top-p10 byte for byte in their DEF and
netlists (the last section below).

make signoff from a clean checkout
----------------------------------

``git clone`` of commit ``1e39db3``, ``build/`` an empty folder, ``make signoff
RUN=release-1.0`` (17:19 to 20:35 UTC, 196 min on 15 cores beside other
work). Its steps, in the order of
``scripts/signoff_steps.sh`` at that commit:

=========================== ======= ======== ================================================
step                        result  seconds  note
=========================== ======= ======== ================================================
router_build                pass    3,967    final.def and final.v equal router-p8's byte for byte
top_build                   pass    2,225    final.def and final.v equal top-p10's byte for byte
router_signoff              FAIL    2,205    see below
scan_router                 pass    621
gatesim_bist_router         pass    286      memory BIST on the router's final netlist
router_floorplan            pass    59
upset_router                pass    1,188
upset_routes                pass    488
upset_top                   pass    420
xcheck                      pass    11
top_signoff                 FAIL    1,018    see below
handoff                     pass    25       28 views, manifest names release-1.0 and ``1e39db3``, tree clean
flat_timing                 pass    265      setup +0.038 ns, hold +0.042 ns, both modes
flat_clock                  pass    422      ``clk_noc`` 3.918 ns and 0.473 ns at the slow corner
grid_report                 pass    80       figures equal those of signoff-p2 and signoff-p4
scan_top                    pass    117
gatesim_bist_top            pass    171      memory BIST on the flat top with four router netlists
top_tm2                     pass    23
top_floorplan               pass    49       band 55.3% routed
flat_timing_bad             pass    114      refused, as it must be
flat_clock_bad              pass    102      refused
grid_report_bad             pass    185      refused
scan_bad                    pass    577      refused
gatesim_bad                 pass    293      refused
top_tm2_bad                 pass    0        refused
top_floorplan_bad           pass    70       refused
top_floorplan_final_bad     pass    49       refused
=========================== ======= ======== ================================================

Summary line::

   failed steps: router_signoff top_signoff
   signoff: 25 passed, 2 failed

The two failed steps are the sign-off runs, and both failures are the
commit's bookkeeping, not the layouts:

- ``router_signoff`` ended SIGNOFF FAIL on one item, ``mutants pending/*:
  nothing fails under the pending row noc_router:mutants: remove the row``.
  In this run the mutant check proved survivor 28 (arbiter copy 0 of the
  allocator, behind the vote) output-equivalent, its proof ending after
  14.9 s of its fixed 19 s CPU limit, so the router caught 26 of 30 and met
  the bar; the row that ``1e39db3`` held for the earlier 25 of 30 then stood
  over nothing. Every other check passed (29).
- ``top_signoff`` ended SIGNOFF FAIL on its level check, which follows the
  router's verdict, and on its record check: ``setup_slack_ns: 0.056073,
  recorded as 0.2181 (within 0.148)``. At ``1e39db3`` the recorded figures
  were still signoff-p3's (top-p9); signoff-p4's were written in ``5af7359``.
  Every other check passed (29).

Commit ``0df950c`` rewrote the mutant row as a ``tool:`` row, since the same
RTL and bench score 26 or 25 of 30 from run to run (signoff-p2's third and
fourth runs left survivor 28 undecided at the limit; its second run and this
one proved it), and added ``make survivor`` as the own check that stands in.
It changed no input of any build stage.

Release runs
------------

``signoff run --release`` at ``0df950c``, on the databases, views and
parasitics that the run above built (the checkout's ``build/`` holds links to
that build's ``noc_router`` and ``noc_top``; the router's run wrote to its
own folder, and the top's level check read that run's report).

Router (``-j 6``, 1,335 s)::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
         note: nothing fails under the pending row noc_router:mutants in signoff 1.6d: remove the row if its fault is mended
   PASS  record       19 of 19 items passed
   SIGNOFF PASS noc_router: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top (``-j 8``, 767 s)::

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS noc_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are signed off at the release bars on these layouts. The router's
pass rests on the mutant check deciding survivor 28 in this run; a run that
leaves it undecided scores 25 of 30 and ends OPEN on the ``tool:`` row, and
``make survivor`` then stands in for it (outputs equal in every cycle of all
11 bench runs, 115,573 cycles, with the change in copy 0; they differ in 4 of
11 runs with it in all three copies).

``make survivor`` and ``make survivor-bad``, which ``make signoff`` runs from
``0df950c`` on, were run on the same RTL in a working build before that commit
and gave the figures above.

make signoff on a restored build at the release commit
------------------------------------------------------

``make signoff RUN=release-1.0-restored`` then ran at commit ``b0ce72a`` (the
release's records on top of ``0df950c``) on a copy of the build above. Nothing
of the router's flow reran and the top's reran only its ECO stage (its step took
27 s with the TopMetal2 check; the same database: the copy that an unchanged ECO
writes kept the routed database's date, fixed in ``71591f5``). Its sign-off
steps:

=========================== ======= ======== ================================================
step                        result  seconds  note
=========================== ======= ======== ================================================
router_signoff              pass    2,313    SIGNOFF PASS noc_router: 30 passed (survivor 28
                                             decided again)
top_signoff                 pass    1,037    SIGNOFF PASS noc_top: 31 passed
scan_router                 pass    595
gatesim_bist_router         pass    290
router_floorplan            pass    55
=========================== ======= ======== ================================================

The later steps of that run had not ended when this record was written and
are not recorded here; its summary line was not seen.

make signoff from a clean checkout at 988b775
---------------------------------------------

``git clone`` of commit ``988b775`` (the release's records and ``0df950c``'s
tool row, with the router's tie merging moved into ``flow/common/ties.tcl``,
which takes the same decisions), ``build/`` an empty folder, ``make signoff
RUN=release-1.0`` (22:02 to 02:24 UTC, 262 min on 15 cores beside other
work, among them three runs of the mutant check alone and the antenna runs of
antenna-p1). Its steps:

=========================== ======= ======== ================================================
step                        result  seconds  note
=========================== ======= ======== ================================================
router_build                pass    3,622    final.def and final.v equal router-p8's; the
                                             placed database equals the working build's
top_build                   pass    2,306    final.def and final.v equal top-p10's
router_signoff              pass    2,257    SIGNOFF OPEN noc_router: 29 passed; open:
                                             mutants (25 of 30, the ``tool:`` row)
top_signoff                 pass    1,052    SIGNOFF OPEN noc_top: 30 passed; open: levels
                                             (follows the router's verdict)
scan_router                 pass    674
gatesim_bist_router         pass    290
router_floorplan            pass    60
upset_router                pass    1,297
upset_routes                pass    635
upset_top                   pass    526
xcheck                      pass    13
survivor                    pass    2,361    outputs equal in every cycle of 11 runs
                                             (115,573 cycles)
handoff                     pass    28       28 views, manifest names release-1.0 and
                                             ``988b775``, tree clean
flat_timing                 pass    298      setup +0.038 ns, hold +0.042 ns, both modes
flat_clock                  pass    419      ``clk_noc`` 3.918 ns and 0.473 ns at the slow corner
grid_report                 pass    79       drop 0.969% and 0.966%, wire 35.3%, via 10.7%
scan_top                    pass    168
gatesim_bist_top            pass    189
top_tm2                     pass    2
top_floorplan               pass    29       band 55.3% routed
flat_timing_bad             pass    99       refused, as it must be
flat_clock_bad              pass    92       refused
grid_report_bad             pass    170      refused
scan_bad                    pass    689      refused
gatesim_bad                 pass    328      refused
top_tm2_bad                 pass    1        refused
top_floorplan_bad           pass    94       refused
top_floorplan_final_bad     pass    40       refused
survivor_bad                pass    1,199    refused
=========================== ======= ======== ================================================

Summary line::

   failed steps: none
   signoff: 29 passed, 0 failed

A sign-off step passes on the command's exit status, which is 0 for SIGNOFF
OPEN as well as PASS, so the summary line counts both sign-off steps as passed
while neither level is signed off by this run: the mutant check left survivor
28 undecided (its last proof ended "Reached local conflict limit (500)") and
scored 25 of 30, under the ``tool:`` row, and the top's level check follows
the router. Every other check of both runs passed, with the release's figures
(router setup +0.038 ns, hold +0.031 ns, 84.8 mW; top setup +0.056 ns, hold
+0.043 ns, 380.9 mW). The layouts are router-p8's and top-p10's again, and
the router's Liberty views that the top was built with, and the top's hand-off
Liberty (slow and fast), abstract and netlist, equal the working build's byte
for byte.

The antenna steps of ``make signoff`` (antenna-p1) came in after ``988b775``
and are not in this run; on the same layouts both fail.

Figures of the release
----------------------

=================================== ===================== =====================
figure                              noc_router            noc_top
=================================== ===================== =====================
setup, slow                         +0.038 ns             +0.056 ns
hold, fast                          +0.031 ns             +0.043 ns
power over the workload window      84.8 mW               380.9 mW (whole block)
static drop, worst rail             0.063%                0.718%
mutants caught                      26 of 30, 19 of 20    27 of 30, 19 of 20
layout                              router-p8             top-p10
=================================== ===================== =====================

The release layouts are router-p8's and top-p10's, rebuilt from the clean
checkout and equal to them.
