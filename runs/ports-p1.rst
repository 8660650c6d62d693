ports-p1: port rules for a port that goes down and comes back
=============================================================

Release 1.3's router lost or over-credited flits when a port went down for a
few cycles and came back. Four causes were found in the port logic. The fix
is a patch of the frozen RTL, ``eco/port_rules.patch``, with the router
bench's ``ports`` run and the system bench's new timeout bound in
``eco/port_tests.patch``. The rules are in *PEWAUKEE-NOC interface*, section
Port up and down, and the design in *PEWAUKEE-NOC plan*, section Ports up and
down, whose change had one review (design review, cases R6-1 to R6-5) before
the patch was written.

Causes and fixes
----------------

================================== ================================================ =================================================
fault on release 1.3               cause                                            fix in the patch
================================== ================================================ =================================================
a flit leaves in a down cycle, or  the E6 control register took every grant,        E6 takes a grant only while the port is up and
in the first cycle of a new up     including one made with the credit flag of the   ``up_next`` is high; a cancelled tail reports
period without a credit            last up cycle                                    a discard at its input, a cancelled head or body
                                                                                    is dropped by the ``lost`` rule
one more credit announced than     the count of entries to announce was taken only  the count is taken in every cycle until the
free entries after a one-cycle     while ``up_next`` was low, before the flit in E1 port has been up for a cycle, and the pulses
peer reset                         was stored                                       start in the second up cycle
two discards at one input in one   ``event_discard`` was an OR of every discard of  a 4-bit count of pulses owed at each input,
cycle counted once                 the cycle                                        paid one pulse a cycle
packets behind a cut packet's      a head was refused while a close waited, and a   a close is a mark on the cut packet's last
close discarded                    second cut overwrote the first close             stored entry, or at the front; heads queue
                                                                                    behind it, one mark per cut packet
a mesh link's last flit lost when  ``P_ready`` fell in the cycle in which that      ``P_ready`` falls one cycle after the grants
both ends are marked dead          flit reached the far end (design review R6-2)    stop
================================== ================================================ =================================================

Bench runs
----------

Each part of the ``ports`` run (``fall``, ``announce``, ``cuts``, ``closes``)
was first run alone on release 1.3's RTL with the new bench (Verilator, -O0
build), and each failed:

.. code-block:: text

   fall:     BENCH ERROR cycle 1334: flit on core1 vc1 without a credit
             test fall: 99 errors
   announce: BENCH ERROR cycle 1335: core0 vc0 head stored before a one-cycle reset:
             core0 vc0 announced 5 credits on coming up, expected 4
             test announce: 76 errors
   cuts:     BENCH ERROR cycle 1358: core1 down for 3 cycles with two packets from core0
             open: 1 discard pulses at core0 in 40 cycles for packets 1 (vc0) and 2 (vc1), expected 2
             test cuts: 32 errors
   closes:   BENCH ERROR cycle 1360: packet 2 from core0 vc0 to 3 was lost (expected at core1)
             test closes: 140 errors

The bench's design check allows 12 runs, so the four parts run as one
``ports`` run, with a drain between them. On the patched sources (first
version of the patch) the sign-off command's bench check passed every run of
both levels:

.. code-block:: text

   noc_router  PASS  bench  15 of 15 items passed, 711 s   (test ports: 14989 cycles)
               figures: bench_header_latency_cycles=6 bench_port_throughput_pct=100
                        bench_workload_start_ns=11179 bench_workload_end_ns=33403
   noc_top     PASS  bench  15 of 15 items passed, 47 s

The router's workload window moved by two cycles (credit pulses start a cycle
later after each reset), so the router's power window in its sign-off
configuration moved with it. With the extra cycle before ``P_ready`` falls, a
stopped heartbeat drops ``ready`` 207 cycles after its last toggle in the
system bench's counter run, one over the bound of HB_LIMIT + 6; the bound is
now HB_LIMIT + 7, in the bench and in the interface.

Timing of the patch
-------------------

The first router placement on the patch read -0.211 ns (release 1.1's RTL:
+0.230 ns, rebuilt in the same flow on this machine). The worst paths ran from
the fault-map copies through the voted dead mask into allocation, and the
patch had hung the three copies of the new ``P_ready`` delay register on that
voted mask (9 loads a bit for 6). Fed from each fault copy's own output
instead, the placement read -0.082 ns, and global routing -0.385 ns against
-0.126 ns for release 1.1. The fault copies now also drove the delay
registers spread towards the five input units, and the dead mask's buffer tree
before its first gate took 0.9 ns (0.4 ns in release 1.1). The run was
stopped at global routing. Two changes followed:

