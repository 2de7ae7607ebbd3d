Shared halfword counter, clock trees and a long trial route
=============================================================

This run takes commit 12cd564 (one halfword counter for all ring slots, freed slots applied a cycle
late) through synthesis, placement, repair, the clock trees of commit 47084a0 and the shift-mode
hold pass, in ``build/flow_r06`` with 5 threads. The ready multiplexer was held under its pin (commit
404b57f) and the placement density was 0.60. A second placement of the same netlist with the placer's
routability mode was run beside it with 5 threads and stopped after its trial route.

Synthesis and floorplan::

    synthesized: 123210 cells, 110610 without buffers, 22084 flops, 16406.9 um2
    scan: 123210 cells, 22084 scan flops, 18016.9 um2
    core 408.240 x 102.060 um, die 416.880 x 104.220 um
    starting utilization 47.98%

The shared counter removed 12,528 cells (135,738 in r05).

Congestion
----------

A trial global route of the stitched placement (three congestion iterations, 2 threads, under four
minutes) overflows by 15,262, against 64,662 for r05. The middle of the die is still full, most of
all next to the four middle banks:

.. code-block:: text

    Layer   Resource    Demand   Usage (%)   Overflow
    M2       1033261    575467     55.69%       6757
    M4       1239275    754771     60.90%       3658
    M6        887691    462013     52.05%       4615
    Total    6449062   2784432     43.18%      15262

.. image:: img/r06_congestion.png

Nets across the vertical center line fell from 4,440 to 3,558. The ring slots' registers still head
1,013 of them (the shared counter's 32 trees and the slots' stored counts on their way to the
length tables); the banks' data and the expansion registers add about 670, the funnel offset 326.

The routability mode made it worse: its trial route of the same netlist overflowed by 27,480, and
the placer reported that it could not reach its target ("Reverting to minimal observed routing
congestion"). The mode is not used. Thirty congestion iterations on the repaired placement
(72 minutes) ended at 11,637, so iterations alone do not clear it. The cells used only about 70% of
the free area (target density 0.60, raised to 0.65 by the placer's timing-driven buffering) while
the ends of the die stayed at 40 to 60% usage, so commit b377850 places at 0.52.

Timing
------

Repair after placement left -275 ps WNS and -246 ns TNS over 5,407 endpoints (138,479 cells, 27,289
buffers, SLVT 8.4%). Grouped by start and end register:

.. list-table::
   :header-rows: 1

   * - Start -> end
     - Endpoints
     - Worst (ps)
   * - ``read_slot`` -> ``permit_last_q``, ``read_slot``
     - 8
     - -275, -177
   * - ``slot_written`` -> slot counts (the shared counter)
     - 1,289
     - -150
   * - ``offset_hot`` -> loop state
     - 77
     - -150
   * - ``u_expand.values``, ``swap`` -> bank write data
     - 256
     - -153
   * - ``m_axis_tready`` -> packer accumulator and output
     - 1,658
     - -104
   * - ``u_corner_turn.column_base`` -> packer record buffer
     - 1,700
     - -103
   * - ``s_axis_tlast`` -> ``s_axis_tready``
     - 1
     - -109

Holding the ready multiplexer under its pin took the port path from -311 ps (r05) to -109 ps.

Clock trees
-----------

The tree was built with clusters of ten within 25 um and early leaves delayed (commit 47084a0,
397 leaf buffers in two rounds). The cfg tree was balanced with 17 delay buffers (core 542.9 ps,
cfg 551.1 ps at the 61 crossing paths). The clock gates' own clock pins still arrive well ahead of
their registers, and the worst path after the tree ends at the unpacker's record gate, whose enable
was the loop's step decision::

    crossing registers: core 536.7 ps, cfg 552.3 ps
    worst slack max -533.92   (u_ingress_unpack.offset_hot[31] -> u_ingress_unpack.u_record_gate)
    worst slack min -86.57
    tns max -459492.84
    [INFO RSZ-0032] Inserted 11325 hold buffers.

Commit 1f3f4ff gates the record registers by "the ring holds a beat" instead. The shift-mode pass
added 149 hold buffers and ended at +2.87 ps. The report also shows ``scan_en`` and the clock
gates' test enables with 3.4 ns of slew: the functional mode holds ``scan_en`` constant, so no
stage repaired it. The shift-mode stage now runs repair_design first.

Not done: the global route stage was stopped in its rounds of relaxing the trunks' non-default
rule, since the trial routes showed it would overflow. No detailed routing.
