router-p7: timing ECO on the routed router
==========================================

router-p6 was extracted at -0.602 ns (TNS -39.5 ns) against -0.354 ns at global
routing, because a few gates drove routed loads several times their estimates.
``eco.tcl`` repairs on the database's own extraction, then routes every signal
net again along the updated global routes, and ``antennas.tcl`` repairs the
antennas that the new wires break.

Three attempts were needed:

========================================= ================= =========================
repair on the extracted wires             before reroute    after reroute, extracted
========================================= ================= =========================
repair_design, setup with buffering, hold 0.000 ns          -0.953 ns, TNS -551 ns
setup resizing only                       crash (signal 11) none, the resizer crashed
setup resizing only, no buffer removal    -0.041 ns         -0.460 ns, TNS -7.97 ns
========================================= ================= =========================

In the first attempt, repair_design added buffers whose nets had no
parasitics, and sized them for no wire::

     8    0.191    1.203    0.924    3.567 ^ fanout24995/X (sg13g2_buf_1)

A placement estimate for the changed nets cannot be mixed with the read SPEF
(EST-0104), so the ECO now only resizes cells for setup, and adds hold buffers.
The remaining misses run from port 3's read-slot copies to the output
registers (-0.460 ns), where the routed wire of the crossbar select is long.
Hold is met at both corners. The SRAM pins' slew and load misses of router-p6
stand, since they need buffers.

.. image:: pictures/noc_router_final.png
