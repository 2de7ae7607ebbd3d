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

Repair and detailed placement had in fact completed when the run was stopped, and
``10_detail.odb`` was written. Its report reads -311 ps WNS and -287 ns TNS with 5,020 failing
endpoints (repair at the slow corner, placement parasitics)::

    [INFO RSZ-0094] Found 6988 endpoints with setup violations.
    final |  682 | 5931 | 497 | 17 | 88 | +0.0% | -311.173 | -191781.8 | -285644.8 | 5020 | s_axis_tready
    placed: 154380 cells, 30693 buffers, SLVT 7.2%

The worst path is now the port path from ``s_axis_tlast`` to ``s_axis_tready`` (-311 ps): the
placer pulled the ready multiplexer toward the other loads of ``s_axis_tlast``, and the wire out
and back takes 144 ps and 74 ps. The ring loop follows at -256 ps. Grouped by start and end
register, the failing endpoints spread over every unit, much further than in r04 after the same
repair (478 endpoints, all but one at -48 ps or better):

.. list-table::
   :header-rows: 1

   * - Start -> end
     - Endpoints
     - Worst (ps), r05
     - Worst (ps), r04
   * - ``read_slot`` -> ring valid bits and counts
     - 14
     - -256
     - -14
   * - ``u_corner_turn.column_base`` -> packer record buffer
     - 1,603
     - -164
     - -35
   * - ``u_expand.values`` -> bank write data
     - 133
     - -160
     - -36
   * - ``u_column_read.read_data`` -> ``u_corner_turn.running``
     - 17
     - -148
     - -29
   * - ``m_axis_tready`` -> packer accumulator
     - 935
     - -115
     - -20

A trial global route of this database (``global_route -allow_congestion`` with three congestion
iterations, 4 threads, 3 minutes 38 seconds; layer adjustments as in the flow) overflows on the
horizontal layers only, and the whole middle half of the die is full:

.. code-block:: text

    Layer   Resource    Demand   Usage (%)   Overflow
    M2       1103481    745772     67.58%      27669
    M4       1329299    911148     68.54%      19650
    M6        949345    570112     60.05%      16762
    M7        881812     67481      7.65%        186
    Total    6919931   3535857     51.10%      64662

.. image:: img/r05_congestion.png

The same trial route of r04's database overflows by 55,816, so the congestion is not new with the
seven-beat ring. Counting the nets whose horizontal route guides cross the vertical center line,
and naming each by the first register behind it, gives 4,440 nets, of which 2,001 come from the
ring slots' registers (``g_slot``). Each slot had its own halfword counters, and every counter
gathers a halfword whose 16 bits lie in all 16 bit slices, so 224 counter trees spanned the
block. The next largest sources are the bank write data (262 from the banks, 256 and 216 from
the expansion registers), the ingress data ports (189) and the funnel's offset (273).

Commit 12cd564 counts the landed beat once for all slots and applies the freed slots to the valid
bits a cycle late. Every bench log line stays the same.

Not run: clock trees and routing of this database. The RTL is not frozen.
