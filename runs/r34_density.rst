Placement density for the repaired RTL
======================================

Runs r34 and r35 place the repaired RTL of r31 (b5152d5, which puts the packer's queue entries on the
slice columns) with the flow of 51e3805, which makes global placement's target density a setting
(``PLACE_DENSITY``). r34 places at 0.56, the new default, and r35 at 0.60, each with 6 threads, in
``build_r34`` and ``build_r35``. r34 goes on through the trees and the global route. Run r36 places
9e0cdff, which shortens the guard's paths into the ingress permits, at 0.56 with 6 threads and goes
on through the global route, and r37 places the same commit at 0.60.

Cause
-----

Up to r33 the target density was fixed at 0.52, which r29 placed 48.07% of the free area at. The
ring, the beat queue and the guard raised the cells' share to 51.75% of the free area in r31's
global placement, so the target no longer left room to cluster. The cells spread evenly over the
die, the first timing-driven pass buffered the long wires that this made (22,258 buffers), and
paths that the repair had not touched lost 100 to 200 ps: the banks' write data from the expansion
stage read -196.0 ps and the column reader into the corner turn's gate copies -195.1 ps. At 0.56
the cells keep r29's margin of about 8% over their share. r34 also differs from r31 in putting the
packer's queue entries on the slice columns (a72cdd1), which bears on the packer's paths only; the
gains on the banks' write data and the column reader's paths come from the density.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Target density
     - Global placement
     - Detailed placement
     - Endpoints over
     - Cells, buffers
   * - r31
     - 0.52
     - -515.1 ps
     - -201.4 ps, TNS -382.7 ns
     - 6,456
     - 146,542, 31,786
   * - r34
     - 0.56
     - -199.5 ps
     - -101.1 ps, TNS -0.35 ns
     - 39
     - 140,476, 25,774
   * - r35
     - 0.60
     - -177.2 ps
     - -94.3 ps, TNS -0.34 ns
     - 56
     - 139,458, 24,772

Global placement took 62 minutes in r34 against 107 in r31. In both new runs only four paths are
worse than 15 ps, and all four end at the ingress handshake:

::

    r34   -101.1  step_hot             -> permit_body_q   (loop lookup, advance, near_end, 8:1 select)
           -58.1  tile_ctrl bound      -> permit_last_q   (four-entry bound sum into pace_ok)
           -52.1  s_axis_tlast         -> s_axis_tready   (355 ps in, 400 ps out, 143 ps between)
           -40.2  step_hot_high_n      -> enter_last_q
            -8.4  read_slot            -> table_end_last  (then every other family within 8.4 ps)

0.60 buys 7 ps at the worst path and nothing at the other three. The read_slot select into the
length tables, r31's worst family, is within 12 ps in both. The pictures show r34, then r35.

.. image:: img/r34_units.png

.. image:: img/r35_units.png

Trees and global route of r34
-----------------------------

