signoff-p4: the top on top-p10
==============================

The sign-off command ran whole on top-p10 (commit ``1e39db3``), with
``--record``, against the router's run on router-p8 (signoff-p2, SIGNOFF OPEN
on the mutant bar alone). The router was not run again: none of its inputs
changed.

Top::

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN noc_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

=================================== =============== ===============
figure                              signoff-p3      signoff-p4
=================================== =============== ===============
top setup, slow                     +0.218 ns       +0.056 ns
top hold, fast                      +0.034 ns       +0.043 ns
top pins over slew / load limits    0 / 0           0 / 0
top power over the window (mW)      381.0           380.9
top IR drop (worst rail)            0.721%          0.718%
top cell area (um2)                 435,236         429,452
clock arrival at the top's          3.493 / 2.248 / 3.437 / 2.204 /
registers, slow / typ / fast (ns)   1.562           1.529
band, placed / routed               50.4% / 56.0%   49.6% / 55.3%
=================================== =============== ===============

The worst setup path is ``u_registers.link_index[1]`` to
``u_events.g_router[1].held[29]`` (see top-p10). Own checks on this layout
are in the release record.

.. image:: pictures/noc_top_paths.png