* the delay register takes the fault pins through a register stage of its
  own, so that the fault copies drive only their vote again;
* the count of entries to announce no longer waits for ``up_next``, which
  comes late from the peer's ready pin (link port: 4.44 ns of input delay):
  both results are worked out from registered state and ``up_next`` picks
  one. Global routing had read -0.373 ns on ``link_peer_ready`` to the link
  input's count.

One router bench run on the second version was stopped by a mistaken kill of
its compile and ended ERROR; the bench was run again on the same sources.

On the second version the router bench passed its 15 items again (940 s), and
the top bench its 15 (60 s).

Mutants and the extended closes part
------------------------------------

The sign-off command's mutant and coverage checks on the second version, at
3 jobs each beside the layout runs:

.. code-block:: text

   noc_router  PASS coverage  3 of 3 items
               OPEN mutants   23 of 30 caught (8 others proved equivalent)
                              survivors 13, 18, 29, 30, 31, 32, 33
   noc_top     PASS coverage  3 of 3 items
               OPEN mutants   25 of 30 caught (5 others proved equivalent, 2 set aside)
                              survivors 1, 9, 10, 12, 30

Survivor 18 of the router was a gap in the bench: the term
``(freed != 2'd0) || (owed != 0)`` stuck at 1 in core1's VC1 pop outcome sends a
credit for a close that leaves while no entry is owed, and ``closes`` cut
packets only on core0's input. ``closes`` now cuts packets on every input port
and both VCs (core0 to core1, core1 to core0, link, meshx and meshy to a core),
with the same five cuts each, alone and with a second cut, and checks that each
close leaves with its own tail while every free entry of its VC is announced.
On the patched sources with that mutant put in by hand:

.. code-block:: text

   unmutated, old bench   ports PASS, 14,989 cycles
   mutant, old bench      ports PASS
   unmutated, new bench   ports PASS, 24,377 cycles
   mutant, new bench      ports FAIL, 325 errors
   BENCH ERROR cycle 16080: core1 vc1 has 6 credits out and entries held, above DEPTH
     (6 credits in this up period, 5 entries held at its start, 5 flits out since)

With the new bench the sign-off command's bench check passed its 15 items
(931 s). The mutant draw was not run again on it. The other survivors are
masked from the pins (``signoff/pending``); survivor 29 of the router and 9 of
the top change the hold's reset of one pop outcome, and their stand-ins in
``make survivor`` replace the ones written for the old pending close.

``make survivor`` on these sources (the new bench):

.. code-block:: text

   SURVIVOR PASS noc_router 13, 30, 31, 32, 33: outputs equal in every cycle of 12 bench runs (140032 cycles)
   SURVIVOR FAIL noc_router 29: outputs differ in 1 of 12 bench runs (test=bist)

This is a fault of the stand-in, which is wider than the mutant: the mutant
drops the hold's reset only in the pop outcome that feeds copy 0 of the VC
state, where the vote masks it, while the stand-in drops it for all three
copies, and in the BIST run a grant meets the first cycle of hold. A stand-in
for one copy is still to be written, so the router's survivor 29 and the top's
survivor 9 stand unchecked by ``make survivor``, and the run stopped before the
top's survivors.

Own checks on the patched netlists
----------------------------------

On the router's and the top's synthesized netlists of the second version,
copied out of the layout builds:

.. code-block:: text

   make upset-router   UPSET STRUCTURE PASS (591 copies), every upset run equal to its clean trace
   make upset-routes   UPSET FAIL the VC state copy is not 22 bits wide, so DEPTH is not 5
                       (the check's state layout was release 1.3's; with 3 x DEPTH + 2 x count + 2
                       it passed on the second run, every route upset as in the clean trace)
   make upset-top      every upset run equal to its clean trace
   make xcheck         XCHECK PASS noc_router (RTL and netlist) and noc_top

The flat timing, whole-die clock, grid report, scan, BIST on the final netlists,
antenna and floorplan checks need a routed top on these sources and were not
run.

CI
--

``.ci/run`` from a clean clone of ``79c2b6b`` (empty HOME and build folder,
beside the layout runs) failed one step of 15, ``counter_upsets``: it and the
router's placement, side by side, both weighed the patched sources' content
stamp and raced on its temporary file. With each make writing its own
temporary stamp, a clean clone of ``5b22c5e`` passed all 15 steps in 42
minutes beside the router's sign-off run.
