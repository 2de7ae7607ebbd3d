Four-slot length table and a lower placement density
=====================================================

This run takes commit 1f3f4ff with a5a3cb7 (length tables for the read slot and the three slots after
it, record registers gated by "the ring holds a beat", the corner turn's balanced zero count) through
synthesis, placement at a density of 0.52 (commit b377850) and repair, in ``build/flow_r07`` with 8
threads. A second placement of the same netlist without the placer's timing-driven mode was run
beside it with 4 threads.

Synthesis and floorplan::

    synthesized: 118897 cells, 106926 without buffers, 20834 flops, 15700.4 um2
    scan: 118897 cells, 20834 scan flops, 17219.2 um2
    core 399.600 x 99.900 um, die 408.240 x 102.060 um
    starting utilization 48.08%

Congestion improved again. The trial route of the stitched placement (three congestion
iterations) overflows by 7,875, half of r06's 15,262:

.. code-block:: text

    Layer   Resource    Demand   Usage (%)   Overflow
    M2        991162    552903     55.78%       3251
    M4       1187304    741052     62.41%       1681
    M6        851086    483075     56.76%       2792
    Total    6195425   2688477     43.39%       7875

.. image:: img/r07_congestion.png

The same trial route on the repaired placement stopped in its second congestion iteration with
``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (186, 173) usage=65535
limit=3400``. The cause was not found; the usage figure is the largest 16-bit value.

Timing got worse everywhere. After repair the placement reads -541 ps WNS and -620 ns TNS over
8,207 endpoints (138,276 cells, 30,770 buffers, SLVT 7.0%), against -275 ps and -246 ns in r06:

.. list-table::
   :header-rows: 1

   * - Start -> end
     - r06 (ps)
     - r07 (ps)
   * - ``offset_hot`` -> ``permit_body_q`` (the loop to the permits under the ready pin)
     - -275
     - -541
   * - ``offset_hot`` -> ``offset_hot``
     - -150
     - -258
   * - ``u_expand.swap`` -> bank write data
     - -151
     - -211
   * - ``slot_written`` -> slot counts
     - -150
     - -208
   * - ``read_slot`` -> length tables (new path through the slot rotation)
     - none
     - -209
   * - ``u_corner_turn.column_base`` -> packer record buffer
     - -100
     - -150

Every class lost 50 to 100 ps, including those whose logic did not change (expansion to the banks,
corner turn to the packer), so most of the loss comes from the lower density, which spread the
cells and lengthened the wires. Before repair the loop path from ``offset_hot`` back to itself had
12 gates and 14 wire buffers: its wires take more than half of the 1.44 ns. The density is kept at
0.52 for the trial route's sake, and the next placement holds the loop's registers together in the
middle of the north band (r09).

Without the timing-driven mode, global placement took 1 minute 12 seconds instead of about 75, but
repair ended at -645 ps and -2,203 ns TNS with 42,225 buffers and 62% utilization, so the faster mode
is no way to shorten CI.

Not run: clock trees and routing.
