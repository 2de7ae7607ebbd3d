First synthesis and placement
=============================

The first full-size synthesis gave 112,805 cells and 16,351 um2 (macros included), with 17,873
flops. That is about 2.3 times the planned 50,000 cells, with ``ALIGN_BEATS`` at 2, its smaller
setting. The flops are close to the planned 15,000. The rest of the difference is logic: the
planned 35,000 other cells assumed larger cells than the two- and three-input gates that the
mapper chose, and the packer's record buffer and accumulator alone hold about 7,500 flops.

After the scan swap the cells took 15,737 um2, and the floorplan at 47.9% starting utilization
gave a core of 384.5 x 96.1 um, not the planned 300 x 75 um.

Timing after global placement read -4,814 ps::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_corner_turn.g_cell_row[1].g_cell_column[3].value[30]$_DFF_P_
         7   14.6   68.7   34.7   34.7 v scan_en (in)
         8    8.5   20.8   39.4   74.1 v load_slew7303/Y (BUFx6f_ASAP7_75t_L)
       ...
                            -4814.4   slack (VIOLATED)

The flow's constraints left ``scan_en`` free, so its net, which reaches every one of the 17,873
scan-enable pins, was timed in one core period, and repair strung about 150 buffers along it.
In the functional mode the net is constant. The constraints now hold ``scan_en`` at 0 in the flow
as in the ``func`` mode, and shift-mode hold gets a repair pass of its own after the clock tree.

With ``scan_en`` held, the same placement read -200 ps and -108 ns, all on the ingress offset
recurrence (``u_ingress_unpack.offset_hot``), which the unpacker's RTL then shortened.

Not run: detailed placement, clock tree, routing, hold.
