Protocol models
===============

Credit flow, wormhole ownership, the dateline and the dead-port rules are the
network's protocol. We check them in two Murphi models with rumur, one at the
level of messages over the whole 2x2 mesh and one cycle by cycle through a single
router. ``make model`` in ``model/`` generates each verifier, compiles it and runs
it with a limit of five minutes. The target fails if any run reports an error,
crashes or does not finish. Generated C and binaries go to ``build/model``.

Message model
-------------

``model/noc_messages.m`` holds the four routers, each with two VCs on three
ports: the two mesh ports and one local port that stands for the core and link
ports. Cores inject packets with any destination router, VC and length, up to a
fixed number per run, and accept every flit at once. Each direction of a mesh link
is one in-order channel for the flits of both VCs, as the mesh stage is, and the
credit pulses are messages counted per VC. Delivery of any message may be delayed
without limit, so every interleaving of flits, credits and faults is explored.

The route tables are built from the reference rule. A local output whose router
is the destination, and a mesh output whose neighbour is the destination, have
preference 3. Any other mesh output that has a path to the destination, the
three-hop detours included, has preference 1 if that path crosses router (0,0)
between its mesh ports and 2 otherwise. In the tables of the two mesh inputs of
router (0,0), the turn to the other mesh port is always preference 1. Candidates,
the turn table, the onward mask ``fault_far`` (not applied to that turn) and the
VC rule follow the routing section of the interface specification, and a head
takes the first free candidate in port order.

Any one of the four mesh links can die at any point. It is marked dead at both
routers and in the onward masks of all routers in the same step. The senders zero
their credits and drop the rest of an open packet, the receivers close an open
packet with a poisoned tail that takes no buffer entry, and flits and credits in
flight on the link are lost. In the runs with revival the link can come back
once, and each receiver then announces its free entries as credit messages. In
the close run the link that came back can die a second time, so that a packet is
cut while the close of an earlier packet still waits in the same VC.

The model checks the following, and any message that a state does not expect is
an error:

* An output VC carries one packet from head to tail. Every receiver and core
  checks that a body flit belongs to its open packet and follows the previous
  index.
* A packet delivered to a core is complete, or ends with a poisoned tail, and
  reaches the core it was sent to.
* A packet is lost only if a link died after it entered the network. With no
  fault nothing is lost.
* Every cut packet gets exactly one closing tail, after the last flit that its
  receiver had stored.
* A packet is never overtaken by a later packet of its source and VC that has
  followed the same path.
* Credits stay between 0 and DEPTH, no buffer overflows, and on every live link
  the credits held, the credits in flight, the flits in flight and the occupied
  entries add up to DEPTH.
* The network drains. In every reachable state either some flit or credit can
  still move, or all packets have been delivered or lost, no close is waiting,
  every output VC is free and every live output holds DEPTH credits.

Pipeline model
--------------

``model/noc_pipeline.m`` is one router clocked edge by edge, with the core inputs
``core0`` and ``core1`` and the outputs ``meshx`` and ``meshy``. One rule is one
rising edge of ``clk_noc``. In it the sources present a flit or nothing, and at
most one other event happens: a credit pulse from a receiver, a port-B write to
the route table of ``core0``, or the death of an output.

The stages follow the router pipeline of the plan. E1 captures the pins. E2
writes the buffer and, for a head, reads the route table. E3 registers the SRAM
data beside the data of any port-B write applied at the E2 edge. E4 stores the
route result with the head's own buffer entry. E5 evaluates the stored result
against the dead mask, checks ownership and credits and arbitrates round robin,
first between the VCs of an input and then between the inputs of an output. E6
registers the granted flit. A credit pulse for every granted or discarded entry
leaves in the cycle after the E5 edge. The only bypass is the port-B write data at
E3, and lookups never stall.

Besides the properties of the message model, the pipeline model checks that:

* the route result stored with each head is the entry for that head's
  destination as it stood at the head's lookup edge, with several heads queued
  in one VC,
* the source's credits, the flit at E1, the entries in use and the credit pulse
  on its way add up to DEPTH for each input VC, so one credit comes back per
  granted entry,
* a head that is never held up reaches E6 five edges after its E1 capture (on
  ``P_tx`` six cycles after it was presented), and a body flit three edges after
  (four cycles).

Runs and results
----------------

The table lists the runs of ``make model`` with 4 threads. Every run printed
"No error found". The whole target took 17 min 56 s of wall time, of which about
5 min went into compiling the generated C.

================= ===== ======= ======= ========================== ========= ======
run               DEPTH packets flits   faults                     states    time
================= ===== ======= ======= ========================== ========= ======
messages-traffic  2     2       1 or 2  none                       743,195   26 s
messages-fault    2     1       1 or 2  one link dies, may revive  994,577   37 s
messages-pair     1     2       1 or 2  one link dies              6,975,894 260 s
messages-revival  1     2       1       one link dies, may revive  5,961,101 259 s
messages-close    1     2       1 or 2  H0 dies, may revive and    4,093,849 168 s
                                        die again
pipeline          2     2       1 or 2  one output dies, one       354,880   30 s
                                        port-B write
================= ===== ======= ======= ========================== ========= ======

The pair and revival runs are within 15% of the five-minute limit.

DEPTH 1 is used where two packets meet a dead link, because at DEPTH 2 those runs
did not finish in five minutes. At DEPTH 1 a 2-flit packet still spans two
buffers and holds its output between them, so requests for one output VC still
collide, and a receiver close still meets both an empty and a full buffer.

