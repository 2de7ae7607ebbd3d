Placement of the frozen RTL, and the loop held in one place
===========================================================

This run takes commit a25e773, the frozen RTL, through synthesis, placement at a density of 0.52 and
repair, in ``build/flow_r08`` with 5 threads. Run r09 placed the same netlist from r08's power grid
with the unpacker's alignment loop and length tables held in the middle of the north band
(``LOOP_ISLAND=1``), in ``build/flow_r09`` with 6 threads.

Synthesis and floorplan::

    synthesized: 111901 cells, 100787 without buffers, 20104 flops, 14828.1 um2
    scan: 111901 cells, 20104 scan flops, 16293.6 um2
    core 389.880 x 97.470 um, die 398.520 x 99.630 um
    starting utilization 48.07%

Placement and repair::

    r08  placed: 129810 cells, 28443 buffers, SLVT 6.2%   worst slack max -366.21   tns max -422408.12
    r09  placed: 131339 cells, 29972 buffers, SLVT 7.2%   worst slack max -355.35   tns max -278088.56

.. image:: img/r08_units.png

In r08, 6,580 endpoints fail. The alignment loop heads the list (``offset_hot`` to the loop state and to
the permits under the ready pin, -335 to -366 ps), then the corner turn's read data (-172 ps), the
expansion registers to the bank write data, the shared counter to the slot counts and the packer.

Trial global route, three congestion iterations:

.. list-table::
   :header-rows: 1

   * - Database
     - M2
     - M4
     - M6
     - Total overflow
   * - r08 stitched
     - 2,916
     - 1,438
     - 2,529
     - 6,991
   * - r08 repaired
     - 2,514
     - 1,494
     - 2,416
     - 6,538
   * - r09 stitched
     - 23,696
     - 15,542
     - 13,686
     - 53,398

What is left in r08 stands in columns above and below each bank. The bank pins are all on the
west edge, and the banks block M1 to M4, so the data from the slices east of a bank reach its pins
over it on M6 or around it through the bands:

.. image:: img/r08_congestion.png

Holding the loop together works for the loop: in r09's stitched placement no loop path is among the
worst, where r08's loop paths read -390 to -570 ps before repair. But the loop's tables and the
counts that feed them drew their logic into the middle of the die, and the trial route overflowed
by 53,398:

.. image:: img/r09_congestion.png

The island stays off by default. A smaller island of the loop's state registers alone, with the
tables left free, is the next experiment; the bank-pin columns need the banks' orientation or a
split of their data, which the specification fixes (unrotated, pins facing the channel).

Not run: clock trees and routing of the frozen RTL.
