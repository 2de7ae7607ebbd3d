Repaired placement
==================

The second run took the unpacker with the shortened offset recurrence through synthesis
(111,585 cells, 17,854 flops), the scan swap, the floorplan (383.4 x 95.9 um core, 47.9%
starting utilization), global placement, chain stitching (16 chains: 144 flops on ``cfg_clk``,
about 1,180 on each ``core_clk`` chain) and detailed placement with ``repair_design`` and
``repair_timing`` at the slow corner. It ended at 120,781 placed cells, 19,800 of them buffers,
19,055 um2 (52% of the core) and 5.6% SLVT.

.. image:: img/r02_placed.png

Setup read -310 ps WNS and -8.3 ns TNS. The worst path is in the RTL::

    Endpoint: u_ingress_unpack.s_axis_tready$_SDFF_PP0_
                        355.00  355.00 v input external delay
     1    6.31   32.18   15.65  370.65 v s_axis_tdata[17] (in)
     ...
                               -310.18   slack (VIOLATED)

``s_axis_tready`` is computed from the beat that arrives in the same cycle, so the 355 ps input
budget is followed by the whole window-need logic. The ready decision must come from registered
data only.

The second worst is the ``m_axis_tready`` select in the packer, at -41 ps, through five levels of
buffers to about 1,600 flops::

     1    7.86   38.92   19.09  419.09 v m_axis_tready (in)
    17   17.45   74.00   95.27  540.36 v place41552/Y (BUFx2_ASAP7_75t_SL)
     ...
                                -40.63   slack (VIOLATED)

The write-mask pins of all eight banks hang on one constant net, whose transition reads 16 ns:
the tie cells must be split per pin before repair.

The trial global route on M2 to M7 did not converge after 30 congestion iterations and left
4,720 overflowing gcells (M6 2,072, M4 1,453, M2 1,036). Its setup read -493 ps WNS and -210 ns
TNS with the route's parasitics. The horizontal demand across the center cut was counted from the
route guides, which include pin-access gcells, so it overstates the wires that cross::

    M2  demand  2936  tracks  2486  clear  2130  use 137.8%
    M4  demand  2125  tracks  1997  clear  1997  use 106.4%
    M6  demand  1117  tracks  1498  clear  1498  use  74.6%
    center cut: demand 6178 against 5625 clear tracks (109.8%)

The congestion map shows the hot band in the middle third of the core, darkest in the columns
over banks 2 and 3, where the unpacker's and packer's wide buses meet the bank channels:

.. image:: img/r02_congestion.png

Not run: clock tree, hold, detailed routing. The center cut is over its clear tracks, so the
floorplan and the bit-major placement of the lanes need work before detailed routing starts.
