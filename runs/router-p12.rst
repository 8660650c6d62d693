router-p12: diodes at the input ports with long wires inside
=============================================================

top-p13, built on router-p11's views, failed its antenna check on the
routers' ``meshy_rx_flit[34]`` input at two routers (303.17 and 255.39
against 200 on the top's Metal2 stub at the pin). This run removes the
cause inside the router.

Diagnosis
---------

The router's abstract gives each input the gate area that the router's own
largest cumulative ratio leaves free (``flow/common/abstract_antenna.tcl``),
because OpenROAD reads one gate area for a pin and none of a pin's
per-layer values. Inside router-p11, ``meshy_rx_flit[34]`` (pin at
(900.38, 1390.32) um) runs to its hold buffer ``hold25933`` at
(953.76, 1338.12) um, on Metal3 (96.0 of ratio) and Metal4 (89.0), and reads
187.12 at Metal4 with no diode. Its abstract gate area was therefore
0.007032 um² for the buffer's 0.1092, and the top had 12.9 of 200 left for
its own wire: any Metal2 stub of more than about half a micron at the pin
broke the rule at the top, whatever diodes the top put beside it, unless one
joined the stub itself. 23 of the router's 320 inputs read over 100 inside,
meshy_rx_flit[18] next at 143.8.

Changes
-------

- ``flow/noc_router/antennas.tcl``: each input port whose net reads over 100
  on an unprotected layer gets an sg13g2_antennanp beside its pin inside the
  router, placed with every other cell locked, before the antenna stage's
  detailed routing.
- ``flow/common/abstract_antenna.tcl``: a layer where a diode inside the
  block protects the gates (OpenROAD's required ratio is then above the plain
  200) adds nothing to the input's own ratio, since the top's wire on the pin
  joins the same diode. Inputs without a diode keep the figure they had.

Result
------

The router's stages through the ECO are router-p11's (the build of the clean
checkout at ``e2d0b92``, copied with its content stamps); ``make
router-final`` at ``a8d7f28`` reran the antenna stage and the final views
only. The antenna stage put 40 diodes beside SRAM inputs, as in
router-p11, and 23 beside input ports (ratios 100.3 to 187.1); one repair round after
detailed routing added 2 more, and the stage ended with no routing or
antenna violation. In the top's abstract, meshy_rx_flit[34]
now reads 2.10 inside (its unprotected Metal2) and gets a gate area of
0.108053 um², and the largest own ratio left is core1_rx_flit[26]'s 101.42 (119.2 before
its diode, which protects only the layers from the one that joins it), which
leaves the top 98.6 of 200. The antenna stage, the final views, the GDS
and the picture took 13 min.

The router's sign-off run on this layout (6 threads, 42 min, with
``--record``, since the layout's figures moved from those recorded for
router-p10), side by side with the top's build:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2136 s
           note: nothing fails under the pending row noc_router:mutants in signoff 1.6d: remove the row if its fault is mended
   PASS  drc          3 of 3 items passed, 2490 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS noc_router: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.045 ns at the slow corner, hold +0.036 ns at the fast one, 83.5 mW,
port skew 0.228 ns, clock skew 0.303 ns, utilisation 59.7%, no DRC
violation, 5,508 excepted endpoints. The mutant check decided survivor 28
this time (proved equivalent, 26 of 30), as it did in 1 of the 9 runs
before since ``988b775``: its ``tool:`` row in ``signoff/pending`` stays,
since the next run may leave it undecided again. The record check was not
applicable in a run with ``--record``; the recorded figures are committed in
``runs/signoff.csv``.

.. image:: pictures/router-p12_final.png
