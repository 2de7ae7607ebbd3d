Density caps beside the two middle banks
========================================

Run r10's global route overflowed next to the two middle banks in the south band, where r08's
repaired placement packed 78-84% of the sites against 53-57% elsewhere. This run places the frozen
netlist (commit a25e773, synthesized afresh) with two partial placement blockages of 70% there,
``DENSITY_CAP="176 1.08 200 33.8 70 226 1.08 250 33.8 70"`` (commit 8e73c14), in
``build_b/flow`` of a separate checkout with 5 threads.

The first attempt stopped in detailed placement: the placer's check counts a partial blockage as a
hard one and failed 126 taps inside the boxes (DPL-0004). Commit 2bb8474 removes the caps after
global placement. For this run the same removal was applied by a short script to the placed
database, and scan stitching and detailed placement were run by hand on it.

.. image:: img/r12b_units.png

Results against r12, which repeats r08's settings on the same netlist::

           global placement            detailed placement and repair
    r12    -568.8 ps, TNS -580.3 ns    (see r12)
    r12b   -641.3 ps, TNS -753.5 ns    -410.6 ps, TNS -636.8 ns, 129,732 cells, 28,365 buffers, SLVT 5.6%

The placer kept the boxes thinner (the gaps south of the middle banks in the picture), and the
logic that left them lengthened the paths around them: detailed placement ended 45 ps and 215 ns
of TNS worse than r08 (-366 ps, -422 ns).

The trial global route (reserve 0.25 on M2-M3 and none above, as in the flow) did not finish:
with 3 and with 10 congestion iterations, with 5 and 4 threads, the router stopped in its third
extra iteration with ``GRT-0228 Horizontal edge usage exceeds the maximum allowed. (417, 94)
usage=65535 limit=3300``. A usage of 65,535 is a count that went below zero, a fault of the router
that this placement meets; the same settings routed r08's placement. With no overflow figure and
worse timing, the caps stay off and r12 goes on.
