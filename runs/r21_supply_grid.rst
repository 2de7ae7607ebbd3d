Supply grid over the banks, frozen outline and scan enable tree
===============================================================

The trial route of r18 (RTL 7ca5ffb, placed at -46.3 ps) overflowed by 2,614 tracks in 1,466
gcells, and the earlier routed run r13 ended with 41,789 shorts. These runs look for the cause of
the overflow on r18's placement, fix it in the supply grid, and place the current RTL again in the
outline fixed at RTL freeze.

Cause
-----

The trial routes of this section use three congestion iterations, a reserve of 0.25 on M2 and M3 and no
clock trees, on r18's placement after repair (``10_detail.odb``). The supply shapes above M2 were
taken out of a copy of the database in parts, and the grid was rebuilt in others.

.. list-table::
   :header-rows: 1
   :widths: 40 18 14 14 14

   * - Supply grid on r18's placement
     - Overflow (tracks)
     - M2
     - M4
     - M6
   * - as built before d73e1a0
     - 2,614 in 1,466 gcells
     - 1,011
     - 487
     - 1,076
   * - nothing above M2
     - 788
     - 473
     - 159
     - 132
   * - macro grid taken out
     - 1,235
     - 636
     - 301
     - 282
   * - core stacks taken out
     - 1,726
     - 797
     - 247
     - 643
   * - macro grid with M5 straps every 2.88 um and two rows of cuts to M8
     - 1,280
     - 614
     - 326
     - 319
   * - the same, core stacks two cut columns wide
     - 1,281
     - 609
     - 324
     - 322
   * - the same, core stacks on alternate straps from rail to rail
     - 1,109
     - 574
     - 235
     - 275

The macros block M1 to M4 over their whole area, so M6 is the only horizontal layer across a
bank. The macro grid joined its M5 straps, every 0.96 um, to M8 straps 1.6 um wide with stacks
that filled the whole width of each M8 strap with cuts. Those stacks closed about 40% of the M6
tracks over every bank and its halo, and horizontal wires that cross a bank's column of the die
were pushed into the bands above and below it. The overflow lay in those columns: by x, 1,162 of
the 2,614 tracks were at bank 4 (x 225 to 250 um), 791 at bank 3 and 580 at bank 2.

The macro grid now has M5 straps every 2.88 um with two rows of cuts to M8, which closes about 5%
of the M6 tracks over a bank and gives back nearly all of what the macro grid cost (1,280 against
1,235 without it). Narrower core stacks gained nothing. Staggered core stacks gained 13% more but
left rail segments between the banks without a stack (PSM-0069, the grid is not connected), so
they were not taken. What is left lies in single gcell columns under core stacks where the wire
demand is highest, south of bank 4 and in the north band's middle third.

A count of the trial route's horizontal guides in the north band's middle third (x 130 to 250 um)
found no single net group behind the demand. Three quarters of it is on nets driven by repair
buffers. Traced back through the buffers, 40% comes from unnamed logic, 17% from the ports (the
ingress data and its landed register), 12.6% from ``u_expand.values`` (the bank write data, which
fans out to all eight banks by design) and 4.4% from the unpacker's ``offset_hot``.

.. image:: img/r18_macro_grid_congestion.png

The picture is the trial route of r18's placement with the new macro grid.

The drop of the new macro grid was estimated with OpenROAD's own analysis (activity 0.1, the
macros at their Liberty power of about 6 mW each, fed over all M9 straps): 5.72% worst against
4.39% with the old grid, both at a macro, where the sign-off assumes 2 mW. Scaled by power and
voltage alone (2 mW against 6 mW, 0.7 V against 0.63 V) the 5.72% becomes about 1.5%. Scaled by
the ratio of the two grids (1.3), the 0.81% that the sign-off read at the macros in r13 becomes
about 1.1%. Both are estimates, since the macros have no power view, and the limit is 2%.

Outline
-------

