Placement from a committed source
=================================

This run takes commit 04d1e1b (RTL with the early reset wired into the unpacker, tie cells split
at placement) through the flow in ``build/flow_r03``. Synthesis gave 113,212 cells (102,595
without buffers, 17,917 flops, 14,530 um2). After the scan swap the cells took 15,836 um2, and the
floorplan at 47.93% starting utilization gave a core of 385.56 x 96.39 um and a die of
394.20 x 98.55 um.

The first attempt stopped after global placement::

    worst slack max -412.43
    tns max -10933.91
    Error: place.tcl, 18 can't read "net": no such variable

Global placement itself finished (18,358 um2 after timing-driven resizing, +4.4%), with -412 ps
WNS and -10.9 ns TNS before any timing repair. The supply check that follows it ran inside a
``foreach`` over the supply names and stopped the stage, so no database was written. Commit
61459d0 calls ``check_power_grid`` once for each supply, and the stage was run again from its
input.

Not run at the time of this record: chain stitching, repair and detailed placement of the second
attempt, clock tree, routing.

The second attempt stopped at the same place with ``PSM-0069``: after global placement the cells
are not yet on their rows, so their supply pins miss the rails (``PSM-0038``, unconnected M1
shapes). The supply check now runs after detailed placement, where it passes on the r02 database,
and ``signoff run --early`` passes on that legalized and stitched database (74,100 timed
endpoints). A third attempt of this run was not started.
