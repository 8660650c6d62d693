top-p20: a buffer on the BIST enable vote for flat timing
=========================================================

``make top-backend`` at ``ce1bff4``, in top-p19's build: only the ECO's path
round (``11_eco_paths``) and the stages after it ran again. The router is
router-p16, unchanged.

Cause
-----

Flat timing of release 1.4's first layouts (router-p16 and top-p19) missed
setup by 0.028 ns on three endpoints, the output registers ``tx_flit`` of
router (0,1) and (0,0), from the top's BIST state vote::

   8    0.177    1.150    0.906    5.214 ^ u_bist.u_state.u_vote/_18_/Y (sg13g2_a21oi_2)
   5    0.331    0.260    0.538    5.752 ^ wire4070/X (sg13g2_buf_8)
   6    0.063    0.210    0.584    6.337 ^ u_router_01/input20793/X (sg13g2_buf_2)
   ...
                                    -0.028   slack (VIOLATED)

At the top the same path ends at the router's ``bist_en`` pin, where the
router's timing view gave it +0.415 ns. The view's setup arc from
``bist_en`` is 3.097 ns; flat timing needs about 3.63 ns from the same pin to
the same register. The view's arcs carry no OCV derate and were measured at
the router's own input slew, while the pin sees 0.435 ns here. The top's path
round took only paths within 0.05 ns of failing, so it never saw this one.

Fix
---

The path round now gives a buf_4 to every non-buffer gate that slews past
0.4 ns on a path into a router pin within 0.5 ns of failing
(``flow/noc_top/eco_paths.tcl``). On top-p19's routing this finds one gate,
the vote above; at 0.6 ns it still finds only that one.

The first try of the round was stopped in detailed routing. It rerouted 1,207
nets, because a router whose ``bist_en`` pins had changed net counted as a
changed cell and all of its pins' nets were taken. A router does not move, so
now only its pins whose net changed are routed again: 21 cells changed and 34
nets were rerouted.

Results
-------

============================== ====================== ======================
                               top-p19                top-p20
============================== ====================== ======================
path round                     6 buf_4, 24 nets       7 buf_4, 34 nets
largest legalization move                             7.6 um
flow's timing, setup / hold    +0.150 / +0.035 ns     +0.150 / +0.034 ns
detailed-route violations      0, antennas 0          0, antennas 0
sign-off, setup / hold         +0.14974 / +0.029364   +0.14993 / +0.026986 ns
flat timing, setup (func slow) -0.028 ns, 3 endpoints +0.014 ns
flat timing, hold (func fast)  +0.002 ns              +0.001 ns
============================== ====================== ======================

The full sign-off run (``signoff run signoff/noc_top.toml -j 6``, not
``--release``) ended SIGNOFF PASS with 31 checks, its level check reading
router-p16's release run. IR 0.739%, 390.1 mW, mutants 26 of 30 and 16 of 20,
and the record check within its bands on every figure. The release run on
the same layout failed on the mutant check alone, 25 of 30, and its own checks
are listed with it (``runs/release-1.4.rst``). Its worst setup path
is now the fault map's threshold compare, and its worst hold the pin
``core6_rx_flit[38]`` into router (1,1) at the fast corner.

Flat setup is now limited inside a router (+0.014 ns, a dead-mask copy into
the link input's state), as in router-p16's own run. Hold of the same flat
run is +0.001 ns at the fast corner, on ``core6_rx_flit[38]``; it was 0.002
ns on top-p19. Sign-off reads that pin 0.027 ns better through the view.

The layout is ``runs/pictures/top-p20_final.png``, its band
``runs/pictures/top-p20_band.png``.