The close run is cut down further. Only the cores at router (0,0) send, and only
H0 dies, once before and once after its revival. Its second cut can then meet the
close of the first packet still waiting at the front of the VC at (1,0), with the
second packet's head stored behind that close. With every core sending, any link
able to die and a second revival, the run was stopped after 885 s at 25.6 million
states, with no error up to then. With only the second revival added to the
limits above, it finished clean at 10.3 million states in 385 s.

What the models leave out
-------------------------

Three packets in flight did not fit in five minutes in either model. A cyclic
deadlock in the 2x2 ring needs four blocked packets, so the runs cannot show one,
and freedom from cyclic deadlock rests on the acyclic channel graphs of the plan.
What the runs do show is that no ownership, credit or close leaks a resource.

Both models leave out bit errors, SEC-DED, triplication and voting, reset of one
clock domain, BIST, the two-cycle delay of ``fault_dead`` and ``fault_far``, and
fairness (any arbitration order is allowed in the message model). The message
model merges ``core0``, ``core1`` and ``link`` into one local port, takes cores and
link controllers as ideal, lets only mesh links go down and only one at a time,
and starts each run with the credits of the reset announcement already counted.
The pipeline model has no VC change, turn rule or dead input, ``core1`` sends on
VC0 only, each source has one open packet at a time, and the port-B write has a
fixed value per entry.

Decisions taken to write the models
-----------------------------------

The models rest on these choices. The RTL must make the same ones, or the models
have to change.

#. A candidate is free when its output VC is not owned and holds a credit, so a
   head with several candidates at one preference takes the first one with a
   credit.
#. A receiver closes an open packet with a new poisoned tail that takes no buffer
   entry. The tail leaves right after the newest stored flit of the packet, or
   next when none of its flits is left in the buffer. A new head on the same VC
   is stored behind a waiting close as usual. Each cut packet gets its own close,
   in the order of the cuts, also when a second packet is cut while the first
   one's close still waits. The free entries announced on revival are therefore
   exact.
#. A sender whose output dies keeps the output VC owned while it drops the rest
   of the packet, and releases it with the dropped tail. Every dropped or
   discarded flit frees its entry and returns a credit like a granted one, using
   the input's E5 slot.
#. A revival finds the link's channels empty. A configuration write takes far
   longer than a mesh stage, so nothing from before the death is still in flight.
#. A body flit that reaches a mesh receiver with no open packet is an error. The
   sender's drop rule means that it cannot happen, so the receiver's "discard
   until the next head" rule never acts on a mesh link.
#. An SRAM read that meets a port-B write to the same entry at the same edge
   returns the old entry, and only the E3 bypass supplies the new one.
#. A flit counts as held up when its own pipeline had it ready at E5 and it was
   not taken. A body flit that waits behind its own head counts as held up.

Findings and bench cases
------------------------

The first runs of the models, with the order and latency checks in their plain
form, found three counterexamples. They show where the plan and the interface
specification promise more than the design gives, and the checks now test what
the design does give. A fourth came from the onward-mask rule as the interface
specification first stated it, and that rule has since been corrected. Each is a
bench case to add.

#. Packets of one source and VC can overtake each other between routers (0,0)
   and (1,1), because both minimal paths have preference 2 and a head takes the
   first candidate with a credit. The fault-free run found it in 121,473 states:
   a 2-flit VC0 packet took ``meshx`` and used both credits, and a 1-flit VC0
   packet to the same core behind it took ``meshy`` and arrived first. Bench case:
   core0 sends a 5-flit VC0 packet to core6 and at once a 1-flit VC0 packet to
   core6, while link2 holds the ``meshy`` output of ``u_router_10`` on VC0 with a
   long packet to core6. The second packet must leave on V0, and the scoreboard
   must accept both orders and see both packets complete.
#. Packets of one source and VC can overtake each other across a link death. The
   run with two packets and faults found it in 16.8 million states: a 1-flit VC0
   packet from a core at (0,0) to a core at (1,0) crossed H0, H0 died, and the next
   packet took the detour through (0,1) and (1,1) and won the core output first.
   Bench case: core0 sends a 1-flit VC0 packet to core2 while link2 holds core2's
   output with a long packet, then H0 is marked dead through DEAD_SET, then core0
   sends a second 1-flit VC0 packet to core2. Both must arrive, in either order,
   and nothing is counted as discarded.
#. With the onward mask applied to the mesh-to-mesh turn at (0,0), as the
   interface specification first had it, a packet sent after a link died was
   discarded. The model found it in 10,713 states with V1 dead: a VC0 packet from
   a core at (1,1) to a core at (1,0) took the detour through (0,1) and (0,0), and
   at (0,0) the turn to ``meshx``, marked 1, was masked because the onward link of
   (1,0) is V1. The interface specification now exempts that turn, and the runs
   above use the exemption. Bench case: mark V1 dead, then send one VC0 packet
   from each of core6 and core7 to core2, core3 and link2. All must arrive and
   none may be counted as discarded.
#. A body flit takes four cycles only if it arrives three or more cycles after its
   head, since a body can't pass its head, which spends two more cycles in lookup. A body
   presented one cycle after its head leaves six cycles after it was presented,
   and one presented two cycles after leaves after five. The pipeline run found
   the second case in 78,785 states. Bench case: on an idle router, send 2-flit
   packets with the body 1, 2 and 3 cycles behind the head, and expect the body on
   ``P_tx`` in the cycle after edge max(s+3, h+6), where s is the body's sample
   edge and h the head's. The latency rule of the interface specification needs
   the same correction.

With the E3 bypass taken out, the pipeline model reports a wrong route result
after 3,709 states, so the route check does catch a lookup that meets a port-B
write.
