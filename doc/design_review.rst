==========================
PEWAUKEE-NOC design review
==========================

The plan was reviewed against the requirements alone, before any design work, by
reviewers who had no part in it. Each finding is a concrete case worked through
the plan step by step, and the plan was then fixed as the table shows. The
changed plan was reviewed again in the same way, and the cases of that second
review are R2-1 to R2-5. A later change to the configuration state had the same
review of the configuration change, and its cases are R3-1 to R3-11. That change
keeps the settings that steer the fault map, the heartbeat monitors and the
scrubber in three copies, leaves the clk_cfg half of the configuration handshake
single, gives each router its own maintenance request group, and registers the
configuration read data for one more cycle. The early clock of the router's
fault-map copies (*PEWAUKEE-NOC plan*, section Clock tree) had one review of
the changed plan and the flow, and its cases are R4-1 to R4-6. The parity
bits of the link error and heartbeat counts (release 1.2) had one review of
the changed plan and its RTL patch, and its cases are R5-1 to R5-5. The port
rules for a port that goes down and comes back within a few cycles, and a
move of the heartbeat pins to their ports' groups, had one review
of the changed plan before the RTL patch, and its cases are R6-1 to R6-5. Where a case
did not apply to the RTL as it stood, the row gives the line that shows it.

A run named in the column covered by is a run of the router testbench (router)
or of the system testbench (system). The status is open while a test or run that
covers the finding is still to be written, and written once they all exist,
whether or not they pass yet.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 26 17 7

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DR-01
     - A head keeps its buffer entry through E3 and E4, so the credit loop of
       a mesh link is ten cycles, not eight. With four entries per VC and
       single-flit packets on both VCs a port carried 8 flits in 10 cycles
       (80%).
     - serious
     - ``DEPTH`` = 5, so that two VCs hold the ten credits. The loop is
       counted stage by stage in *PEWAUKEE-NOC plan*, section Credit loop and
       buffer depth, and no stage may be added to it.
     - router ``throughput``, system ``throughput``, protocol models
     - written
   * - DR-02
     - With the ``meshx`` pins below the north-east SRAM, 2 x 92 wires had to
       climb each 40 um channel to the band. Metal2 and Metal4 give 166 tracks
       there at full use, and about 99 after routing adjustments.
     - serious
     - The ``meshx`` pins sit at the east end of the north edge. The channels
       carry only power, and the east edge of the router has no signal pin.
     - floorplan checks of both levels
     - written
   * - DR-03
     - The top's registers were balanced to the router clock pins (2.6 ns)
       while the router sinks sit at 4.8 ns. A mesh stage feeding an E1
       register then saw 2.2 ns of skew and about -1.7 ns of hold at the slow
       corner, on some 370 mesh bits and the service pins, and the scan joins
       saw the same.
     - serious
     - The top's registers hang on a branch balanced to the router sinks. The
       budgets are 2.0 ns inside the partition and about 2.5 ns to its pins. A
       lockup latch sits at every join between top and router chains.
     - flat timing and clock scripts (flat-p1: hold across the boundary met,
       whole-die skew 0.58 ns)
     - written
   * - DR-04
     - About 116 configuration, test and heartbeat wires run 1.1 mm from the
       south-west corner to the band. A 20 um margin gives them 82 vertical
       tracks at full use, shared with port buffers and trunk vias.
     - serious
     - The west margin is 60 um, and the band grows to 220 um so that the die
       stays square.
     - floorplan checks of both levels
     - written
   * - DR-05
     - Credits were announced only after the receiver's own reset. A network
       reset alone left the 12 outputs to cores and link controllers at zero
       credits for good, credits sent to a core still in reset were lost, and
       a revived port never resynchronized.
     - serious
     - A port is up while ``P_ready`` and ``P_peer_ready`` are both high. Each
       rise of up announces the free entries, and each fall zeroes the
       sender's credits and closes open packets with a poisoned tail. Revival
       runs the same sequence.
     - router ``updown`` and ``reset``, system ``resets`` and ``revive``,
       protocol models
     - written
   * - DR-06
     - A parity error on the head or tail mark of B2 in a packet H B1 B2 T was
       handled like an uncorrectable header. The rest was discarded, no tail
       went downstream and core2's VC0 stayed owned for good. An error on T
       also swallowed the next packet.
     - serious
     - Head, tail and poison marks in the buffers are triplicated and
       corrected.
     - upset-injection run
     - written
   * - DR-07
     - A poisoned tail, or a double error that arose upstream, was counted by
       every mesh checker on its path. Two healthy links reached the threshold
       and were marked dead, which cut off router (0,1).
     - serious
     - A poison bit travels with the flit and no checker counts a poisoned
       flit. A router forwards an uncorrectable flit poisoned, so the error is
       charged only to the link where it arose.
     - router ``errors``, system ``faults``
     - written
   * - DR-08
     - Only the credit counters were triplicated. One upset in E1 or E6
       control, in the grant that drives ``P_rx_credit`` or in a FIFO pointer
       lost a credit for good (VC0 down to 3 credits, 87.5% of the link at the
       old depth) or made a phantom credit that overflowed a buffer.
     - serious
     - Every flow-control bit is triplicated and voted, in the routers and in
       the mesh stages.
     - upset-injection run, credit assertions of the router testbench
     - written
   * - DR-09
     - Link H0 died after H and B1 had crossed, and only router (0,0) was told.
       Router (1,0) never closed the packet, and a stuck-high ``valid`` with
       all-zero data, which is a valid codeword, filled its buffers without
       credits. A babbling core that timed out did the same.
     - serious
     - A dead port is dead in both directions, and a mesh link is marked dead
       at both routers. A dead input closes its open packet with a poisoned
       tail, drops ready and ignores ``valid``.
     - router ``updown``, system ``faults``
     - written
   * - DR-10
     - A VC1 packet from core4 at (0,1) to core2 at (1,0), with both minimal
       outputs at preference 3, could leave toward (0,0), where VC1 may not
       pass, and was discarded in a fault-free mesh.
     - serious
     - Preference 1 marks a path through (0,0) and serves VC0 only. A VC1
       packet that enters without a VC1 candidate leaves on VC0. The reference
       model checks every table that a test loads.
     - router ``routes``, system ``reach``, protocol models
     - written
   * - DR-11
     - With uniform random destinations 12 injecting ports share 8 mesh links,
       so only about 13 of the 20 ports can stream and the grid would be sized
       below peak. An unstated permutation could put two flows on one link.
     - serious
     - The peak pattern is fixed. At each router one port streams to each mesh
       neighbour and one stays local, and mesh arrivals leave at core ports.
       The workload adds random payloads and a full scrub.
     - router ``workload``, system ``workload``
     - written
   * - DR-12
     - A port B write to the entry that port A read repeated the lookup a
       cycle later, when the next head needed port A, and the input cannot
       stall, so a lookup was lost. Several short packets queued in one VC
       overwrote the single registered route mask.
     - serious
     - A lookup that meets a port B write to its entry takes the written data.
       Every head stores its route result with its own buffer entry.
     - router ``collide``, protocol models
     - written
   * - DR-13
     - A head waiting at E5 for an output that then died was discarded,
       although an output at a lower preference was still alive.
     - minor
     - A waiting head is evaluated again from its stored preferences in every
       cycle.
     - router ``updown``, protocol models
     - written
   * - DR-14
     - The SRAM allows no access a cycle either side of a BIST enable change,
       but traffic from other chips keeps arriving during BIST. After March C-
       every entry is zero, a valid codeword with all preferences 0.
     - minor
     - During BIST every router behaves as in reset, with ready low and both
       SRAM ports idle around each change. Entries carry a valid bit, so the
       tables are invalid until written again.
     - router ``bist``, system ``bist``
     - written
   * - R2-1
     - With the link between (1,1) and (0,1) dead, core2 at (1,0) sent to
       core4 at (0,1) went to (1,1) at preference 2, where the output to (0,1)
       was dead and a U-turn illegal. The diagonal router was cut off although
       the path through (0,0) was good.
     - serious
     - Each router receives the onward-link state ``fault_far``. Preference 3
       is kept for a mesh output whose neighbour is the destination's router,
       and a mesh output at preference 1 or 2 is masked when that neighbour's
       onward link is dead, except for the turn between the mesh ports of
       (0,0).
     - system ``reach`` (diagonal case), router ``routes``, protocol models
     - written
   * - R2-2
     - Synthesis could merge the three copies of a triplicated flop and reduce
       the voter to a wire, and every planned check would still pass.
     - serious
     - Each copy and each voter is a module preserved through synthesis. The
       upset-injection run on the final netlist flips one copy of each
       triplicated bit.
     - upset-injection run
     - written
   * - R2-3
     - One upset in the single reset synchronizer cleared all three copies of
       the protected state, and one upset in the BIST start could overwrite
       every table.
     - serious
     - Each reset has three synchronizers whose outputs are voted, and the
       BIST start and run state is triplicated.
     - upset-injection run of the top (``make upset-top``), system ``resets``
     - written
   * - R2-4
     - The stored route result had no protection, so one upset could send a
       packet to the wrong core unnoticed.
     - serious
     - The stored entry keeps its check bits and is decoded again at every
       evaluation.
     - ``make upset-routes``: upsets in buffer entries change no pin; one in
       a VC's front copy moves flits by at most one cycle, as the
       specification allows (Protection against upsets), in 32 runs over all
       160 front-copy bits
     - written
   * - R2-5
     - The VC rule for entering packets put all fault-free traffic on VC1. One
       VC then carried every packet, which halved the throughput of a link.
     - serious
     - A packet keeps its VC. Only a VC1 packet that enters at a core or link
       port without a VC1 candidate moves to VC0.
     - router ``throughput`` and ``routes``, system ``throughput``
     - written
   * - R3-1
     - Each copy of THRESH was loaded only by a write. An upset in bit 2 of
       one copy stayed for the mission, hidden by the vote and the readback,
       and a later upset in the same bit of a second copy turned 4 into 0 and
       marked every mesh link dead. The 24-bit heartbeat limit collected upsets
       the same way.
     - serious
     - Each setting is a ``noc_tmr_reg``, whose copies reload the vote in every
       cycle that they are not written, so an upset lasts one cycle. The three
       copies share one voter, as every other triplicated register does,
       because a voter holds no state. No mismatch flag was added, since the
       copy is already repaired at the next edge.
     - upset-injection run of the top (configuration settings), and its held
       run with one copy of CONTROL, THRESH and HB_LIMIT wrong throughout
     - written
   * - R3-2
     - Three copies with the same input, enable and reset value were folded
       into one flop by synthesis, and the four maintenance groups, which load
       the same scrub request in the same cycle, into one group. The netlist
       bench and equivalence would still pass.
     - serious
     - Every copy is a ``noc_tmr_copy`` and every voter a ``noc_vote``, both
       ``keep_hierarchy``. The structure check of ``make upset-top`` counts the
       copies of each triplicated register in the netlist against the RTL. The
       resizer does not yet treat the copies as untouchable, so the check must
       also run on the final netlist.
     - ``make upset-top`` (structure and injection)
     - written
   * - R3-3
     - THRESH and the heartbeat limit are voted, but each link error counter
       and heartbeat counter and its comparator is single. An upset in bit 7
       of a link error count gives 128 or more, over THRESH = 4, and marks the
       link dead at both routers. An upset in bit 23 of a heartbeat count does
       the same to a core or link-controller port. Only DEAD_CLR revives it.
     - serious
     - Release 1.2 (a change made as an ECO of the released top): each count
       carries an even parity bit, and a count whose parity is wrong reaches
       no limit and restarts from zero. The heartbeat pin is sampled through
       three registers. Release 1.1 is built without it. Cases R5-1 to R5-5
       are the review of this change.
     - ``make counter-upsets`` (every flop, every cycle of a window, with
       the bounds), ``make eco-upset-top`` (system run test=counters, every
       counter flop), system run test=counters; the released RTL is the bad
       input of both upset targets
     - written
   * - R3-4
     - The clk_noc request synchronizer was a single flop pair. An upset of
       its output made a new rising edge, and the held access ran again, for
       example an interrupt clear that lost a newer event, a DEAD_CLR that
       revived a port marked dead since, or a BIST start that left all 20
       tables invalid.
     - serious
     - The clk_noc half is triplicated: three request synchronizers voted,
       and the access state of the port and of the register block in
       ``noc_tmr_reg``. The DEAD_SET, DEAD_CLR and BIST strobes act only in
       the cycle that the voted state marks. The held write flag is cleared
       once the access is answered, so a request that an upset in clk_cfg
       raises again repeats the last access as a read. A request must be
       sampled on two clk_cfg edges before it is captured.
     - upset-injection run of the top (configuration access state), system
       ``config`` (a request held for one clk_cfg edge starts nothing)
     - written
   * - R3-5
     - rst_cfg_n alone, asserted while the request is still in the clk_noc
       synchronizer, could clear the held address, data and write flag while
       clk_noc sampled them, and write a partly cleared value to all copies.
     - serious
     - Does not apply. The held fields have no reset and load only on capture
       (``always @(posedge clk_held)`` in ``noc_cfg_port``), and rst_cfg_n
       clears only the request, acknowledge and pin flops. The minimum length
       and the outcome of a reset in mid-access were already specified.
     - system ``resets`` (rst_cfg_n in each clk_cfg cycle of a write)
     - written
   * - R3-6
     - A lost access had no recovery path if the clk_noc side waited for a
       request that only rst_noc_n could clear.
     - serious
     - Does not apply. The request is a clk_cfg flop that rst_cfg_n clears,
       and the clk_noc side returns to idle whenever the voted request is low
       (``NOC_ACK: next_noc_state = request_seen ? NOC_ACK : NOC_IDLE``, as
       the single state did before). rst_cfg_n alone therefore frees the port.
     - system ``resets``
     - written
   * - R3-7
     - A plain register after the read mux would follow a counting event
       counter while ack is high, and clk_cfg could sample a torn value such
       as 0x1FFF between 0x0FFF and 0x1000.
     - serious
     - Does not apply. The added stage sits inside the event counters, ahead
       of ``access_rdata``, which loads once per access (``if (state ==
       STATE_READ)``), and the port's ``response`` loads once on
       ``access_done``. Both hold until the next access. The SDC already
       bounds every crossing path to 7.0 ns, below the synchronizer's delay.
     - system ``config``
     - written
   * - R3-8
     - The list of handshake outcomes was incomplete: an upset in the held
       address or data before clk_noc copies them writes the wrong register,
       a spurious request repeats a read as well as a write, and a stray
       acknowledge taken by the next request answers every later access one
       access early.
     - minor
     - clk_cfg takes an acknowledge only after it has seen it low in the same
       request, which ends the chain. Reads have no side effects. The
       outcomes of one upset in each handshake flop are listed in
       *PEWAUKEE-NOC interface*, section Configuration port. No parity was
       added to the held fields, because it needs a new status bit in a
       frozen register map. A wrong register or value from an upset in that
       window of a few cycles stays open.
     - none from the pins, which cannot raise a stray acknowledge
     - open
   * - R3-9
     - DEAD_CLR for a port in the cycle of its threshold crossing or timeout
       had no stated outcome, and a count left above THRESH would mark the
       port dead again.
     - minor
     - Already specified and built. A set wins over a clear, DEAD_SET and
       DEAD_CLR clear the counters of the ports they name, and a crossing is
       ignored in that cycle (``noc_fault_map``, set and clear masks). The
       heartbeat counters are held at zero while disabled (``if (!enable ||
       clear || toggled)``), so enabling starts them from zero. A limit
       written below a running count marks that port dead, which the
       interface now states.
     - system ``config``, ``faults`` and ``revive``
     - written
   * - R3-10
     - The extra read cycle can move the acknowledge across a clk_cfg edge,
       so a fixed latency in the specification or the bench would be wrong.
     - minor
     - The latency is given as a range, and the bench checks the order of
       the handshake, never its length.
     - system ``config`` and ``resets``
     - written
   * - R3-11
     - One reset synchronizer fed all three copies, so one upset in it reset
       every copy at once.
     - serious
     - Does not apply. Each reset already has three synchronizers whose
       outputs are voted (``u_sync_a`` to ``u_sync_c`` and ``u_vote`` in
       ``noc_reset_sync``), so an upset in one of them is outvoted.
     - upset-injection run of the top (reset synchronizers)
     - written

   * - R4-1
     - The first figures of the early clock mixed bases: arrivals with the
       5% late derate against a mean without it, which made the move look
       0.16 ns where it is 0.23 ns.
     - minor
     - The plan gives arrivals without the derate at all three corners, and the run
       record says which figures carry the derate.
     - run router-p10
     - written
   * - R4-2
     - The fault-map flops are port registers, so the sign-off check of port
       registers against their mean now has them as its worst case.
     - serious
     - Measured, 0.23 ns against the 0.5 ns bar in the functional mode; the
       plan states both.
     - sign-off ``clocks`` on router-p10
     - written
   * - R4-3
     - The plan judged the partition's skew against the 0.8 ns limit, which
       is a whole-die limit over both levels.
     - minor
     - The plan gives the partition's spread (0.19 to 0.30 ns) and leaves
       the limit to flat clock analysis.
     - ``make flat-clock`` on router-p10 and its top
     - written
   * - R4-4
     - The top balances its registers to the midpoint of the router view's
       earliest and latest sink, so the 21 early sinks pull the top's whole
       branch about 0.05 ns early, which costs hold on every path from the
       top into a router.
     - serious
     - Left in the flow and stated in the plan. Balancing to the router's
       mean sink arrival would remove it.
     - ``make flat-timing`` on router-p10 and its top
     - written
   * - R4-5
     - A single event on one early buffer reaches all three copies of a
       fault-map bit, because the flow groups the flops by position and the
       copies of a bit sit side by side. In router-p9 each of the five leaf
       buffers already carried all three copies of at least one bit.
     - serious
     - Fixed in the flow after router-p10: the partition's clock tree step
       groups the flops by copy, one buffer for each copy's seven flops, so
       that an event at that level reaches one copy. The tree above the
       early buffers is still shared, as the plan states.
     - the clock tree step's log, which names each buffer's copy, and the
       final database's sinks of each early buffer (router-p11, router-p12)
     - written
   * - R4-6
     - Hold from the early flops is tightest on the scan path to the next
       chain flop (+0.043 ns at the fast corner in both modes), and the
       scan shift simulation runs with ideal clock buffers, so it cannot see
       that skew.
     - minor
     - Shift hold rests on the sign-off hold check in the shift mode, which
       the run record quotes.
     - sign-off ``slack`` on router-p10
     - written

   * - R5-1
     - The parity bits and their trees add about 10,600 um2 to a band of
       739,000 um2, so the routed band would read about 56.6%, over the
       window of 56% that the floorplan check allows it, and the placed band
       about 51.1%, over 50%. The plan gave no band figure after the change.
     - moderate
     - The plan and the integration notes give the ECO's cells and band
       figure, measured on its layout: 57.5% routed. The window stands as
       the release's floorplan target, and the ECO's layout is reported
       against it as a miss with its cause: the growth is the function, not
       runaway repair.
     - ``make eco-floorplan-final`` (eco-p2; 57.5% again on eco-p3), a listed
       miss
     - written
   * - R5-2
     - An upset of the second heartbeat pin register in the cycle in which it
       takes a toggle hides that toggle. With HB_LIMIT = 4096 (its reset
       value) and a core that toggles every 3,000 cycles, the count runs on
       from the toggle before and marks the core dead 1,096 cycles later.
     - moderate
     - The pin is sampled through three registers, and the count restarts
       while either neighbouring pair differs, so a toggle is seen in two
       cycles and one upset cannot hide it. A pin that toggles every cycle
       still restarts the count every cycle.
     - ``make counter-upsets`` (pin registers in the cycles next to a
       toggle), ``make eco-upset-top`` (pin registers hit in toggle cycles)
     - written
   * - R5-3
     - With THRESH = 4 and an error in every cycle, an upset of bit 0 in the
       cycle in which the count reaches 4 loses that cycle's error too, and
       the link is marked after 10 errors instead of 5, THRESH + 1 more.
     - minor
     - The interface states THRESH + 1 more errors.
     - ``make counter-upsets`` (bound of each flop kind, seen to fail one
       error tighter)
     - written
   * - R5-4
     - A THRESH or HB_LIMIT written below a running count marks the port in
       the next cycle. An upset of that count in the cycle in which the new
       limit takes effect restarts it, and the port is marked only when the
       count reaches the new limit again.
     - minor
     - The register map and the fault map section of the interface state
       the exception.
     - ``make counter-upsets`` (limit written below a running count, with a
       flip in every cycle around the write)
     - written
   * - R5-5
     - The integration notes still said that one counter upset can mark a
       healthy port dead, the heartbeat comment gave one HB_LIMIT as the
       worst delay where HB_LIMIT + 1 cycles is measured, and the plan's gate
       counts did not add up to the synthesized cost.
     - minor
     - Text corrected, with the cost of each counter synthesized alone and of
       the flat top.
     - none
     - written
   * - R6-1
     - A core or link peer lowers its ready in cycle c while a single-flit
       packet A sits in the grant register. E6 took A because the port was
       up in cycle c, so A left in cycle c+1, which both ends count as down.
       The allocator had closed A's packet at the grant, so A was neither
       delivered nor counted, and a tail sent then arrived behind a poisoned
       close without a count.
     - serious
     - E6 takes a grant only while the port is up and ``up_next`` is high,
       so no flit leaves in a down cycle, and a cancelled flit's packet is
       dropped and counted once.
     - router ``ports`` (its ``fall`` part)
     - written
   * - R6-2
     - Both ends of a mesh link are marked dead in the same cycle. The last
       granted flit left in the first cycle with ``P_ready`` low, reached the
       far router one cycle later through the link's register stage, and was
       dropped there, because that router's own ``P_ready`` had fallen at
       the same time. Neither router counted it.
     - moderate
     - ``P_ready`` falls one cycle after a dead mark stops the grants (three
       cycles after ``fault_dead`` changes at the pins), so the last flit
       leaves while both ends still count the link as up.
     - router ``ports`` (its ``closes`` part, with dead marks), system
       ``updown``
     - written
   * - R6-3
     - The bound on the owed discard pulses: packets cut with no flit left
       and cancelled tails need no entry. Two front closes with ``DEPTH``
       heads behind each, the output marked dead and a peer sending orphan
       tails leave 2 x ``DEPTH`` + 2 pulses owed, 12 at ``DEPTH`` = 5, more
       than the stated bound of the buffered packets.
     - minor
     - The count has 4 bits and saturates, and the plan gives the bound of
       2 x ``DEPTH`` + 2.
     - router ``ports`` (its ``cuts`` part, two discards at once) and
       ``make owed-bound``: 34 discards at one input leave 12 owed after the
       last one, and 34 pulses come out. Its bad input, the count narrowed
       to 3 bits, loses 5 pulses.
     - written
   * - R6-4
     - The protection table did not list the closing marks or the count of
       entries to announce. One upset that clears the closing mark of a cut
       packet leaves that packet open at the next router, whose output VC
       then stays owned until its port goes down.
     - moderate
     - The closing marks and the count are triplicated and voted like the
       other flow-control bits. The owed discard count stays single like
       the event counters, because an upset there only adds or loses pulses.
     - ``make upset-router``
     - written
   * - R6-5
     - The heartbeat pins: a core heartbeat must run round its router to the
       band (about 2 to 2.5 mm, against 1.43 mm from the corner), the plan
       did not say at which end of the group the pin sits, and the west
       margin still counted the heartbeats among its wires (116 where 98
       remain).
     - minor
     - Each heartbeat pin sits within 12 um past the end of its port's
       group with more free edge, and the west margin counts 98 wires. A
       first trial (top-p15) missed hold because the tree builder clustered
       clock gates at both ends of the band on one leaf. The top's tree now
       holds the gates' clusters to the registers' 60 um (top-p16).
     - top floorplan check and its bad case (heartbeat reach), top-p16
     - written

The review also recomputed the following and found them sound: the six-cycle
head path and four-cycle body path, the SRAM read stage at the slow corner, the
sizes of both codes, the acyclic channel graphs of both VCs with and without a
single dead link, the port sides in all four orientations, pin counts against
edge lengths, the partition area at 46% and the square die, the port budgets of
2.96 ns, 3.7 ns and 18 ns, and the split of the 2% drop into 0.7% and 0.9% at
the workload's own power.

The review of the parity change also worked these cases and found them sound:
the parity update over every 24-bit and 8-bit count (a SAT proof, which failed
as it should on a wrong update), every flop of a healthy heartbeat monitor
upset in every cycle around two toggles, a clear, an enable edge and a limit
write, the worst delay of a stopped heartbeat (HB_LIMIT + 1 cycles), every
flop of a healthy link, DEAD_SET, DEAD_CLR, enable and reset loading zero into
both count and parity, THRESH = 0 and HB_LIMIT = 0, and the readings of
LINKERR, IRQ_STAT, DEAD and the event counters after an upset. It also timed
the released paths that the change lengthens and found no violation there,
with the caveat that the new cells' placement had to be timed again.

