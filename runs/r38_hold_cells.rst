Hold cells, the ready path and leaf-ordered chains
==================================================

Runs r38 to r42 and r44 take the repaired RTL of 614b920 (r38 to r41) through the trees at the placement
density that 0.60 made the default, and try three flow changes against the two costs that r34's
tree stage showed: about 10,300 hold buffers, most of them in the middle of the die where the
global route overflows, and the port-to-port path from ``s_axis_tlast`` to ``s_axis_tready``. Every
run used 6 threads, in a build folder of its own under ``/var/cache``.

- r38: main at 86b7891, ``PLACE_DENSITY=0.60``, the first placement at the new default to reach
  the trees.
- r39: r34's placement (b5152d5 at 0.56) with hold repair free to use the platform's delay cells.
- r41: r34's placement with the delay cells and the chains ordered leaf by leaf.
- r40: r38's stitched placement with all three changes.
- r42: f502a89 (all three changes) from synthesis, at 0.60, with dff99c4 from the shift-mode stage
  on.
- r44: r42's stitched placement with 2468fdd, which allows for the clock gates' lead in the
  detailed placement stage's setup repair.

The build folders of r38 to r41 were lost with the machine's cache before r38's and r41's global
routes and r40's tree stage ended, so their figures below are those that their logs showed up to
then, and their global routes and r40's trees have no figures. r42 repeats the whole flow with
the three changes.

Hold cells
----------

``setup.tcl`` bars every ``*xp*`` cell, the weak ones, and with them the delay cells HB1xp67 to
HB4xp67, so hold repair built its delay from BUFx2 at 13 to 15 ps a cell at FF. HB4xp67 gives 34
to 36 ps in 1.4 times BUFx2's width. ``flow/hold_cells.tcl`` frees the four delay cells for hold
repair alone (``HOLD_DELAY_CELLS=1``, the default from be899dc on) and bars them again after it,
in the tree stage, the shift-mode stage, the route ECO and the B0 ECO.

On r34's tree 14,092 endpoints were under the 10 ps hold margin at FF, 9,686 of them scan inputs.
In r39 hold repair put 8,900 of its 9,505 cells on scan inputs.

Leaf-ordered chains
-------------------

The stitching stage orders each chain in a serpentine by location before any tree exists, so most
links join flops on different leaves, often of different clock gates, and each such link's hold
slack carries the skew between the two leaves. ``flow/restitch.tcl`` runs in the tree stage after
the trees are legalized and before hold repair. It keeps each chain's flops, its first flop and its
last, orders the flops in between leaf by leaf (nearest leaf first, nearest flop first) and takes
out buffers that drive nothing once the chain is linked anew. It reads the chains back and stops on
a chain whose length or ends changed. Disconnecting the scan input of ``u_egress_pack.acc[0]`` in
a scratch copy stopped it with "has no driver".

On r34's tree the step took 22 s:

::

    scan inputs under 10 ps      8,844 -> 1,587
    links between leaves        18,836 -> 3,459
    total link length           40.7 mm -> 73.0 mm

Ready path
----------

The only path from an input port to an output port runs from ``s_axis_tlast`` to
``s_axis_tready`` and has 109 ps between the ports' budgets. After repair_design the detailed
placement stage now builds it beside its pins (``flow/port_path.tcl``): it splits every load outside
the cone onto a buffer of its own, moves the cone beside the two pins, takes out the buffers inside
it, sizes each cell for the output's slack and marks the cone dont_touch. On r37's placement the
path went from -20.0 ps to -17.6 ps by the split alone, -3.3 ps with the buffers out and +1.9 ps
after sizing.

Two faults showed in r40's first tries, each stopping the stage. The cone's new cells had their
supply pins on no net, which the supply check after legalization caught (``connect_supplies`` now
runs before the cone is marked dont_touch, 15b0134), and the report after the step needed the
parasitics estimated again (EST-0104, f502a89).

