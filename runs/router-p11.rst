router-p11: one early clock buffer for each copy, and diodes at more SRAM inputs
================================================================================

router-p10 left two items open: each of its three early clock buffers
carried all three copies of some fault-map bits (design review, case R4-5),
and the own strict antenna check read 201.8 on two gates inside meshx's SRAM
(signoff-p7). This run changes the flow for both and rebuilds the router from
an empty build.

Diagnosis
---------

- R4-5: the clock tree step grouped the 21 fault-map flops west to east, and
  the three copies of a bit sit side by side, so one event on one early
  buffer could clock all three copies of a bit wrongly at once, which the
  vote cannot correct.
- Antenna: the gates at (1290.93, 683.88) and (1290.93, 685.48) um in
  router-p10's GDS belong to meshx's ``A_ADDR[2]``, whose pin is at
  (1290.895, 737.86) um. On router-p10's final database OpenROAD read that
  net at 111.1 on an unprotected metal layer (``check_antennas -verbose``,
  the antenna stage's own reading), under the stage's threshold of 150 for an
  SRAM diode; the kit's deck, with each diode counted from the layer that
  joins it, read 201.8. In router-p9 the two had differed by 1.27 times
  (224.4 against 176), here by 1.82 times. Of the 900 SRAM inputs, 34 read
  over 75 and 54 over 60.

Changes
-------

- ``flow/noc_router/cts.tcl``: the early flops are grouped by feeding net
  and by copy (``g_fault[k]``), one sg13g2_buf_16 for each copy's seven
  flops, at the group's centre. The plan's clock section and case R4-5 say
  so.
- ``flow/noc_router/antennas.tcl``: an SRAM input gets a diode beside its pin
  where OpenROAD reads its net over 75 on an unprotected layer, in place of
  150, which leaves the deck under 137 at the factor of 1.82.

Result
------

``make router-final`` from a clean checkout of commit ``e2d0b92`` with
``build/`` empty built the router in 72 min (4 threads, detailed routing at
8); ``make signoff`` then continued in the same checkout at ``0f395cb``,
which changes no input of the router's stages. Flow figures at the slow
corner:

=============================== ====================== ======================
figure                          router-p10             router-p11
=============================== ====================== ======================
global routing WNS / TNS        -0.126 / -1.09 ns      -0.126 / -1.08 ns
ECO round 1, repair's figure    +0.062 ns              +0.057 ns (5 resized,
                                                       26 hold buffers)
ECO round 1, extracted after    +0.059 ns, hold +0.025 +0.053 ns, hold +0.027
nets routed again by the ECO    301 and 10 changed,    233 of 61 changed
                                about 1,200 at pins    cells, 1,087 at pins
SRAM diodes                     11                     40
detailed-route violations       0                      0
=============================== ====================== ======================

OpenROAD's antenna repair added 121 and 4 diodes at global routing and 32
and 2 after detailed routing.

The clock tree step's log and the final database name each early buffer's
sinks: ``early_clkbuf_0`` clocks ``g_fault[0].u_copy/q[0..6]``,
``early_clkbuf_1`` copy 1 and ``early_clkbuf_2`` copy 2, all three fed from
``clknet_4_13_0_clk_noc_regs`` and placed within 8 um of each other at
(755 to 760, 1353 to 1361) um.

The own strict antenna check on this GDS (``tests/antenna/strict.py``, 2
threads, run on the build of this checkout as soon as the GDS was written):
no gate over the limit, ANTENNA-STRICT PASS.

The router's sign-off run in that ``make signoff`` (6 threads, 53 min):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2229 s
   PASS  drc          3 of 3 items passed, 3175 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 5508, recorded as 5512 (within 0.02)
   SIGNOFF FAIL noc_router (not signed off): 27 passed; failed: record; open: mutants

Every check of the layout passed: setup +0.045 ns at the slow corner, hold
+0.036 ns at the fast one, 83.5 mW, port skew 0.228 ns, clock skew 0.303 ns,
utilisation 59.7%, no DRC violation. The mutant check left survivor 28
undecided again (25 of 30), under its ``tool:`` row. The record check failed
on the count of excepted endpoints, which is back to router-p9's 5,508: the
repair diode on the ``pos_x`` and ``pos_y`` fan-out that router-p10 had is
not in this layout. The figures were not recorded on this layout, since
router-p12 (the next record) changed it before the top was signed off.

``make signoff`` was stopped after this step: the top built on this
router's views (top-p13) failed its antenna check on one router input, and
the router was changed again (router-p12). The top's sign-off, the own
checks after it and the survivor check of the netlist chain did not run in
this ``make signoff``; the chain's ``upset-router``, ``upset-routes``,
``upset-top`` and ``xcheck`` passed.

.. image:: pictures/router-p11_final.png
