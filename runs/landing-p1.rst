landing-p1: the router's mutant check in the landing checks
===========================================================

The landing checks of ``14c7105`` failed after 1,858 s on one step,
``router_function`` (``signoff run signoff/noc_router.toml --only
lock,design,bench,mutants,coverage -j 8``); the other 15 steps passed. The
same command, run again at ``14c7105`` on this machine in a folder of its own
with the top's sign-off run beside it, took 23 min 40 s and ended::

   PASS  bench        15 of 15 items passed, 806 s
   PASS  coverage     3 of 3 items passed, 810 s
   FAIL  mutants      1 of 2 items passed, 1420 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (9 others proved equivalent)
           note: survivor 33 (all): noc_arbiter.v:36: u_allocator.g_copy[0].u_arbiter.input_last[4]
                 stuck at 1 in '!input_last[i]', in the logic of u_allocator.g_copy[1].g_picked[4].high

Cause
-----

Mutant 33 sits in one of the three arbiter copies, behind the vote, so no
input can show it at the pins. The check replaces such a mutant only when its
proof ends inside a CPU-time limit (``prlimit --cpu=19`` on ABC's ``pdr``).
In router-p16's release run the proof ended in 15.15 s (an invariant at frame
4), and the router scored 26 of 30. Here it had reached frame 3 at 12.1 s when
the limit ended it. The earlier rehearsals of the landing checks, kept from
release 1.3 and 1.4, show the same: mutant 33 survived in all three, and
mutant 32 in two of them. The other four survivors (13, 29, 30, 31) are
masked behind votes or behind SEC-DED on stored route words in every run.

A run with ``patience = 2`` in the router's configuration was started and
stopped once its first proofs had started: their command lines still carried
``prlimit --cpu=20``, so the setting does not reach the proofs' limit.

Fix
---

The landing checks now run each level's mutant check in a run of its own,
named ``noc_router-landing`` and ``noc_top-landing`` (``-D run=-landing``),
and the pending file holds a ``tool:`` row for the router's landing run's
``all`` draw. That row names only the landing run, so the router's full runs
keep the bar. The top's own row for its ``all`` draw, added after its release
run missed by the same cause (``runs/release-1.4.rst``), covers its landing
run too. The landing runs of the mutant check leave out the design check, so they
do not report a landing row under which nothing fails; when a landing run
scores 26 or more, its report shows it. ``make survivor``, which simulates each masked survivor
beside the unchanged design over every bench run, now runs in the landing
checks as the stand-in. The lock, design, bench and coverage checks run as
before, with fewer jobs each.

Three rehearsals of the new landing checks ran on this machine, each in a
clean clone with an empty home folder:

=========== ============ ======================= ===================== =========
commit      steps passed router's mutant run     top's mutant run      time
=========== ============ ======================= ===================== =========
``643c0ee`` 19 of 19     25 of 30, OPEN on its   26 of 30, PASS        46 min
                         row (survivor 33)
``3af563c`` 19 of 19     26 of 30, PASS          26 of 30, PASS        40 min
``1d0b6aa`` 21 of 21     25 of 30, OPEN on its   26 of 30, PASS        43 min
                         row (survivor 33)
=========== ============ ======================= ===================== =========

The same sources thus gave both verdicts on the router's draw within one day,
which is what the row stands for. The second and third rehearsals ran the router's
bench and coverage with 6 jobs instead of 3 (889 s and 1,004 s instead of
1,677 s), and the third added the owed-discard test's two steps.
