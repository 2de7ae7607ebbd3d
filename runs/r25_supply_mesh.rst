Supply mesh in place of the via stacks
======================================

The first detailed route of the current RTL (record r23) started from a global route without
overflow and still left 109,232 violations after its first iteration and 29,037 after its fifth, at
46 GB and 40 to 50 minutes an iteration. Its classes, end-of-line keep-outs and shorts on M2 to M4
and cut spacing on V3 to V6, point at the supply grid's via stacks, which join every M2 rail to the
M9 straps every 4 um. These runs count what the stacks take from the signal layers, replace them
with a mesh of straps, estimate the drop of each grid on one placement, and route the first mesh.

Tracks that the grid takes
--------------------------

``scripts/pdn_tracks.tcl`` follows every track of M2 to M7 across the core, outside the macros and
their halos, and counts the tracks that a supply shape (strap, rail or via metal), widened by the
layer's spacing and half a wire, crosses at least once, with the blocks per 100 um of track and
the share of track length that they take. It fails on a database without supply shapes (seen on
``6_taps.odb``) or a layer without tracks. The grids were built by the grid stage on the same floorplan (``6_taps.odb`` of
r25).

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Layer
     - Stacks (up to r23)
     - First mesh (fb21375, r25)
     - Strap mesh (766fb4a)
     - Direction
   * - M2
     - 14.3%, 0.13 (the rails)
     - 14.3%, 0.13
     - 14.3%, 0.13
     - horizontal
   * - M3
     - 11.0%, 19.78
     - 6.3%, 11.64
     - 11.2%, 20.70
     - vertical
   * - M4
     - 37.8%, 4.75
     - 37.8%, 4.70
     - 37.8%, 4.70
     - horizontal
   * - M5
     - 11.2%, 20.13
     - 7.2%, 0.10
     - 11.9%, 0.17
     - vertical
   * - M6
     - 55.6%, 6.99
     - 9.5%, 0.09
     - 14.2%, 0.13
     - horizontal
   * - M7
     - 12.4%, 22.34
     - 23.5%, 4.28
     - 15.9%, 0.23
     - vertical

Each cell gives the share of tracks blocked at least once and the blocks per 100 um of track. On
the stacks' grid 56% of the M6 tracks, the only horizontal layer across the banks, meet a pad
about every 14 um on average, and every 4 um under the stacks' rows; the global router counts a pad
as a small share of a gcell's capacity, so its zero overflow in r22c promised tracks that the
detailed router could not use. The first mesh (rails to M5 straps under the M9 straps, M6 straps
every 2.7 um, stacks from M6 to M9 eight cuts wide) leaves M6 9.5% blocked, all of it under
continuous straps, but its M6 to M9 stacks put pads on a quarter of the M7 tracks. The strap mesh
takes every layer from M5 to M9 as straps joined where they cross, so that nothing above M4 is a
pad. M3 and M4 keep the pads of the rails' stacks to M5 in every grid, as the kit's own grid does.

Drop of each grid
-----------------