Results
-------
r38 and r42 place the same netlist with the same placement flow, and their detailed placements
match to the picosecond (r40 starts from r38's stitched placement). The columns give each stage's
own report; the tree stage's figures are after its setup and hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Detailed placement
     - Trees: setup
     - Trees: hold, hold cells
     - Shift hold
     - Global route
   * - r34 (0.56, before these changes)
     - -101.1 ps, -0.35 ns
     - -100.7 ps, -57.0 ns
     - -56.3 ps, 10,274 BUFx2
     - 4.9 ps
     - 1,310 tracks; -240.9 ps, hold -110.1 ps on the estimate
   * - r38 (0.60)
     - -12.71 ps, -0.09 ns
     - -147.1 ps, -135.1 ns
     - -59.6 ps, 11,242 BUFx2 (13,532 endpoints under the margin)
     - 5.1 ps, 367 more
     - not finished
   * - r39 (r34's placement, delay cells)
     - as r34
     - -100.7 ps, -38.1 ns
     - -26.1 ps, 9,505 (9,473 HB4xp67)
     - 5.8 ps, 228 more
     - 1,331 tracks in 802 gcells, center cut 98.1%; -366.0 ps, hold -30.2 ps on the estimate
   * - r41 (r34's placement, delay cells, chains by leaf)
     - as r34
     - -114.0 ps, -30.4 ns
     - 3.9 ps, 2,330 (2,295 HB4xp67; 4,674 endpoints under the margin)
     - 9.2 ps, 127 more
     - not finished
   * - r42 (0.60, all three)
     - -12.71 ps, -0.09 ns; ready path +14.8 ps
     - -152.9 ps, -155.5 ns
     - 2.9 ps, 2,512 (2,473 HB4xp67, 39 BUFx2)
     - 7.7 ps, 91 more
     - 677 tracks in 456 gcells (M2 341, M4 151, M6 172), center cut 90.5%; -192.1 ps, hold -45.9 ps
       on the estimate

Hold repair converged for the first time in r41 and r42: it met its 10 ps margin on the placement
estimate, where every run before stopped with RSZ-0064 and left -56 to -60 ps. The delay cells alone
(r39) cut the hold cells by 7% and the worst hold to -26.1 ps. Ordering the chains by leaf took
two thirds of the endpoints under the margin away (14,092 on r34's tree, 4,674 in r41), and with
them 7,000 cells.

Setup after the trees
---------------------

At 0.60 the placement is 88 ps better than r34's, but the trees take it to -147.1 ps in r38 and
-152.9 ps in r42, against r34's -100.7 ps. The worst paths end at the enables of the packer's queue
gates, from its tile-entry count ``claimed`` through the pop decision, the fill and the beats sent
(``g_queue[*].u_queue_gate_clone_*``): on r42's tree, before repair, -169.7 ps at 4,051 endpoints.
Setup repair moved it to -149.9 ps. A path of r42's tree shows the cause:

::

    launch   u_egress_pack.claimed[1]/CLK         570.8 ps  (leaf 189, 105.5 ps of leaf buffer)
             enable logic, 11 gates               409.6 ps
             enable chain, 7 BUFx12f              201.6 ps  (flow/gate_clone.tcl, one buffer every 48 um)
    capture  g_queue[3].u_queue_gate_clone_2/CLK  386.9 ps  (leaf 183)
    slack                                        -171.9 ps

A gate is clocked ahead of its flops by its own delay and the buffers below it, which ideal clocks
leave out. A scratch script on r42's tree (``11_cts_tree.odb``, placement estimate, slow corner)
measured the mean arrival at each gate's flops against the arrival at its clock pin: each of the
736 gates leads by 77 to 148 ps (median 91.9 ps, 90% under 117.9 ps). 187 gate enables and 4,791
other endpoints failed before repair.

From 161eb19 on, setup repair in the detailed placement stage allows for that lead
(``GATE_CLOCK_LEAD``, 80 ps, a little under the least lead): every enable of a core_clk gate gets a
maximum delay of the period less the lead, which keeps the clock's uncertainty and the gate's setup
time, and the exception is taken off before the stage's reports. A pin's clock uncertainty, tried
first, also reached every flop below the gate (4,638 endpoints over on r42's placement instead of
98). r44 repeats r42 from its stitched placement with only this change (2468fdd on f502a89):

::

    r42  repair from -299.2 ps to -11.4 ps (ideal clocks), report -12.71 ps, -0.09 ns; 138,534 cells
    r44  repair from -379.2 ps to -73.8 ps (ideal clocks less the lead), report -9.25 ps, -0.25 ns;
         138,560 cells
    r42  trees: -169.7 ps, 4,051 endpoints before repair; -152.9 ps, -155.5 ns after; hold 2.9 ps
    r44  trees: -155.6 ps, 4,367 endpoints before repair; -146.8 ps, -164.0 ns after; hold -7.8 ps
         after 2,491 hold cells (2,456 HB4xp67), whose repair stopped at -6.5 ps

The allowance gains 14 ps on the tree before repair and 6 ps after it, at 8.5 ns more TNS, so it
helps the gate enables only a little. Their cause is the enable logic's depth behind the packer's
tile-entry count, the enable chain across the die and the gate's lead together, about 180 ps
between the clock arrivals of the path above; none of these is changed yet. The allowance stays
the default, because it is the ideal-clock view of a lead that every gate has.

Shift mode
----------

r42's shift-mode stage first stopped in hold repair with RSZ-3009: the resizer tried to buffer the
net of ``s_axis_tlast`` itself, whose only load, the port's input buffer, is one of the ready
path's dont_touch cells. ``flow/keep_nets.tcl`` marks every signal net of a dont_touch cell
dont_touch before each hold repair (07e807a; r42's stage ran with the same file on f502a89, dff99c4), and the stage then added 91
cells.

Global route of r42
-------------------

r42's global route overflows by 677 tracks in 456 gcells, against r34's 1,310 in 781 and r39's
1,331 in 802, and the center cut falls from 98.5% to 90.5%. About 8,000 fewer hold cells and the
higher target density account for it; no run separates the two. The route took 40 minutes and
relaxed the non-default rule of four clock nets (GRT-0273).

::

    r42  route estimate  setup -192.1 ps, TNS -555.3 ns (the corner turn's column_distance and
                         column_nonzero into the packer's head record and spare entries);
                         hold -45.9 ps

.. image:: img/r42_units.png

.. image:: img/r42_groute_congestion.png

The first picture shows r42's placement, the second its congestion map. The middle third of the
die is still the densest, and across the center cut M4's tracks are 99.7% used.

Scan shift and unclocked gates
------------------------------

``scripts/scan_shift`` on netlists written from r42's databases (a scratch run outside the flow,
since the own checks run on the final netlist only):

::

    10_detail.odb                                 PASS, 16 chains
    10_detail.odb with the chains restitched       PASS, 16 chains (restitch.tcl alone, scratch)
    11_cts_tree.odb                               FAIL, 7 of 16 chains shift nothing recognizable
    12_shift.odb                                  FAIL, the same 7 chains

The leaf-ordered chains are therefore sound, and the tree is not: ``clock_tree_synthesis`` left
the clock pins of 4 of the 737 gates on no net (two queue and spare gate copies of the packer, two
cell gate copies of the corner turn), so that their flops had no clock. Timing does not report such
flops as violations. From 7f61809 the tree stage hangs each such gate on the nearest net of the
gates' own tree and stops on any flop, gate or macro clock pin on no net; on r42's tree database
the check stopped on the four pins and passed after they were hung (scratch session). r42's figures
after the trees are those of the tree with the four gates unclocked.

What was not run
----------------

No run here was routed in detail. r38's and r41's global routes and r40's trees were lost with the
build folders. r39 and r41 used r34's placement at 0.56, so their setup figures are r34's placement's.
