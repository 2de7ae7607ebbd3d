Bit-slice placement, clock trees and global route
=================================================

This run takes the RTL of commit 04d1e1b (the same netlist as r03, 113,212 cells after synthesis)
through the flow of commit 3daf9b2 with the tree and routing repairs of f523fea, in ``build/flow``
with 6 threads. It is the first pass through the clock trees, the shift-mode hold repair and the
global route. The RTL was reworked while it ran (commits 937a05f and 7b80e50), so its timing still
shows the old unpacker's ready path.

Placement
---------

In r02 the placer laid the units out from west to east, the ingress ring at the west end and the
corner turn at the east end, although the stream pins are bit-major. The route then needed more
tracks across the center cut than it had. In this run the flow places the 10,736 datapath
registers itself, in 16 bit-slice columns ordered by stage from north to south, and holds them
during global placement. The placer's fences were tried first and stopped the run::

    [INFO GPL-0019] Utilization:                    -8.367 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

Each 774 um2 fence was charged with the whole 3,406 um2 of fixed cells, so the flow now places the
registers directly.

.. image:: img/r04_units.png

After repair and legalization::

    placed: 125501 cells, 22326 buffers, SLVT 11.6%
    worst slack max -409.14
    tns max -5136.12

The worst path is the old unpacker's ready decision from ``s_axis_tdata`` (fixed in the RTL since,
see below). Every other path is -48 ps or better (``u_ingress_unpack.read_slot`` to
``rec_mask``, ``u_expand.swap`` to a bank, the corner turn to the packer's head record), so apart
from that path the slice placement is within the placement aim of about -45 ps. TNS fell from
-8.3 ns in r02 to -5.1 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (unit-major)
     - r04 (bit-slice)
   * - placed cells
     - 120,781
     - 125,501
   * - WNS, TNS after placement repair
     - -310 ps, -8.3 ns
     - -409 ps, -5.1 ns
   * - second worst path
     - -41 ps
     - -48 ps
   * - SLVT share
     - 5.6%
     - 11.6%

Clock trees
-----------

The tree builder ran with the macros' clock pins taken off and hung back on the nearest leaf
afterwards. The cfg tree got 20 delay buffers at its root to meet the core tree at the crossing
registers::

    crossing registers: core 574.7 ps, cfg 173.0 ps over 53 paths
    balanced with 20 buffers: core 574.7 ps, cfg 631.0 ps

The last round overshot by 56 ps, and after hold repair the crossing registers read core 564 ps
and cfg 632 ps. Bank 3's clock pins landed on a delay-chain net of the tree builder, 200 ps up the
tree, which the leaf search counted as a leaf. Commit 079b865 takes only leaf nets that clock
flops and trims the chain one buffer at a time. The core tree spans 200 to 664 ps of latency and
the cfg tree 359 to 809 ps, because the gated branches are balanced only coarsely against the free
ones.

After the tree, setup read -425 ps WNS and -89 ns TNS, the TNS mostly from that skew. Hold repair
at both corners found 7,450 failing endpoints and inserted 13,027 hold buffers, and left
-27.8 ps. The shift-mode pass found 171 endpoints on the chains and ended at +2.5 ps with 196
buffers.

``scripts/metrics.tcl`` on the database after the shift-mode pass::

    placed_cells                     140666    ok   standard cells without taps and fill
    slvt_share                        12.98 %  <= 25 ok
    hold_buffer_area                   5.11 %  < 8   ok
    utilization                       54.02 %       ok   19008.4 um2 of cells in 37164.1 - 1974.8 um2
    crossing_skew                      45.2 ps          ok   cfg_clk less core_clk, at the crossing registers

``signoff run --early`` on the same database passes lock, placement (taps), sdc (23 items, the
10 ps of clock-port skew included), constrained (19 items) and exceptions over 74,352 endpoints.

``scripts/scan_shift`` on the netlist written from that database (clock trees and hold buffers
in) shifts its pattern through all 16 chains with the expected length and inversion (netlist path
shortened)::

    scan_shift: PASS: 16 chains shift their pattern, 17917 flops (r04_12_shift.v)

Global route
------------

The first global route used 30 congestion iterations a round. After each round that left
overflow, the router relaxed the non-default rule of a few clock trunks and started another round::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_column_read.forward_clk

It was stopped after 78 minutes in its fourth round. The stage was run again outside make (the
tree stage's script had changed after this run's tree) with 10 iterations a round (commit
7a8aadd). That run relaxed 51 trunks in rounds of about five minutes, still overflowed after
134 minutes and was stopped, so the horizontal demand of the bit-slice placement still exceeds the M2, M4 and M6
capacity in places. Its overflow count, center cut and congestion map are not reported here.
The capacity per layer, from the router::

    M2         Horizontal    1275930        917185          28.12%
    M3         Vertical      1605692       1189365          25.93%
    M4         Horizontal    1326835       1102109          16.94%
    M5         Vertical      1222757       1006570          17.68%
    M6         Horizontal    1028153        793208          22.85%
    M7         Vertical       955591        736453          22.93%

The B0 count, which needs this stage's database, was not run on r04.

Not run
-------

Detailed routing, fill, GDS, parasitic extraction and the layout and timing checks of sign-off
did not run: the detailed-route stage refuses a global route that overflows, and setup is far from
met while the old ready path is in the netlist. The current RTL (r05) replaces that path with two
registered permits selected by ``s_axis_tlast``.