::

    after the trees        -194.2 ps, 4,636 endpoints (worst a copy of the corner turn's cell gate)
    after setup repair     -101.6 ps, 2,061 endpoints (worst permit_body_q)
    after hold repair      -100.7 ps, TNS -57.0 ns; hold -56.3 ps after 10,274 hold buffers (RSZ-0064)
    shift mode             hold 4.9 ps
    global route           1,310 tracks over in 781 gcells (M2 578, M4 331, M6 389); center cut 98.5%
    route estimate         setup -240.9 ps, TNS -556.7 ns; hold -110.1 ps

The stage's own figures are read in its session after repair. The worst path after the trees is
again the step into ``permit_body_q``; the corner turn's gate copy that led before repair was
mended by it. On the route estimate the worst paths are the column reader's group into bank 1's
address (-240.9 ps) and ``m_axis_tready`` into the packer's output register (-239.1 ps), both long
wires around the congested middle of the die. The global route took 50 minutes on one thread,
most of it in rounds of congestion iterations that each relaxed one more clock trunk's rule.

.. image:: img/r34_groute_congestion.png

Density and congestion
----------------------

To tell the density's share of the overflow from the trees', the same global route was run on the
detailed placements of r31, r34, r35 and r36, before any tree, by a scratch copy of
``flow/groute.tcl`` without the trunk rules (one thread each, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Placement
     - Target density
     - Overflow
     - Center cut
     - Setup on the estimate
   * - r31
     - 0.52
     - 1,198 tracks in 792 gcells
     - 92.3%
     - -390.9 ps
   * - r34
     - 0.56
     - 505 tracks in 316 gcells
     - 88.0%
     - -156.2 ps
   * - r35
     - 0.60
     - 345 tracks in 236 gcells
     - 88.8%
     - -155.9 ps
   * - r36
     - 0.56
     - 369 tracks in 237 gcells
     - 84.7%
     - -200.1 ps

A higher target gave less overflow, not more: the evenly spread cells of r31 need longer wires
and more buffers. The trees, their non-default rule and 10,274 hold buffers then added about 800
tracks in r34, so the middle of the die is where the next step must make room.

r36: shorter paths into the ingress permits
-------------------------------------------

9e0cdff changes two things, each meant to be exact:

- The unpacker picks each of its seven permit candidates by the loop step's outcome (pair, next
  record, end, close, drop or none), each read at the outcome's own advance and record count, so
  the take decisions select last. Before, the step formed ``advance`` and ``near_end`` first and
  then selected among eight candidates by them.
- Tile control loads the bound sum behind ``pace_ok`` into a register, from the next state for each
  outcome of ``tile_start`` and ``beat_last``, which only select it. Before, the four-entry sum was
  formed after the edge.

::

    global placement         -314.3 ps
    detailed placement       -161.3 ps, TNS -20.2 ns, 503 endpoints; 140,104 cells, 24,960 buffers, SLVT 9.2%

    r36   -161.3  rec_zero            -> expand values     (169 endpoints, a chain of rebuffered wires)
           -84.8  egress_tile_pop     -> permit_body_q
           -81.2  s_axis_tlast        -> s_axis_tready
           -74.5  s_axis_tlast        -> tile_ctrl tiles_in (29 endpoints)
           -45.6  tile_ctrl closed    -> permit_last_q
           -36.9  s_axis_tlast        -> tile_ctrl bound_sum
           -20.4  egress_tile_pop     -> enter_last_q

The three permit paths of r34 (-101.1, -58.1 and -40.2 ps) are gone; the permits' worst is now
-84.8 ps from the packer's tile pop through tile control's descriptor count, a wire across the die.
The run as a whole is worse than r34. The record select into the expansion stage, within 1 ps in
r34 and -99.8 ps in r31, leads at -161.3 ps, and the paths from ``s_axis_tlast`` into tile control
(none in r34, -195.4 ps in r31) follow at -74.5 ps. Neither was changed. They show how far one
placement of this block moves paths that a netlist change did not touch, so r36 alone does not rank
the two netlists. The registered bound sum adds ``beat_last`` as a select of nine bits, which is
one of the loads on the ``s_axis_tlast`` paths.

.. image:: img/r36_units.png

r36 went on through the trees and the global route:

::

    after the trees        -209.5 ps, 6,510 endpoints (worst a copy of the corner turn's cell gate)
    after setup repair     -178.8 ps, 3,798 endpoints (worst the record select into the expansion stage)
    after hold repair      -175.6 ps, TNS -108.2 ns; hold -65.9 ps after 10,328 hold buffers (RSZ-0064)
    shift mode             hold 8.9 ps
    global route           1,156 tracks over in 689 gcells (M2 559, M4 210, M6 368); center cut 96.1%
    route estimate         setup -276.9 ps, TNS -598.1 ns (the corner turn's column_distance into the
                           packer's spare entries and head record); hold -62.7 ps

Its route overflows a little less than r34's, and its slack is worse at every stage, as its
placement was.

r37: the same RTL at 0.60
-------------------------

r37 places 9e0cdff at a target density of 0.60 with 6 threads, the pair of r36 as r35 is of r34.

::

    global placement         -239.4 ps, TNS -194.0 ns (about 80 minutes)
    detailed placement       -133.6 ps, TNS -2.23 ns, 445 endpoints; 138,527 cells, 23,380 buffers, SLVT 8.8%

    r37   -133.6  desc_ram read data  -> permit_body_q    (the descriptor queue's macro, a typical-only view)
           -77.5  tile_ctrl out       -> permit_last_q
           -48.6  s_axis_tlast        -> desc_queue rptr
           -20.0  s_axis_tlast        -> s_axis_tready
           -12.3  tile_ctrl fifo_count -> packer queue entries (268 endpoints; every other family within 12.3 ps)

Against r36 at 0.56 the worst path is 28 ps better and the TNS a ninth; the record select that led
r36 is within 11 ps. In both pairs 0.60 placed better than 0.56, by 7 and 28 ps, which is within
the variation that r36 showed. The worst path starts at the descriptor queue's macro, whose
Liberty view is typical only, so its figure is an estimate. The same trial route as above, on
r37's placement, overflows by 113 tracks in 94 gcells (center cut 84.4%) against r36's 369, and
reads -212.1 ps setup. So in both pairs 0.60 placed better and left the router more room, and the
flow's default becomes 0.60.

.. image:: img/r37_units.png

Function checks
---------------

The bench passes on 9e0cdff with every figure unchanged, and ``signoff run --only
lock,design,bench,coverage,mutants`` passes, with the same three survivors. CI's four-state check
then failed to elaborate tile control in Icarus, which cannot assign a whole unpacked array;
7c12310 copies the bound registers one entry at a time, with the same logic.

A scratch lockstep bench outside the repository ran 51e3805 and 9e0cdff side by side and compared
all 15 output ports at every core cycle, and inside, ``pace_ok``, the bound sum, the permit
candidates and the permit registers:

.. list-table::
   :header-rows: 1

   * - Set
     - Runs
     - Cycles
     - Differences
   * - zero start (bench runs and stress)
     - 96
     - 1,919,968
     - none
   * - all-ones start
     - 20
     - 290,850
     - none
   * - ``ALIGN_BEATS`` at 3
     - 16
     - 332,198
     - none
   * - random start (traces compared)
     - 32
     - 551,890
     - none
   * - one-beat tiles
     - 60
     - 1,182,058
     - none

Over these runs the step made 147,722 pairs (each with a next record, as expected), 1,244,178 next
records, 37,820 ends, 24,535 closes and 56,915 drops; no pair met an end, close or drop, and those
four never met one another, as the new select assumes. A copy that read a pair's candidate at the
wrong record count differed at ``s_axis_tready`` in 80 of 96 zero-start runs. A copy that dropped
``beat_last`` from the bound sum changed the sum in every set but ``pace_ok`` in only 10 cycles and
no port. The case of ``tile_start`` and ``beat_last`` in the same cycle never occurred (0 of 65,729
tile starts), so that branch of the new sum is checked by reading only. No formal equivalence check
was run.

Surviving mutants
~~~~~~~~~~~~~~~~~

signoff's three surviving mutants (``tile_ctrl.sv:243``, line 275 from 9e0cdff on,
``closed[pace_read]`` stuck at 1 in ``egress_due``, ``expand.sv:203`` ``mask_next != 32'd0`` stuck
at 1 in ``present_next``, ``stage_write.sv:39`` ``row_step`` stuck at 1 in ``bank_wen``) were driven
again on the repaired RTL (51e3805) by a scratch copy of the testbench outside the repository, which
ran the design and the three mutants side by side and compared all 15 output ports at every core
cycle. Each mutant saw the same 148 runs and about 2.75 million cycles: the 12 bench runs from a
zero, an all-ones and a random register state, the five window-dependent runs with ``ALIGN_BEATS``
at 3, and 107 stress runs of 36,725 random tiles in all (late and early tlast in both formats,
all-zero bitmap tiles, runs of zero rows, 2:4 rows with every group invalid, short rows and columns
in mid-tile, random and stalled ``m_axis_tready`` up to the trailer, and 3,705 core, cfg and joint
resets of one to three cycles at random beats). A tlast beat waited on the port for 497,306 cycles.
No port differed in any cycle. Forcing each mutated signal harder (``pace_ok`` low, ``present_next``
low, bank write data zero) did show at the ports, so the comparison can fail.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Differs inside
     - Why no port sees it
   * - ``tile_ctrl.sv:243``
     - ``pace_ok`` in 5,989 cycles
     - each is a late-tlast tile whose egress started before its tlast; the unpacker discards the tail then, and
       every admission term ignores ``pace_ok`` while it discards
   * - ``expand.sv:203``
     - 215,611 row steps keep a zero mask
     - the row's data is zero, so the mutant stores a valid zero row where the design stores an invalid one, which
       the column reader reads as zero
   * - ``stage_write.sv:39``
     - 865,386 extra write cycles, 7,578 of them changing a word
     - an extra write repeats the last real write; the 7,578 wrote data loaded in a core reset into rows that the
       reset left invalid

Not run: ``scan_en`` high in functional simulation (signoff holds it low; with it high mutant 98 would likely write
stale data into valid rows), gate-level simulation and any formal proof. The window setting 3 and the random starts
had 16 runs each.
