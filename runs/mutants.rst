mutants: survivors of the mutant check and the limit on its proofs
====================================================================

The sign-off command's mutant check runs every bench run on each mutant of
the RTL. A mutant that no run catches goes to a proof: ABC on a miter of the
mutated and the plain design, under ``prlimit --cpu=20`` (see
``mutants/proofs/proofN.log.cmd`` in a level's sign-off folder). A proof that
shows no output change replaces the mutant by the next one drawn, and a rule
sets aside, also with a replacement, a change that only a RAM's idle pins,
unused reads, the order of words or scan mode would show. A mutant that is
neither proved nor set aside within its limit stays a survivor. Because the
limit is CPU time, a slower or busier machine decides fewer proofs, draws
fewer replacements and ends with more survivors, on the same RTL and bench.

Survivors read in the mutated netlist
-------------------------------------

Each survivor below was read in the netlist that the check mutates
(``mutants/mutated.v``, where bit N of ``signoff_select``'s output turns
mutant N on), from the runs at ``d151d92`` on this machine and on the slower
one. The numbers are the draw's, which is the same on every machine for the
same RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - level
     - number
     - change
     - why the pins do or do not see it
   * - router
     - 12
     - port 1, VC0, the check of the word behind the front: syndrome bit 4
       inverted in the compare for data bit 3 (with 14)
     - it flips bit 3 only for syndrome 30, a double error. A stored route word
       is written corrected or, when uncorrectable, with its unusable flag set,
       and that flag decides before the word is read, so only an upset in the
       stored word could reach the compare
   * - router
     - 26
     - port 4, VC0, entry 3: bit 12 of the stored route word stuck at 0
     - a single error in a stored word, which the check of the word behind the
       front corrects before the front copy is loaded
   * - router
     - 27
     - port 0, VC1: bit 14 of entry 2's term of the word read behind the
       front stuck at 1
     - as 26: one bit of a clean word, corrected on the way to the front copy
   * - router
     - 28
     - arbiter copy 0, output 3: bit 0 of the constant in ``last - 5'd1``
       inverted
     - one of three arbiter copies, each of whose followers is voted; the
       copies read the same voted pointers, so the other two outvote it
   * - router
     - 29
     - port 0, VC1: hold no longer clears the pending close in the outcome of
       a grant
     - a close left pending by the last held cycle is a synthetic poisoned
       tail with no packet open. It is discarded in the first cycle after
       hold, while the port's ready is still low, so no flit, credit or event
       moves
   * - router
     - 30
     - one arbiter copy: ``input_last[4]`` stuck at 1 in ``!input_last[i]``
     - the check names the voted pointer net after copy 0's port, but the
       changed inverter is the one that feeds copy 1's pick (the netlist has
       three, one per copy), so it sits behind the vote as 28 does
   * - top
     - 1
     - router (0,1), port 2, second correction at E6: ``!(|flip)`` stuck at 1
       in the uncorrectable flag
     - a buffered flit is either corrected at E1 (syndrome 0 at E6) or stored
       with its uncorrectable syndrome, which no column matches, so the flag
       is the same either way. Only an upset in a buffer entry gives E6 a
       single error
   * - top
     - 10
     - router (1,0), port 4, VC1, check of the front copy: ``|flip`` stuck at 0
       in the uncorrectable flag
     - the front copy is loaded corrected, so only an upset gives it an error
   * - top
     - 12
     - router (1,1), port 4, VC1, entry 2: copy c of the head mark inverted
     - one of three copies of a voted mark
   * - top
     - 25
     - router (0,0), port 1, VC1: bit 8 of the route word stuck at 1 where the
       front copy is loaded at a grant
     - reachable. A head that reaches the front at a grant, with its route
       ready and bit 8 at 0, finds a single error in its front copy and waits
       one cycle while the corrected word reloads. The system bench now
       streams single-flit packets on one VC at a time and checks that every
       head leaves six cycles after it entered
   * - top
     - 30
     - router (1,0), input 4: ``!low`` stuck at 1 in arbiter copy 2's pick
     - one of three arbiter copies, behind the vote

