top-p6: designed paths out of the band, tried on top-p5's netlist
================================================================

top-p5 missed setup by 2.078 ns at the slow corner on 313 endpoints, with 88
pins over the slew limit and 23 over the capacitance limit. Its global-routing
stage shows where they came from: repair put buffers on Steiner points over
the routers, and the legalizer then moved them up to 704 um::

   max displacement          703.6 u
   worst slack max -1.646    (after legalization; -0.177 before it)

Classified by net class, top-p5's sign-off misses were:

============================================== ========== ============
net class                                      endpoints  slew pins
============================================== ========== ============
table engine and fault map toward the routers  264        6
corner pins (configuration, test, heartbeat)   21         10
inside the band (event read mux and others)    29         72
============================================== ========== ============

These trials ran the new placement and routing stages on top-p5's netlist
and router views in a scratch folder, to judge them at placement and global
routing before the full run (top-p7).

Every net from a corner pin now gets sg13g2_buf_4 repeaters in the west margin
before any repair, every 450 um from the band's edge down to the pin, and is
kept from the resizer, so that no Steiner point of those nets lies over a
router. Cells that global placement leaves outside the band (the
configuration port's output flops by their pins, tie cells over the routers)
are moved to the band's edge, repair buffers are placed by an incremental
global placement, and every legalization prints its largest move.

======================================== ============= =============
figure                                   top-p5        top-p6
======================================== ============= =============
largest legalization move, placement     not printed   39.5 um
placed setup WNS (slow, ideal clocks)    not kept      +0.063 ns
largest move at global routing           703.6 um      40.1 um
global routing overflow                  0             3, then 0
======================================== ============= =============

Three things went wrong on the way, and each changed the flow:

* The first trial stacked the repeaters of all 101 nets in ten columns of the
  60 um margin, and global routing overflowed by 3 units where they enter the
  band (capacity 5 and 17, usage 6 and 18 at x = 21 to 57 um, y = 1411 um).
  A region adjustment to give the margin more tracks only lowered its
  capacity (5,058 units of overflow), because the adjustment removes tracks.
  Each net now takes its own x across the lane, and the overflow is 0.
* Antenna repair at global routing inserted 12 jumpers and then stopped on
  congestion (GRT-0232). It now inserts diodes only. A check of the routes
  showed why the corner runs need them: a 450 um segment leaves a 370 um
  Metal2 piece on the next repeater's gate, a cumulative ratio of 234 against
  the kit's 200.
* Antenna repair could not put a diode on a corner run while the run was kept
  from the resizer (ODB-0373), so the runs are released after timing repair.

The scan shift paths got setup repair at the clk_noc period, which no mode
times; their setup is now left out of the flow's repair, so that hold repair
is not refused for them.
