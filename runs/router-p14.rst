router-p14: the router on the port patch with the registered tail cut
=====================================================================

``make router-final`` on the patched sources at ``9d08672`` and the router ECO
of ``2eea310``. Against router-p13 two things changed.

The output unit now registers the granted tail and its source without the
port's state, and reports a tail that E6 did not take one edge later
(``tail_granted && !tx_valid``). The report that router-p13 carried from the
peer's ready pin through ``send`` into the discard count now starts at flops,
and the input unit adds it to the owed discards directly. The discard still
comes one cycle after the cut, as before.

The ECO sizes up any buffer that drives an SRAM input above 0.50 ns on the
extracted wires. In router-p13 the maintenance port's write enable reached
three SRAMs from one buf_4 over 0.31 pF of routed wire (0.68 ns against the
SRAM's 0.5952 ns). The first ECO round of this run sized seven drivers:

.. code-block:: text

   eco: u_table_core1.u_sram/B_ADDR[7] slew 0.735 ns, place19249 sg13g2_buf_2 to sg13g2_buf_16
   eco: u_table_core1.u_sram/B_DIN[7] slew 0.586 ns, place19169 sg13g2_buf_4 to sg13g2_buf_16
   eco: u_table_meshx.u_sram/B_DIN[7] slew 0.574 ns, place19170 sg13g2_buf_1 to sg13g2_buf_16
   eco: u_table_link.u_sram/B_DIN[9] slew 0.516 ns, driver hold26443 sg13g2_dlygate4sd3_1 left

Stages
------

================================ ===================== ======================
stage                            router-p13            router-p14
================================ ===================== ======================
synthesized cells                44,158                44,070
placed, setup WNS                0.000 ns              0.000 ns (+0.135 at
                                                       the last repair)
after the tree, setup / hold     -0.030 ns             0.000 / 0.000 ns
global routing, setup WNS / TNS  -0.157 / -5.15 ns     -0.051 / -0.30 ns
first ECO round, extracted       -0.117 ns             +0.034 ns, hold -0.101
second ECO round, extracted                            +0.050 ns, hold +0.028
final database, flow's timing    -0.108 ns             0.000 / 0.000 ns
================================ ===================== ======================

The layout is ``runs/pictures/router-p14_final.png``.

Sign-off run on this layout
---------------------------

``signoff run signoff/noc_router.toml -j 6``:

.. code-block:: text

   PASS  lock, design, size, structure, crossings, placement, equiv, electrical,
         slack (42 of 42), corners, antenna, rtl, lvs
   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 54828 loaded nets have no or partial parasitics
              (unrouted or open?): net17052

LVS passes, so the net is joined in the layout. In the flow's own extraction
of ``final.odb`` the same net has one load pin (``_25277_/A1``) on a node of its
own, joined by a 20 ohm via resistance to nothing else, although the wire
has a via on that pin. No check of the flow looked for it.

Of the other checks, the goals and record checks failed and the mutant check
stayed open on its ``tool:`` row (25 of 30):

.. code-block:: text

   FAIL  goals        2 of 3 items passed
         fail die_area_um2: 2.0619e+06 (at most 2.0592e+06)
   FAIL  record       18 of 19 items passed
         fail excepted_endpoints: 5036, recorded as 5508 (within 0.02)
   SIGNOFF FAIL noc_router (not signed off): 26 passed; failed: parasitics, goals,
         record; open: mutants

The floorplan derived the outline from the synthesized area at 46%, so the
patch's cells widened it by 1.92 um to 1482.24 um, where the outline is fixed
at RTL freeze (router-p13 had the same width). The floorplan now takes the
fixed outline from the settings and reports the utilization that the patched
cells reach (46.1%). The record check compares the run with the last recorded
release run, whose exceptions covered more endpoints. Setup and hold passed at
every corner (+0.048 ns and +0.025 ns), DRC, LVS, antennas, IR drop, power
(84.8 mW), gate-level simulation and coverage passed.

A new stage after the antenna repair routes again each net that the
extraction (in a session of its own) reads open, with the port and SRAM nets
as in the ECO, and the final stage now stops when its extraction has such a
net (``scripts/spef_opens.py``, with ``make router-opens-bad``). On this
layout the stage rerouted net17052, and the final extraction read all 54,828
nets joined, with 0.000 ns setup and hold in the flow's timing. That layout was
not signed off, because the outline fix needs a new run from the floorplan
(router-p15).