Survivor 25 of the top was the one that the pins reach. The system bench's
``latency`` run (commit ``3c94ecf``) catches it: ``r0.core1 VC1 to 8, table
variant 0: 39 of 40 heads did not leave 6 cycles after they were presented
(head 1 took 7)``. With it the top's check caught 28 of 30 here (10 proved
equivalent, 2 set aside), where the same check at ``d151d92`` caught 27.

Stand-ins for the masked survivors
----------------------------------

``make survivor`` builds, for each level, the bench of its design file with
the design as it is and, beside it, a copy of the design for each survivor
with that change alone, each copy's inputs tied to the bench's pins. Every
output of every copy is compared with the design's at every clock edge of
every bench run. ``make survivor-bad`` reads the same runs for a second copy
of each survivor whose change defeats the protection, which must differ. The
changes are listed in ``tests/survivor/survivors.txt``. First run, on the RTL
of ``d151d92`` with the latency run in the system bench (9 min on 4 threads):

.. table:: Stand-ins and bad inputs

   ========== ====== ============ ============================================= =================
   level      number stand-in     bad input                                     runs that differ
   ========== ====== ============ ============================================= =================
   noc_router 12     equal        flip of data bit 3 forced on                  5 of 11
   noc_router 26     equal        bits 10 and 12 of the stored word inverted    6 of 11
   noc_router 27     equal        bits 12 and 14 of entry 2's term inverted     8 of 11
   noc_router 28     equal        the change in all three copies                4 of 11
   noc_router 29     equal        hold clears nothing in the grant's outcome    1 of 11
   noc_router 30     equal        the change in all three copies                9 of 11
   noc_top    1      equal        the uncorrectable flag stuck at 1             9 of 10
   noc_top    10     equal        the uncorrectable flag stuck at 1             4 of 10
   noc_top    12     equal        copies b and c inverted                       7 of 10
   noc_top    30     equal        the change in all three copies                7 of 10
   ========== ====== ============ ============================================= =================

"Equal" means every output pin in every cycle of all 11 router runs (115,573
cycles) or all 10 system runs (167,429 cycles). At the top the change is
switched on in the named router alone.

Runs of the check since release 1.0
-----------------------------------

Survivor 28's proof (ABC pdr, then dsat) has ended in time in some runs and
at ``Reached local conflict limit (500)`` in others, on the same RTL and
bench.

.. table:: The router's survivor 28 in each run

   =================================================== ============== =============== ============
   run                                                 commit         survivor 28     caught
   =================================================== ============== =============== ============
   three runs of the check alone                       ``988b775``    survivor twice, 25 where a
                                                                      set aside once  survivor
   make signoff from a clean checkout                  ``988b775``    survivor        25
   the check alone                                     ``95929cf``    survivor        25
   router-p9's sign-off run                            ``089ade1``    survivor        25
   the check alone                                     ``0200bc4``    survivor        25
   make signoff, router-p10                            ``a610e35``    survivor        25
   make signoff, router-p10 (signoff-p7)               ``c32e3aa``    survivor        25
   router-p11's sign-off run                           ``0f395cb``    survivor        25
   router-p12's sign-off run (signoff-p8)              ``a8d7f28``    proved          26
   make signoff from a clean checkout (signoff-p9)     ``6908962``    survivor        25
   make signoff on a machine about 2.8 times slower    ``d151d92``    survivor        24
   the check alone, 4 threads                          ``d151d92``    survivor        25
   ``make ci`` from a clean checkout                   ``8571eee``    survivor        25
   make signoff from a clean checkout (signoff-p10)    ``d151d92``    survivor        25
   release 1.1, ``--release``                          ``d2130d2``    survivor        25
   ``make ci`` from a clean checkout                   ``c852724``    survivor        25
   the check alone, retried with signoff 1.6d          ``ae10953``    survivor        25
   ``make ci`` from a clean checkout                   ``4321eeb``    survivor        25
   =================================================== ============== =============== ============

Before ``988b775`` the proof ended in time in release 1.0's ``make signoff``
router run (after 14.9 s) and in signoff-p2's second run, and ran out in its
third and fourth runs. On the slower machine survivor 30 also stayed a
survivor (the rule that sets it aside did not finish) and the top caught 25
of 30, with survivors 1, 10, 12, 25 and 30.