The floorplan stage sized the core from each new netlist, so the flops added after RTL freeze
grew the die of r17 to r19 to 399.60 x 99.90 um (39,920 um2), past the locked goal of 39,705 um2.
Commit a979cb3 takes the frozen 398.52 x 99.63 um outline from the setting ``DIE_OUTLINE``, and
the scan netlist starts at 48.14% in it. The floorplan check now fails on a die over the goal (it
failed on r18's database).

Margins and scan enable
-----------------------

Commit d73e1a0 sets the repair margins for the B0 stepping: slew is repaired with a margin of 35%
(about 97 ps against the 150 ps limit), hold with a margin of 10 ps, and setup after the tree on
every violating endpoint. Commit acbc95f builds a designed buffer tree for ``scan_en`` in the
detailed placement stage (the specification's section on clock gating and scan describes it). On
r18's stitched placement it reached all 20,757 loads exactly once with 57.4 ps of worst slew at SS;
with leaves of 400 loads its own check failed at 320 ps.

Placement
---------

r20 and r20b placed the same flow on the old outline and were stopped when the outline fault was
found, before their results were read. r21 and r21b place commit a979cb3 on the frozen outline,
each in its own build folder, and differ only in the register columns: r21 packs each slice's five
columns into its middle third, as every run before, and r21b spreads them over the whole slice
(``SLICE_COLUMN_SHARE=100``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r21 (middle third, 8 threads)
     - r21b (whole slice, 7 threads)
   * - WNS after global placement
     - -111.3 ps
     - -103.9 ps
   * - WNS, TNS after repair
     - -34.1 ps, -0.30 ns
     - -27.2 ps, -0.077 ns
   * - worst path after repair
     - ``landed`` zero test to ``permit_body_q``
     - ``step_hot[0]`` to ``permit_body_q``, then -15.5 ps to ``permit_last_q`` and -11.6 ps from
       ``s_axis_tlast`` to ``s_axis_tready``
   * - placed cells
     - 124,513
     - 123,504
   * - trial route overflow (tracks)
     - 2,834 in 1,591 gcells (M2 1,111, M4 668, M6 939)
     - 290 in 179 gcells (M2 152, M4 77, M6 59)
   * - center cut
     - 93.4%
     - 79.8%
   * - route estimate
     - -102.1 ps
     - -97.8 ps

r21 overflowed more than r18 on the new grid (1,280), and again in the columns of banks 2, 3 and 4
(x 135 to 150, 180 to 200 and 235 to 245 um held 2,715 of its 2,834 tracks). In each of those
columns a bank's pin edge falls inside an odd slice's register columns, so that the wires into the
banks meet the densest pin field of the die. Spread over the whole slice, the registers leave that
field, and the overflow fell tenfold. r21b is continued through the clock trees and global route
at 7 threads, which is the flow's default from b3e59f2 on.

.. image:: img/r21b_units.png

.. image:: img/r21b_congestion.png

Trial route of r21 for comparison:

.. image:: img/r21_congestion.png

Clock trees on r18's placement
------------------------------

The tree stage of this flow (commit d73e1a0) was tried on r18's placement in a scratch folder (4
threads, 47 minutes, 3.1 GB). After the tree the worst setup slack read -531 ps at 5,057
endpoints, and repair on every endpoint took it to -72.6 ps (2,811 endpoints). Hold repair inserted
14,787 buffers and left -69.8 ps. Before repair, the worst paths ended at clock gates. A gate's clock pin is
reached at about 355 ps, while the registers that launch its enable are clocked at 667 to 760 ps,
because the builder balances each gated branch below its gate (about 310 ps deep on the wide
gates) against the free branches, and puts eleven delay buffers at the root of the free register
tree to match. The enable then has about 580 ps where it had 889. The register tree itself is
about 670 ps deep from the port, including four repair buffers on the ``core_clk`` input net.
These are the causes to take up in the tree design: gate clones beside their registers (tried
once in r10), shallower gated branches and the port buffers.

Function checks
---------------

The three surviving mutants (listed in the record of r17) were driven beyond the 12 bench runs in
a scratch copy of the testbench, which also read the design's inner signals and compared every
port in every cycle. It ran 96 stress runs for each mutant, with late and early ``s_axis_tlast``
tiles, runs of zero rows, 2:4 rows with every group invalid, random and stalled
``m_axis_tready`` and core resets, and 32 more runs from zero, all-ones and random register states.
Every port trace was identical to the design's. For ``tile_ctrl.sv:242`` ``pace_ok`` differs in 6,171
cycles, and in each of them the unpacker is discarding a tail and no record is near its end, so
``pace_ok`` is not used. For ``expand.sv:203`` the banks hold zeros where the design marks a row
empty, and the reader supplies zeros for an empty row (137,110 reads of such rows). For
``stage_write.sv:39`` every extra write rewrites a word with the value it holds, apart from 369
writes after a reset to rows that are written again before they are read. No test was added, and
the three stay listed as survivors that show at no port.

CI
--

CI now stops after global placement and chain stitching and places without the timing-driven mode.
From a clean clone of acbc95f with an empty HOME, ``.ci/run`` passed in 11 minutes 54 seconds
(``NUM_CORES=3`` and ``JOBS=2`` on this machine while two placements ran), and from 0a28aa9, with
the frozen outline and the spread columns, in 11 minutes 50 seconds.

Clock trees and global route of r21b
------------------------------------

r21b went on through the tree stage (commit a979cb3, 7 threads, about 50 minutes) and the
shift-mode hold stage.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (placement estimate)
     - r21b
   * - setup after the tree, before repair
     - -203.5 ps at 4,292 endpoints
   * - setup after repair on every endpoint
     - -71.1 ps WNS, -67.2 ns TNS
   * - worst setup paths
     - ``m_axis_tready`` into the packer accumulator (-71.1 ps), ``s_axis_tvalid`` into tile
       control's clock gate (-69.4 ps)
   * - hold at FF in func mode
     - -83.1 ps after 15,159 hold buffers (16,409 endpoints before), RSZ-0064 on the corner
       turn's ``running_base[15]``
   * - hold in shift mode
     - +2.0 ps after 324 more buffers
   * - mean clock arrival at the crossing registers
     - core 564.5 ps, cfg 544.2 ps (-20.3 ps)
   * - hold buffers
     - 15,483, 5.65% of cell area
   * - SLVT share
     - 6.05% of 144,375 cells
   * - scan enable tree
     - 60.5 ps worst slew

A trial route of the shift stage's database (three congestion iterations a round, with the trees)
overflowed by 576 tracks in 374 gcells (M2 151, M4 144, M6 276), 366 of them in the columns of
banks 3 and 4 (x 180 to 200 and 230 to 240 um). The center cut rose from 79.8% to 95.2% with the
trees and repairs, and the route estimate read -138.6 ps.

.. image:: img/r21b_tree_congestion.png

The global route stage (ten congestion iterations a round, the trunks' non-default rule relaxed by
the router where they crowd, 7 threads, 23 minutes) ended with a total overflow of 420 tracks in 226
gcells:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              923284        479304           51.91%             3 /  0 / 177
   M4             1360453        854964           62.84%             3 /  0 / 109
   M6             1063770        487510           45.83%             3 /  0 / 148
   Total          6807419       2666471           39.17%            11 /  1 / 439

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route with the trees
     - r13 (frozen RTL, old flow)
     - r21b
   * - overflow
     - 1,135 in 598 gcells
     - 420 in 226 gcells
   * - by layer
     - M2 330, M4 219, M6 570
     - M2 177, M4 109, M6 148
   * - center cut
     - not measured on the stage
     - 94.8%
   * - setup, route estimate
     - -606 ps
     - -372.7 ps
   * - hold at FF, route estimate
     - -141 ps
     - -232.7 ps

394 of the 420 tracks lie just west of banks 3 and 4 (x 180 to 190 and 230 to 240 um), at the pin
edges of the two banks nearest the center cut. The worst setup paths on the route estimate run
from bank 0's read data, at the west end, to the column reader's ``read_data`` registers, which now
stand across all 16 slices (-372.7 ps); the worst hold paths join neighbors on a scan chain from
different units (``g_slot[4].words[40]`` to ``u_corner_turn.column_index[0]``, -204.5 ps), where
the routed clock wires move the tree's arrivals.

.. image:: img/r21b_groute_congestion.png

``scripts/b0_count.tcl`` on the global route predicts 13,550 cells for the B0 ECO against a budget
of 7,218 (5% of 144,375): 12,001 hold endpoints failing with 10 ps of uncertainty (4,369 at SS,
11,992 at FF, worst -237.7 ps) and 1,549 signal nets over 100 ps at SS. r13 had 3,463 such nets,
so the slew margin did its part; the hold count follows the tree's skew.

Detailed routing was not started: the route overflows and the route estimate misses setup by
far more than the 50 ps that a detailed route needs to converge on.

Not run
-------

Detailed route, fill, GDS, extraction and the whole ``signoff run`` were not run on r21b, so its
DRC, LVS, slack, clocks, electrical, antenna and IR figures are those of r13. The B0 ECO was not
run on r21b. The drop of the new macro grid is an OpenROAD estimate, not the sign-off's.
