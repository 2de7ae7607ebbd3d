Placement of the reworked ingress
=================================

This run takes commit 937a05f (two registered ingress permits selected by ``s_axis_tlast``, a
seven-beat ring, last-beat pacing, the three-beat packer accumulator) through synthesis, the scan
swap, the floorplan and global placement with the bit-slice register columns, in
``build/flow_r05`` with 4 threads. The RTL of 7b80e50 is the same; that commit changed only the
testbench and the documents.

Synthesis and floorplan::

    synthesized: 135738 cells, 123107 without buffers, 22084 flops, 17819.8 um2
    scan: 135738 cells, 22084 scan flops, 19429.7 um2
    cells 19429.7 um2, macros 1974.8 um2
    core 422.280 x 105.570 um, die 430.920 x 107.730 um
    starting utilization 48.01%

The cells grew by 22,500 over r04 (19% more flops), mostly in the unpacker's per-offset tables,
which now cover seven ring slots instead of four, and in the packer's accumulator.

The old ready path is gone: no path from ``s_axis_tdata`` is among the worst. Global placement
ended at -514 ps WNS and -732 ns TNS, and a timing report on the stitched database (placement
parasitics, before repair) reads -518 ps with 6,988 failing endpoints. The worst paths all run
from the ring's read pointer to the ring's valid bits and beat count::

    Startpoint: u_ingress_unpack.read_slot[2]$_SDFFE_PP0P_
    Endpoint: u_ingress_unpack.count_valid[4]$_SDFF_PP0_
     3    6.29   87.19   90.52   90.52 ^ u_ingress_unpack.read_slot[2]$_SDFFE_PP0P_/QN
    22   24.31   69.45   64.58  314.05 ^ place83761/Y (BUFx5_ASAP7_75t_L)
     ...                                 (18 gates and 11 wire buffers)
     1    0.84    9.78   22.73 1354.51 ^ place60914/Y (BUFx3_ASAP7_75t_L)
                               -518.36   slack (VIOLATED)

The stitched placement, registers colored by unit as in r04, shows the unpacker's control
registers (blue, outside the slice columns) spread over the whole north band and into the south:

.. image:: img/r05_units.png

The read pointer selects among seven slots for the length recurrence and the consumed-beat count,
and the result updates every slot's valid bit in the same cycle. Four wire buffers in a row show
the ring spread across the north band. In r04 the four-slot ring's loop read -48 ps. Keeping the
ring at four slots and putting the spare beats into a data-only FIFO ahead of it, which the
unpacker reads only when a slot frees, would take this loop back to its r04 depth and remove most
of the added tables.

Repair and detailed placement were stopped after their first repair pass had started on 6,988
endpoints: the loop is in the RTL, and repair cannot close half a period.

Not run: repair, clock trees, routing. The RTL is not frozen because of this path.