``scripts/grid_drop.tcl`` rips the grid out of r25's detailed placement (``10_detail.odb``),
builds one grid from ``flow/pdn_grid.tcl`` and runs OpenROAD's static analysis at the slow corner:
0.7 V, an activity of 0.1 on every input, the macros at their Liberty power (about 6 mW each, three
times the plan's 2 mW), and supply over all M9 straps. OpenROAD's own worst figure is a macro's
in every grid, so the table gives the worst standard cell, read from the voltages by instance that
the script writes. For these runs that reading was made apart from the script; the script now
makes it itself, leaving out the macros and failing when a macro has no line in the file, and gives
the same figures from the same voltage files (checked for the stacks and the strap mesh). These are estimates for comparing grids; the drop that counts is signoff's
on the routed layout (1.61% VDD and 1.51% VSS on r13's stacks at 144.6 mW). The script fails on a
database that is not placed (seen on ``8_place.odb``, whose cells are not yet legalized, and on
``7_pdn.odb``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Grid (total power 197 mW)
     - VDD worst cell
     - VSS worst cell
     - mean of both
   * - stacks
     - 12.82 mV (1.83%)
     - 15.09 mV (2.16%)
     - 1.3 mV
   * - first mesh: M5 0.216 um, M6 0.16 um, stacks M6 to M9 of 8 cuts
     - 13.77 mV (1.97%)
     - 19.67 mV (2.81%)
     - 2.6 mV
   * - M5 0.408 um, M6 0.16 um, 8 cuts
     - 15.06 mV (2.15%)
     - 16.95 mV (2.42%)
     - 1.8 mV
   * - M5 0.216 um, M6 0.288 um, 12 cuts
     - 11.36 mV (1.62%)
     - 16.48 mV (2.35%)
     - 1.4 mV
   * - M5 0.408 um, M6 0.288 um, 12 cuts
     - 13.60 mV (1.94%)
     - 15.01 mV (2.14%)
     - 1.1 mV
   * - strap mesh: M5 0.408, M6 0.288, M7 0.544, M8 1.2 um
     - 14.16 mV (2.02%)
     - 15.78 mV (2.25%)
     - 1.4 mV
   * - strap mesh with M3 straps 0.162 um and M4 straps 0.12 um every 5.4 um a net, in place of the rails' stacks to M5
     - 14.43 mV (2.06%)
     - 21.51 mV (3.07%)
     - 3.1 mV
   * - the same with M3 0.234 um and M4 every 2.7 um a net
     - 13.32 mV (1.90%)
     - 18.87 mV (2.70%)
     - 2.3 mV
   * - strap mesh on r25's tree stage (``12_shift.odb``, with the clock trees)
     - 14.34 mV (2.05%)
     - 15.28 mV (2.18%)
     - 1.6 mV

The worst cells of every grid lie in the middle of the die (x 180 to 220 um, y 40 to 50 um) and at
x 80 to 100 um; the macros read 32.3 mV in every grid, from their own grid, which did not change.
The first mesh adds 4.6 mV at the worst VSS cell, which would take signoff's 1.51% to about 2%,
so it was not kept. The strap mesh is within 0.7 mV of the stacks at the worst cells and is the
default from 766fb4a on (``CORE_GRID=mesh``; ``CORE_GRID=stacks`` builds the old grid). Straps on
M3 and M4 in place of the rails' stacks to M5 would take the last pads off M4 (7.5% of its tracks
under straps, against 37.8% met by a pad), but they add 3.8 to 6.4 mV at the worst VSS cell, so
they were not taken either.

Runs
----

r25 builds 4d2d1fd's flow with the first mesh (fb21375, ``CORE_GRID=mesh``) on the RTL of r22c
(7ca5ffb), from synthesis on this machine, at 7 threads. Its detailed placement (-37.48 ps,
-0.186 ns) and its tree stage (-104.14 ps, -32.5 ns, hold -35.28 ps at FF) equal r22c's to the
last figure, so the placement and the trees do not depend on the grid, and r25 differs from r22c
only in the grid and what follows from it: the global and detailed routes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route
     - r22c (stacks)
     - r25 (first mesh)
   * - overflow
     - 0
     - 14 tracks in 14 gcells (M2 9, M3 1, M6 4)
   * - layer usage (router's table)
     - not recorded
     - M2 46.6%, M3 38.9%, M4 55.9%, M5 13.4%, M6 49.9%, M7 9.1%
   * - center cut (clear tracks: straps and macros left out, pads not)
     - 78.4% (M2 71.1%, M4 70.7%, M6 98.9%)
     - 81.4% (M2 72.7%, M4 84.1%, M6 90.4%)
   * - setup on the route estimate
     - -151.2 ps, -106 ns
     - -173.3 ps, -225 ns (worst ``s_axis_tlast`` into ``u_in_gate``)
   * - hold at FF on the route estimate
     - -31.5 ps
     - -36.3 ps

.. image:: img/r25_groute_congestion.png

The vertical layers carry little: M5 13% and M7 9% of their capacity, since the 4:1 die sends most
wires east and west. The straps on M5 and M7 therefore cost little, and M4 and M6 hold the demand.

The strap mesh was built on r25's tree stage by ``scripts/grid_drop.tcl`` (``GRID_DB_OUT``) and
routed globally by the flow's stage script with the same settings (run r25m, 7 threads):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route
     - r25 (first mesh)
     - r25m (strap mesh)
   * - overflow
     - 14 tracks in 14 gcells
     - 50 tracks in 47 gcells (M2 35, M4 12, M6 3)
   * - layer usage
     - M2 46.6%, M4 55.9%, M6 49.9%
     - M2 47.1%, M3 40.8%, M4 57.0%, M5 14.8%, M6 50.4%, M7 10.9%
   * - center cut
     - 81.4%
     - 82.9% (M2 75.6%, M4 86.5%, M6 89.0%)
   * - setup, hold on the route estimate
     - -173.3 ps, -225 ns; -36.3 ps
     - -173.2 ps, -267 ns; -32.7 ps
   * - router time (GRT-0303)
     - 8.9 minutes
     - 9.4 minutes

.. image:: img/r25m_groute_congestion.png

The straps on M5 and M7 show as the vertical lines every 4 um: the router now counts those tracks as
taken, where it counted the stacks' pads as a small share of a gcell. The overflow rises from 0
(stacks) to 14 and 50 tracks because the router now sees what the grid takes; whether that is the
better trade is for the detailed route to show.


Detailed route
--------------

r25's global route (first mesh, 14 overflowing tracks) was routed in detail by the flow's stage at
14 threads (``DROUTE_THREADS``, b83bb82's Makefile; ``DROUTE_ON_OVERFLOW=1`` for the 14 tracks),
on the same placement and trees as r23, whose route started from r22c's stacks at 7 threads.

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:48:42, elapsed time = 00:04:11, memory = 1881.63 (MB), peak = 1986.07 (MB)
   [INFO DRT-0199]   Number of violations = 99052.
   [INFO DRT-0267] cpu time = 03:59:23, elapsed time = 00:19:46, memory = 41868.16 (MB), peak = 44510.77 (MB)
   [INFO DRT-0199]   Number of violations = 45573.
   [INFO DRT-0267] cpu time = 05:22:58, elapsed time = 00:26:26, memory = 42661.38 (MB), peak = 47199.00 (MB)
   [INFO DRT-0199]   Number of violations = 38612.
   [INFO DRT-0199]   Number of violations = 12789.
   [INFO DRT-0267] cpu time = 03:20:50, elapsed time = 00:16:44, memory = 39225.47 (MB), peak = 47199.00 (MB)
   [INFO DRT-0199]   Number of violations = 9021.
   [INFO DRT-0267] cpu time = 01:49:37, elapsed time = 00:09:30, memory = 38691.40 (MB), peak = 47199.00 (MB)
   [INFO DRT-0199]   Number of violations = 6729.
   [INFO DRT-0267] cpu time = 01:06:26, elapsed time = 00:06:27, memory = 38192.98 (MB), peak = 47199.00 (MB)
   [INFO DRT-0199]   Number of violations = 5365.
   [INFO DRT-0199]   Number of violations = 4672.
   [INFO DRT-0199]   Number of violations = 4282.
   [INFO DRT-0199]   Number of violations = 3831.
   [INFO DRT-0199]   Number of violations = 2749.
   [INFO DRT-0267] cpu time = 00:55:05, elapsed time = 00:15:53, memory = 36988.10 (MB), peak = 47199.00 (MB)
   [INFO DRT-0199]   Number of violations = 2162.
   [INFO DRT-0267] cpu time = 00:55:39, elapsed time = 00:16:11, memory = 36898.40 (MB), peak = 47199.00 (MB)

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Iteration
     - r23 (stacks, 7 threads)
     - r25 (first mesh, 14 threads)
     - r25's largest classes
   * - 0
     - 109,232 (40.1 min)
     - 99,052 (19.8 min)
     - eolKeepOut M2 20,748, M4 14,251; shorts M2 8,105, M4 5,335, M6 3,384, M3 2,445; cut spacing V3 2,147, V4 1,388
   * - 1
     - 79,064 (53.3 min)
     - 45,573 (26.4 min)
     - eolKeepOut M4 9,169, M2 7,956; shorts M2 3,870, M4 2,947
   * - 2
     - 62,163 (47.3 min)
     - 38,612 (23.9 min)
     - eolKeepOut M4 8,325, M2 6,645; shorts M2 3,336, M4 2,421
   * - 3
     - 32,300 (48.0 min)
     - 12,789 (16.7 min)
     - eolKeepOut M4 2,197, M2 2,115; shorts M2 1,697, M4 936; cut spacing V3 464
   * - 4
     - 29,037 (about 27 min)
     - 9,021 (9.5 min)
     - eolKeepOut M2 1,488, M4 1,418; shorts M2 1,433, M4 688
   * - 5
     - stopped
     - 6,729 (6.5 min)
     - not read
   * - 6
     - not run
     - 5,365 (5.1 min)
     - shorts M2 937, M4 386; eolKeepOut M2 900, M4 780
   * - 7
     - not run
     - 4,672 (5.2 min)
     - shorts M2 834; eolKeepOut M2 759, M4 653
   * - 8
     - not run
     - 4,282 (6.5 min)
     - shorts M2 749; eolKeepOut M2 690, M4 607
   * - 9
     - not run
     - 3,831 (10.8 min)
     - shorts M2 685; eolKeepOut M2 582, M4 532
   * - 10
     - not run
     - 2,749 (15.9 min, with the CI check beside it)
     - eolKeepOut M2 495, M4 451; shorts M2 450, M4 197
   * - 11
     - not run
     - 2,162 (16.2 min, with a placement beside it)
     - not read
   * - 12
     - not run
     - 1,942 (20.7 min, with another run beside it); the route stopped unfinished in iteration 13
       and wrote no database
     - not read

The first mesh takes the shorts on M3 from 9,921 to 2,445 in the first iteration, and from
iteration 1 on every count is about 40 to 60% of r23's. What remains lies on M2 and M4, where the
pads of the rails' stacks to M5 stand in every grid (37.8% of the M4 tracks meet one). The peak
memory was 47.2 GB, with up to 6.4 GB of the swap file in use while a global route ran beside it,
at the machine's limit as in r23. After iteration 4 each iteration removed 10 to 28% of what was left, in 5 to 16 minutes. The
route was still running (iteration 12) when this record was written, and no ``14_droute.odb`` had
been written yet; at that rate it would need some 20 more iterations to approach zero. It is
therefore not yet known whether this placement routes clean, and the route ECO stage
(``15_eco``) has still not run anywhere. The route was stopped later in iteration 13, unfinished, after 1,942 violations at the end of
iteration 12 (read from its log afterwards); it wrote no database.

The router's marker report after iteration 8 (``14_droute.drc.rpt-8.rpt``, 4,282 markers) was
read by type, layer and place. Shorts on M2 (749) and end-of-line keep-outs on M2, M4 and M3 (690,
607, 352) lead. By distance from the nearest strap centre the markers spread about evenly, with
somewhat more 0.25 to 0.75 um away, beside the rails' stacks; 137 name a supply net. By place they
gather in four strips: south of bank 3 (x 185 to 195 um, y 0 to 30 um: 1,649 markers), south of
bank 4 (x 235 to 245 um: 967), and north of the same two banks (x 190 to 195 um, y 70 to 90 um:
528; x 235 um: 166). These are the two middle banks, whose column strips the wires from their
west pin edges to the slices on either side cross (record r21). Less cell density in those four
strips (the flow's ``DENSITY_CAP``), or banks mirrored in pairs so that two pin edges share one
channel, are the candidates for the next placement.

Runs stopped before a result
----------------------------

r26s (37022a1 with ``CORE_GRID=stacks``, for a global-route comparison of the two grids on that
RTL) and r26b (766fb4a: strap mesh, the input count as AND-OR gates) were stopped in placement:
r26s once r25 showed that the placement does not depend on the grid, so that r22c serves as the
comparison, and r26b once its RTL was found to keep the carry-chain fault and the strap mesh could
be routed on r25's placement instead (r25m). Neither gave a figure.

Setup on the input paths
------------------------

r22c's worst endpoint was tile control's input clock gate, whose clock pin is reached about 175 ps
before the mean register arrival from which the input budget counts. Commit 37022a1 loads tile
control's input count and its four FIFO entries by enable instead (run r26, on the first mesh).
Synthesis then folded the input count's enable into its 32-bit carry chain (``count + beat_last``),
and r26 placed at -305.2 ps (-343.9 ps after the tree) on ``s_axis_tvalid`` to ``tiles_in[31]``;
it was stopped in the global route. Writing the load as AND-OR gates (766fb4a) gave the same chain
(-183.5 ps on the unplaced netlist, read with OpenSTA at SS without wires), and so did the
increment written as gates. With the increment on a net marked keep (b83bb82) the same path has
+188.5 ps on the unplaced netlist, and flat synthesis gives 111,049 cells. Every bench log of
37022a1, 766fb4a and b83bb82 is identical to 7ca5ffb's but Verilator's run-time lines, and
signoff's lock, design, bench, coverage (100% of lines and branches) and mutants (96.7%, 90% in
control, the same three survivors) pass on b83bb82. That RTL is not yet placed.

The gate was not the whole cause. On r25m's route estimate the paths from ``s_axis_tlast`` into
tile control's plain registers miss by as much (``bound[9]``, -173.2 ps). Read on that path:

- the input budget counts from a register clocked at 537.3 ps, while ``bound[9]`` is clocked at
  462.0 ps, on the register tree's branch to the spine, 75 ps before it;
- four hold buffers stand on the ``s_axis_tlast`` input net ahead of every branch, 150 ps in all:
  two from the shift-mode stage (``hold76943`` before the input buffer, ``hold76944`` after it) and
  two from the tree stage's repair (``hold68727``, ``hold68759``);
- the logic from the input buffer to the register takes about 370 ps.

Why the input net carries hold buffers was read on r25's tree stage (``12_shift.odb``, placement
estimate, the fast corner alone loaded, functional mode). The hold paths from ``s_axis_tlast`` and
``s_axis_tvalid`` with the least slack end at the same tile control registers (``closed[3]``
-0.2 ps, ``fifo_count[1]`` -2.7 ps, ``open_entry[1]``, ``busy``, ``in_tile``): at FF the input
budget counts from 298.8 ps and ``closed[3]`` is clocked at 407.5 ps, 109 ps after it, so a path
from the port to it needs about 118 ps. At SS the same branch is clocked 75 ps before the budget's
reference. The spine's branch of the register tree thus sits on opposite sides of the mean at the
two corners, about 184 ps apart, and the hold delay that FF needs on the shared input net is paid
again at SS, where the branch is early. The mean is set mostly by flops behind the copied clock
gates, whose delay scales with the corner differently from the buffers alone.

The next step on setup is therefore the spine's clock branch, to be clocked near the mean at both
corners (for example behind the same kind of gate as most flops), and then hold delay placed only
on the branches that need it.
