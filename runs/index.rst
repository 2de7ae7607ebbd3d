Runs
====

Every run that decided something has a record in this folder. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 10% on the macros and 25 ps of setup uncertainty, from
placement-based parasitics with ideal clocks. The macros have a typical-only Liberty view, so
every figure that includes a macro arc is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - `r01_first_placement <r01_first_placement.rst>`__
     - working tree after 9161c98
     - global placement
     - -4,814 (-200 with scan_en held)
     - -29,370 (-108 with scan_en held)
     - not timed
     - not routed
     - not run
     - 16,351 (synthesis, macros included)
     - 112,805 (synthesis)
   * - `r02_repaired_placement <r02_repaired_placement.rst>`__
     - working tree between 9161c98 and a8762c9
     - trial global route
     - -310 (placed), -493 (global route)
     - -8.3 (placed), -210 (global route)
     - not timed
     - 4,720 gcells; center cut 110%
     - not run
     - 19,055 (52% of the core)
     - 120,781 placed
   * - `r03_committed_placement <r03_committed_placement.rst>`__
     - 04d1e1b (flow 61459d0)
     - global placement (two attempts stopped in the supply check)
     - -412 (before repair)
     - -10.9 (before repair)
     - not timed
     - not routed
     - not run
     - 18,358 (placed)
     - 113,212 (synthesis)
   * - `r04_sliced_placement <r04_sliced_placement.rst>`__
     - 04d1e1b (flow 3daf9b2 and f523fea)
     - global route (detailed route refused)
     - -409 (placed), -425 (after the tree)
     - -5.1 (placed), -89 (after the tree)
     - -27.8 ps at FF after 13,027 hold buffers (5.1% of cell area); shift +2.5 ps
     - overflowing when stopped after 134 minutes of congestion rounds (count not reported)
     - not run
     - 20,980 (54.0% of the core, after the tree)
     - 140,666 (after the tree)
   * - `r05_current_rtl_placement <r05_current_rtl_placement.rst>`__
     - 937a05f (flow 079b865)
     - global placement (repair stopped)
     - -518 (before repair)
     - -771 (before repair)
     - not timed
     - not routed
     - not run
     - 19,430 (synthesis with scan flops)
     - 135,738 (synthesis)
   * - `r06_shared_counter <r06_shared_counter.rst>`__
     - 12cd564 (flow 47084a0, density 0.60)
     - clock trees and shift-mode hold (global route stopped)
     - -275 (placed), -534 (after the tree)
     - -246 (placed), -459 (after the tree)
     - -86.6 ps at FF after 11,325 hold buffers; shift +2.9 ps
     - 15,262 (trial, stitched); 11,637 after 30 iterations
     - not run
     - 16,407 (synthesis), 18,017 with scan flops
     - 138,479 placed
   * - `r07_four_slot_table <r07_four_slot_table.rst>`__
     - 1f3f4ff and a5a3cb7 (density 0.52)
     - detailed placement and repair
     - -541
     - -620
     - not timed
     - 7,875 (trial, stitched)
     - not run
     - 17,219 (synthesis with scan flops)
     - 138,276 placed
   * - `r08_frozen_placement <r08_frozen_placement.rst>`__
     - a25e773, frozen RTL (density 0.52)
     - detailed placement and repair
     - -366 (r09 with the loop held: -355)
     - -422 (r09: -278)
     - not timed
     - 6,538 (trial, repaired); r09 53,398
     - not run
     - 16,294 (synthesis with scan flops)
     - 129,810 placed
   * - `r10_trees_and_route <r10_trees_and_route.rst>`__
     - r08's placement (a25e773), stages of b3dde31
     - global route (repair cut off with the machine)
     - -396 (after the tree), -606 (global route, before repair)
     - -440 (after the tree), -1,037 (global route)
     - -58.8 ps at FF after 11,232 hold buffers (3.9%); shift -0.83 ps; -141 ps on the route
     - 1,135 (10 iterations, two trunks relaxed)
     - not run
     - not recorded
     - not recorded
   * - `r11_state_island <r11_state_island.rst>`__
     - a25e773, LOOP_ISLAND=2 (af35bc1)
     - detailed placement and repair
     - -2,799
     - -3,646
     - not timed
     - not routed
     - not run
     - not recorded
     - 155,334 placed
   * - `r12b_density_cap <r12b_density_cap.rst>`__
     - a25e773, DENSITY_CAP 70% in two boxes (8e73c14, caps removed as in 2bb8474)
     - detailed placement and repair; trial route stopped by GRT-0228
     - -641 (global placement), -411 (detailed)
     - -753 (global placement), -637 (detailed)
     - not timed
     - none: the router failed
     - not run
     - not recorded
     - 129,732 placed
   * - `r12_rebuilt_route <r12_rebuilt_route.rst>`__
     - a25e773, flow 8e73c14 (r08's settings, rebuilt)
     - global route; the incremental route after repair stopped with GRT-0232
     - -366 (placed), -396 (after the tree), -606 (global route, before repair)
     - -422 (placed), -440 (after the tree), -1,037 (global route)
     - -58.8 ps at FF after 11,232 hold buffers; shift -0.83 ps; -141 ps on the route
     - 1,135 (10 iterations)
     - not run
     - 16,294 (synthesis with scan flops)
     - 129,810 placed, 145,072 after the tree
   * - `r13_first_route <r13_first_route.rst>`__
     - a25e773, flow 608da16 to the tree, route stages of 592df36 with f473aa0's fill (10 iterations, reserve 0.25, one detailed-route iteration)
     - GDS and the whole signoff run
     - -366 (placed), -396 (after the tree), -606 (global route), -821 (extracted)
     - -422 (placed), -440 (after the tree), -1,037 (global route), -1,626 (extracted)
     - -58.8 ps at FF after the tree; -148.6 ps extracted; B0 count 13,613 cells against 7,275
     - 1,135 total overflow in 598 gcells (10 iterations); 1,079 in 406 with 40 iterations and reserve 0.15
     - 145,973 router violations after one iteration, 41,789 of them shorts
     - 20,186 (after the tree, 56.0% of the free core)
     - 145,510 after the tree
   * - `r14_control_spine <r14_control_spine.rst>`__
     - a25e773, flow 20748be, ``CONTROL_SPINE=1`` (tile control south, spine at least 16 um wide)
     - detailed placement and repair; trial global route
     - -316 (global placement), -236 (detailed)
     - -288 (global placement), -43 (detailed)
     - not timed
     - 5,063 (trial, repaired, 3 iterations); center cut 90.2%
     - not run
     - not recorded
     - 129,412 placed
   * - `r14b <r14_control_spine.rst>`__
     - a25e773, flow 20748be, ``CONTROL_SPINE=2`` (the unpacker's loop and tables on the spine too)
     - detailed placement and repair; trial global route
     - -290 (global placement), -189 (detailed)
     - -427 (global placement), -202 (detailed)
     - not timed
     - 48,019 (trial, repaired, 3 iterations); center cut 115.2%
     - not run
     - not recorded
     - 129,967 placed
   * - `r15 <r14_control_spine.rst>`__
     - a25e773, flow ee9a8b9, ``CONTROL_SPINE=1 CONTROL_SPINE_WIDTH=96`` (tile control south)
     - detailed placement and repair; trial global route of the stitched placement
     - -395 (global placement), -200 (detailed)
     - -780 (global placement), -336 (detailed)
     - not timed
     - 1,873 (trial, stitched, 3 iterations); center cut 78.2%
     - not run
     - not recorded
     - 127,885 placed
   * - `r16 <r14_control_spine.rst>`__
     - a25e773, flow 2fd69b8, ``CONTROL_SPINE=1`` (tile control north; the default from then on)
     - detailed placement and repair; trial global route
     - -301 (global placement), -154 (detailed)
     - -620 (global placement), -242 (detailed)
     - not timed
     - 1,768 (trial, stitched, 3 iterations); repaired: GRT-0228 at 3 iterations, 9,435 after 1; center cut 85.0%
     - not run
     - not recorded
     - 127,213 placed
   * - `r17 <r17_early_selects.rst>`__
     - 955bf7a (registers and early selects on r16's paths), ``CONTROL_SPINE=1``, whole spine
     - detailed placement and repair
     - -337 (global placement), -138 (detailed)
     - -130 (global placement), -32.6 (detailed)
     - not timed
     - not run
     - not run
     - not recorded
     - 125,677 placed (112,614 synthesized)
   * - `r17b <r17_early_selects.rst>`__
     - 955bf7a, ``CONTROL_SPINE=0``
     - detailed placement and repair; trial global route
     - -268 (global placement), -111 (detailed), -185 (route estimate)
     - -75.8 (global placement), -2.2 (detailed), -52.2 (route estimate)
     - not timed
     - 1,439 tracks in 828 gcells (trial, repaired, 3 iterations); center cut 74.7%
     - not run
     - not recorded
     - 124,658 placed
   * - `r18 <r17_early_selects.rst>`__
     - 7ca5ffb (permits for every step outcome), flow 07ebc11, ``CONTROL_SPINE_UNITS="u_tile_ctrl u_egress_pack"`` (the default from then on)
     - detailed placement and repair; trial global route
     - -104 (global placement), -46.3 (detailed), -137 (route estimate)
     - -45.4 (global placement), -0.17 (detailed), -84.9 (route estimate)
     - not timed
     - 2,614 tracks in 1,466 gcells (trial, repaired, 3 iterations); center cut 84.2%
     - not run
     - not recorded
     - 123,987 placed
   * - `r18b <r17_early_selects.rst>`__
     - 7ca5ffb, ``CONTROL_SPINE=0``
     - detailed placement and repair
     - -464 (global placement), -276 (detailed)
     - -208 (global placement), -46.4 (detailed)
     - not timed
     - not run
     - not run
     - not recorded
     - 124,394 placed
   * - `r19 <r17_early_selects.rst>`__
     - 31133d6 (zero test of the landed beat by bit slice; RTL change taken back after this run), flow defaults
     - detailed placement and repair
     - -218 (global placement), -54.7 (detailed)
     - -114 (global placement), -0.18 (detailed)
     - not timed
     - not run
     - not run
     - not recorded
     - 122,779 placed
   * - `r20, r20b <r21_supply_grid.rst>`__
     - 7ca5ffb, flow d73e1a0 (new macro grid, B0 repair margins), columns in the middle third (r20, 8 threads) or over the whole slice (r20b, 7 threads)
     - stopped in global placement when the outline fault was found (die 399.60 x 99.90 um)
     - not read
     - not read
     - not timed
     - not run
     - not run
     - not recorded
     - not recorded
   * - `r21 <r21_supply_grid.rst>`__
     - 7ca5ffb, flow a979cb3 (frozen outline, new macro grid, B0 repair margins, scan enable tree), columns in the slices' middle third, 8 threads
     - detailed placement and repair; trial global route
     - -111 (global placement), -34.1 (detailed), -102 (route estimate)
     - -37.5 (global placement), -0.30 (detailed), -88.6 (route estimate)
     - not timed
     - 2,834 tracks in 1,591 gcells (trial, repaired, 3 iterations); center cut 93.4%
     - not run
     - not recorded
     - 124,513 placed
   * - `r21b <r21_supply_grid.rst>`__
     - 7ca5ffb, flow a979cb3 with ``SLICE_COLUMN_SHARE=100`` (the default from b3e59f2 on), 7 threads
     - clock trees, shift-mode hold and global route
     - -104 (global placement), -27.2 (detailed), -71.1 (after the tree), -373 (route estimate)
     - -51.4 (global placement), -0.077 (detailed), -67.2 (after the tree), -490 (route estimate)
     - -83.1 at FF after 15,159 hold buffers (5.65% of cell area), shift +2.0; -232.7 on the route estimate
     - 420 tracks in 226 gcells (M2 177, M4 109, M6 148) after the stage's rounds of 10 iterations; trial without trees 290 (3 iterations), with trees 576; center cut 94.8%
     - not run
     - 20,040 (standard cells after the tree, 56.0% of the free core)
     - 123,504 placed, 144,375 after the tree and hold repair
   * - `r22a <r22_clock_gate_copies.rst>`__
     - 7ca5ffb, flow a1277e6 (clock gate copies, macro clock buffers, long wires buffered) on r21b's stitched placement, 7 threads
     - clock trees, shift-mode hold and global route
     - -26.8 (detailed), -58.0 (after the tree), -242.0 (route estimate)
     - -0.091 (detailed), -4.8 (after the tree), -307 (route estimate)
     - -50.9 at FF after 8,953 hold buffers, shift +4.8; -93.2 on the route estimate
     - 234 tracks in 146 gcells (M2 93, M4 64, M6 75), 229 of them in the strips at banks 3 and 4; center cut 87.7%
     - not run
     - not recorded
     - 124,468 placed
   * - `r22a2 <r22_clock_gate_copies.rst>`__
     - r22a's detailed placement with e27561e's tree stage (BUFx12f alone), scratch folder, 7 threads
     - clock trees, shift-mode hold and global route; trials of the router's options
     - -63.4 (after the tree), -169.6 (route estimate); -160.0 with resistance-aware layers
     - -4.4 (after the tree), -199 (route estimate); -173 with resistance-aware layers
     - -59.0 at FF after 9,372 hold buffers; -78.7 on the route estimate, -51.7 with resistance-aware layers
     - 209 tracks in 136 gcells (M2 60, M4 63, M6 83), 203 in the strips; center cut 91.2%
     - not run
     - not recorded
     - as r22a
   * - `r22b <r22_clock_gate_copies.rst>`__
     - 7ca5ffb, flow a1277e6 with ``CONTROL_SPINE=0``, tree stage of e27561e, 7 threads
     - clock trees, shift-mode hold and global route
     - -138.1 (detailed), -147.8 (after the tree), -304.3 (route estimate)
     - -46.2 (detailed), -212.7 (after the tree), -786 (route estimate)
     - -54.5 at FF after 9,516 hold buffers; -73.2 on the route estimate
     - 3,371 tracks in 1,765 gcells (M2 840, M4 1,006, M6 1,489), 2,523 in x 180 to 200 um; center cut 101.5%
     - not run
     - not recorded
     - 125,910 placed
   * - `r22c <r22_clock_gate_copies.rst>`__
     - 7ca5ffb, flow b21ac82 (register columns off the banks' pin edges) with 2de6781's resistance-aware global route, 7 threads
     - clock trees, shift-mode hold and global route
     - -37.5 (detailed), -104.1 (after the tree), -151.2 (route estimate; inputs into tile control, the other groups within -77.5)
     - -0.186 (detailed), -32.5 (after the tree), -106 (route estimate)
     - -35.3 at FF after 9,226 hold buffers (3.65% of cell area with the shift stage's 678), shift -0.3; -31.5 on the route estimate
     - 0 on every layer; center cut 78.4%
     - not run
     - 19,868 (standard cells after the trees, 55.5% of the free core)
     - 124,224 placed, 138,887 after the trees and hold repair
   * - `r22d <r22_clock_gate_copies.rst>`__
     - 7ca5ffb, flow 46449a7 (useful skew on the 158 clock gates whose enables missed before setup repair) on r22c's detailed placement, 7 threads; the step was taken out again
     - clock trees, shift-mode hold and global route
     - -68.2 (after the tree), -143.4 (route estimate)
     - -33.9 (after the tree), -241 (route estimate)
     - -87.6 at FF after 8,085 hold buffers (RSZ-0064), shift +0.2; -85.7 on the route estimate
     - 2 tracks in 2 gcells; center cut 80.1%
     - not run
     - not recorded
     - as r22c before the tree
   * - `r23 <r23_first_detailed_route.rst>`__
     - 7ca5ffb, flow babcf61 on r22c's global route, 7 threads
     - detailed route, stopped in iteration 5 as not converging
     - as r22c
     - as r22c
     - as r22c
     - as r22c (0)
     - router: 109,232 after iteration 0, 29,037 after iteration 4 (46.1 GB peak)
     - as r22c
     - as r22c
   * - `r25 <r25_supply_mesh.rst>`__
     - 7ca5ffb, flow fb21375 (first supply mesh), 7 threads; detailed route at 14 threads
     - detailed route (see the record for how far)
     - -37.5 (detailed), -104.1 (after the tree), -173.3 (route estimate; ``s_axis_tlast`` into ``u_in_gate``)
     - -0.186 (detailed), -32.5 (after the tree), -225 (route estimate)
     - -35.3 at FF after the tree, shift -0.3; -36.3 on the route estimate
     - 14 tracks in 14 gcells (M2 9, M3 1, M6 4); center cut 81.4%
     - router: 99,052 after iteration 0 (19.8 minutes), 2,162 after iteration 11 (47.2 GB peak); still running when this row was written
     - as r22c
     - as r22c (placement and trees equal r22c's)
   * - `r26 <r25_supply_mesh.rst>`__
     - 37022a1 (tile control's input count and FIFO entries loaded by enable), flow fb21375, 7 threads
     - shift-mode hold; stopped
     - -305.2 (detailed), -343.9 (after the tree): synthesis folded ``beat_last`` into the input count's carry chain
     - -69.1 (detailed), -196.0 (after the tree)
     - -53.2 at FF after the tree, shift -66.9
     - not routed
     - not run
     - not recorded
     - 112,201 (synthesis)
   * - `r25m <r25_supply_mesh.rst>`__
     - 7ca5ffb, r25's tree stage with 766fb4a's strap mesh (``scripts/grid_drop.tcl``), flow's global route stage, 7 threads
     - global route
     - -173.2 (route estimate; ``s_axis_tlast`` into tile control)
     - -267 (route estimate)
     - -32.7 on the route estimate
     - 50 tracks in 47 gcells (M2 35, M4 12, M6 3); center cut 82.9%
     - not run
     - as r22c
     - as r22c
   * - `r27 <r27_stacked_columns.rst>`__
     - b83bb82 (tile control's input count and FIFO entries loaded by enable), flow 9553013 (strap mesh), 7 threads
     - global route
     - -80.5 (detailed), -69.2 (after the tree; the landed beat's zero test into the ingress permit), -198.4 (route estimate; ``s_axis_tlast`` into the queue's read pointer)
     - -0.287 (detailed), -0.399 (after the tree), -400.5 (route estimate)
     - -47.7 at FF after 9,047 hold buffers, shift +4.1; -43.1 on the route estimate
     - 2,378 tracks in 1,287 gcells (M2 91.1%, M4 109.5%, M6 107.0%); center cut 101.7%
     - not run
     - not recorded
     - 125,089 placed
   * - `r28 <r27_stacked_columns.rst>`__
     - b83bb82, r27's stitched placement legalized with ``DETAIL_PADDING=1`` (flow c159894), 7 threads; detailed route at 8 threads
     - detailed route, iteration 0 (see the record)
     - -83.2 (detailed), -91.0 (after the tree, fresh-session reading), -173.8 (route estimate)
     - -0.785 (detailed), -14.9 (after the tree, fresh-session reading), -288.7 (route estimate)
     - -117.9 at FF after the tree (fresh-session reading), shift +0.5; -49.0 on the route estimate
     - 3,347 tracks in 1,590 gcells (M2 86.7%, M4 108.7%, M6 106.7%); center cut 99.7%
     - router: 211,429 after its only iteration (50 minutes at 8 threads, 45.0 GB peak)
     - not recorded
     - as r27
   * - `r29 <r27_stacked_columns.rst>`__
     - faf45bb (zero test by bit slice), flow e02d3d7 (respread register columns) with ``DETAIL_PADDING=1``, 7 threads; detailed route at 14 threads
     - detailed route, bounded first pass (``DROUTE_END_ITER=5``); it ended with its session in iteration 3, and its build folder was not kept
     - -22.2 (detailed), -72.0 (after the tree; ``m_axis_tready`` into the packer's accumulator), -154.1 (route estimate; the corner turn into the packer)
     - -0.227 (detailed), -39.3 (after the tree), -192.6 (route estimate)
     - -42.0 at FF after 8,911 hold buffers, shift -2.2; -52.6 on the route estimate
     - 131 tracks in 87 gcells (M2 69.3%, M4 88.9%, M6 91.3%), all east of banks 3 and 4; center cut 81.9%
     - router: 146,878 after iteration 0, 90,528 after iteration 1, 79,379 after iteration 2 (47.8 GB peak)
     - not recorded
     - 125,204 placed; 111,952 (synthesis)
   * - `r30 <r30_port_repairs.rst>`__
     - 6673aa0 (faf45bb with the reset handshakes repaired), flow 0286adc without padding, 7 threads
     - detailed placement, stopped for r31
     - -111.7 (detailed; tile control's pacing sums into ``permit_body_q``)
     - -8.25 (detailed)
     - not timed
     - not routed
     - not run
     - 16,289.4 (scan netlist)
     - 125,905 placed; 111,114 (synthesis)
   * - `r31 <r30_port_repairs.rst>`__
     - d99dc1b (the repaired RTL: resets, pacing guard, eight-beat ring, beat queue), no padding, 7 threads
     - tree stage, stopped in its setup repair for r34
     - -515.1 (global placement), -201.4 (detailed; the unpacker's slot select, the guard's permits, the packer's queue off the columns), -393.6 (after the trees, before repair)
     - -1,021.0 (global placement), -382.7 (detailed), -829.4 endpoint TNS (after the trees, before repair)
     - not timed
     - not routed
     - not run
     - 18,176.7 (scan netlist), 23,272 placed (61% utilization)
     - 146,542 placed; 125,370 (synthesis)
   * - `r32 <r30_port_repairs.rst>`__
     - d99dc1b without the timing-driven mode (``PLACE_TIMING_DRIVEN=0``), 7 threads
     - tree stage, stopped by DPL-0036 (a clock buffer could not be legalized)
     - -2,697.0 (global placement), -777.8 (detailed)
     - -7,829.1 (global placement), -2,685.3 (detailed)
     - not timed
     - not routed
     - not run
     - 27,439 placed (72% utilization)
     - 176,642 placed
   * - r33
     - a72cdd1 (the packer's queue entries on the slice columns)
     - global placement, stopped for r34; no record
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not read
     - not read
   * - `r34 <r34_density.rst>`__
     - b5152d5 with flow 51e3805 (``PLACE_DENSITY=0.56``), 6 threads
     - global route
     - -199.5 (global placement), -101.1 (detailed; the loop step into ``permit_body_q``), -100.7 (after the trees and repair), -240.9 (route estimate)
     - -371.9 (global placement), -0.35 (detailed), -57.0 (after the trees), -556.7 (route estimate)
     - -56.3 after 10,274 hold buffers (tree stage), -110.1 (route estimate); shift 4.9
     - 1,310 tracks in 781 gcells; 505 on the placement without trees
     - not run
     - 22,438 placed (59% utilization)
     - 140,476 placed
   * - `r35 <r34_density.rst>`__
     - b5152d5 with flow 51e3805 and ``PLACE_DENSITY=0.60``, 6 threads
     - detailed placement
     - -177.2 (global placement), -94.3 (detailed)
     - -267.9 (global placement), -0.34 (detailed)
     - not timed
     - 345 tracks in 236 gcells on the placement without trees
     - not run
     - 22,278 placed (59% utilization)
     - 139,458 placed
   * - `r36 <r34_density.rst>`__
     - 9e0cdff (permits picked by the step's outcome, bound sum registered), ``PLACE_DENSITY=0.56``, 6 threads
     - global route
     - -314.3 (global placement), -161.3 (detailed; the record select into the expansion stage), -175.6 (after the trees and repair), -276.9 (route estimate)
     - -20.2 (detailed), -108.2 (after the trees), -598.1 (route estimate)
     - -65.9 after 10,328 hold buffers (tree stage), -62.7 (route estimate); shift 8.9
     - 1,156 tracks in 689 gcells; 369 on the placement without trees
     - not run
     - 22,518 placed (59% utilization)
     - 140,104 placed
   * - `r37 <r34_density.rst>`__
     - 9e0cdff with ``PLACE_DENSITY=0.60``, 6 threads
     - detailed placement
     - -239.4 (global placement), -133.6 (detailed; the descriptor queue's read data into ``permit_body_q``, an estimate), -212.1 (trial route without trees)
     - -194.0 (global placement), -2.23 (detailed)
     - not timed
     - 113 tracks in 94 gcells on the placement without trees
     - not run
     - 22,269 placed (59% utilization)
     - 138,527 placed
   * - `r38 <r38_hold_cells.rst>`__
     - 86b7891 (614b920's RTL) at ``PLACE_DENSITY=0.60``, 6 threads
     - trees and shift mode (build lost during the global route)
     - -179.8 (global placement), -12.71 (detailed), -147.1 (after the trees and repair)
     - -132.3 (global placement), -0.09 (detailed), -135.1 (after the trees)
     - -59.6 after 11,242 hold buffers (tree stage); shift 5.1
     - not finished
     - not run
     - as r42
     - 138,533 placed
   * - `r39 <r38_hold_cells.rst>`__
     - r34's placement with hold repair's delay cells (be899dc), 6 threads
     - global route
     - -100.7 (after the trees), -366.0 (route estimate)
     - -38.1 (after the trees), -897.8 (route estimate)
     - -26.1 after 9,505 hold cells; shift 5.8; -30.2 (route estimate)
     - 1,331 tracks in 802 gcells, center cut 98.1%
     - not run
     - not measured
     - not counted
   * - `r40 <r38_hold_cells.rst>`__
     - r38's stitched placement with f502a89 (delay cells, ready path, chains by leaf), 6 threads
     - detailed placement (build lost in the tree stage)
     - -12.71 (detailed; the ready path +13.4)
     - -0.09 (detailed)
     - not timed
     - not routed
     - not run
     - as r42
     - as r42
   * - `r41 <r38_hold_cells.rst>`__
     - r34's placement with be899dc and the leaf-ordered chains (74e7e6a), 6 threads
     - trees and shift mode (build lost during the global route)
     - -114.0 (after the trees)
     - -30.4 (after the trees)
     - 3.9 after 2,330 hold cells; shift 9.2
     - not finished
     - not run
     - not measured
     - not counted
   * - `r42 <r38_hold_cells.rst>`__
     - f502a89, dff99c4 from the shift mode on, ``PLACE_DENSITY=0.60``, 6 threads
     - global route
     - -179.8 (global placement), -12.71 (detailed), -152.9 (after the trees and repair), -192.1 (route estimate)
     - -132.3 (global placement), -0.09 (detailed), -155.5 (after the trees), -555.3 (route estimate)
     - 2.9 after 2,512 hold cells (tree stage); shift 7.7 after 91 more; -45.9 (route estimate)
     - 677 tracks in 456 gcells, center cut 90.5%
     - not run
     - 22,221 placed (58% utilization)
     - 138,534 placed
   * - `r44 <r38_hold_cells.rst>`__
     - r42's stitched placement with 2468fdd (the gates' lead allowed for in placement repair), 6 threads
     - trees
     - -9.25 (detailed), -146.8 (after the trees and repair)
     - -0.25 (detailed), -164.0 (after the trees)
     - -7.8 after 2,491 hold cells
     - not routed
     - not run
     - 22,226 placed (58% utilization)
     - 138,560 placed
   * - `r43 <r43_throughput_repair.rst>`__
     - cb19bbf (RTL d890065), flow 466c92f up to the stitched placement, 6 threads
     - global route
     - -153.5 (global placement), -74.4 (detailed), -130.8 (after the trees and repair), -270.3 (route estimate)
     - -226.0 (global placement), -12.87 (detailed), -73.2 (after the trees), -528.2 (route estimate)
     - 1.0 after 2,357 hold cells (tree stage; one gate unclocked); shift -3.9 after 71 more
     - 985 tracks in 626 gcells, center cut 92.2%
     - not run
     - 22,385 placed (59% utilization)
     - 139,723 placed
   * - `r45 <r43_throughput_repair.rst>`__
     - r43's detailed placement with 7f61809 (gates left off the tree hung on it), 6 threads
     - global route
     - -130.8 (after the trees and repair), -257.8 (route estimate)
     - -75.2 (after the trees), -539.4 (route estimate)
     - 1.0 after 2,362 hold cells; shift -3.9 after 71 more; -12.4 (route estimate)
     - 994 tracks in 635 gcells, center cut 92.2%
     - not run
     - as r43
     - as r43
   * - `r46 <r43_throughput_repair.rst>`__
     - r43's detailed placement with f98514c (flow restructured, no change intended), 6 threads
     - shift mode
     - -130.8 (after the trees and repair), as r45
     - -75.2 (after the trees), as r45
     - 1.0 after 2,362 hold cells; shift -3.9 after 71 more, as r45
     - not routed
     - not run
     - as r43
     - as r43
   * - `r47 <r47_converged_placement.rst>`__
     - 79adfe6 (09411fc's RTL) with PLACE_REVERT=0, 6 threads
     - global placement, stopped (GPL-0307)
     - not reached
     - not reached
     - not timed
     - not routed
     - not run
     - not reached
     - not reached
   * - `r48 <r47_converged_placement.rst>`__
     - 79adfe6 with PLACE_REWEIGHT_OVERFLOW="64 35" (converged global placement), 6 threads
     - global route
     - -119.9 (placed), -172.5 (after the trees), -172.8 (route estimate)
     - -5.31 (placed), -18.4 (after the trees), -382.5 (route estimate)
     - 3.0 after 2,273 hold cells; shift 8.4; -13.0 (route estimate)
     - 540 tracks in 362 gcells, center cut 92.5%
     - not run
     - 22,943 (placed)
     - 144,069 (placed)
   * - `r49 <r47_converged_placement.rst>`__
     - 79adfe6 with the defaults (placement reverted at 19.3%), 6 threads
     - global route
     - -22.8 (placed), -74.3 (after the trees), -210.8 (route estimate)
     - -0.17 (placed), -1.53 (after the trees), -283.6 (route estimate)
     - -0.8 after 2,204 hold cells; shift 7.2; -20.1 (route estimate)
     - 1,036 tracks in 665 gcells, center cut 97.3%
     - not run
     - 22,310 (placed)
     - 138,922 (placed)
   * - `r50 <r47_converged_placement.rst>`__
     - 8124637 with PLACE_MAX_PHI=1.02, 6 threads
     - tree stage, stopped
     - -93.8 (global placement), -15.6 (placed)
     - -0.02 (placed)
     - not timed
     - not routed
     - not run
     - not read
     - 137,618 (placed)
   * - `r51 <r47_converged_placement.rst>`__
     - r48's stitched placement with 6e952b5's detailed placement stage (series buffers taken out), 6 threads
     - global route
     - -36.4 (placed), -61.9 (after the trees), -151.1 (route estimate)
     - -0.24 (placed), -3.79 (after the trees), -346.7 (route estimate)
     - 2.9 after 2,286 hold cells; shift 8.5; -13.7 (route estimate)
     - 535 tracks in 359 gcells, center cut 92.6%
     - not run
     - 22,939 (placed)
     - 144,016 (placed)
   * - `r52 <r47_converged_placement.rst>`__
     - r51's detailed placement with f9f2413's tree stage (series buffers taken out there too), 6 threads
     - global route
     - -36.4 (placed, as r51), -61.5 (after the trees), -167.4 (route estimate)
     - -0.24 (placed), -1.78 (after the trees), -318.1 (route estimate)
     - 3.0 after 2,288 hold cells; shift 8.5; -10.7 (route estimate)
     - 537 tracks in 354 gcells, center cut 91.6%
     - not run
     - as r51
     - as r51
   * - `r53 <r53_records_term.rst>`__
     - 5350e53 (12b89e7's RTL, the records term) with ``SLICE_COLUMN_CLEAR_EAST=2``, 6 threads
     - global route
     - -99.5 (placed), -145.4 (after the trees), -188.4 (route estimate)
     - -0.65 (placed), -5.63 (after the trees), -337.0 (route estimate)
     - -1.8 after 2,211 hold cells; shift 7.4; -16.9 (route estimate)
     - 2,388 tracks in 1,389 gcells, center cut 94.7%
     - not run
     - 23,300 (placed)
     - 146,753 (placed)
   * - `r54 <r53_records_term.rst>`__
     - 5350e53 with the defaults (columns 4 um clear east of the pin edges), 6 threads
     - global route
     - -51.3 (placed), -126.1 (after the trees), -229.2 (route estimate)
     - -0.21 (placed), -1.77 (after the trees), -340.6 (route estimate)
     - 3.9 after 2,360 hold cells; shift 8.6; -23.4 (route estimate)
     - 1,437 tracks in 951 gcells, center cut 95.9%
     - not run
     - 23,244 (placed)
     - 146,143 (placed)
   * - `r55 <r53_records_term.rst>`__
     - 4326053 (the ring's slot registers held in their slices), 6 threads
     - detailed placement (later stages not recorded)
     - -26.3 (placed)
     - -0.16 (placed)
     - not read
     - not routed
     - not run
     - 22,857 (placed)
     - 143,061 (placed)
   * - `r56 <r53_records_term.rst>`__
     - 8fbe798 (flow of 4326053), r55 repeated on a new machine, 6 threads
     - global route
     - -26.3 (placed), -60.4 (after the trees), -254.3 (route estimate)
     - -0.16 (placed), -1.41 (after the trees), -196.1 (route estimate)
     - -52.8 after 3,185 hold cells (RSZ-0064); shift 10.6; -28.7 (route estimate)
     - 47 tracks in 41 gcells, center cut 79.0%
     - not run
     - as r55
     - 155,517 (after the trees)
