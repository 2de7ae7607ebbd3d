Registers and early selects on the placed paths
===============================================

These runs place the RTL after the changes below, each from its own synthesis, in a build folder
of its own (r17 and r18 with 8 threads, r17b and r18b with 7). r16 (frozen RTL a25e773) had left
five places that missed by 120 to 154 ps after placement repair, each one cycle of logic and wire.

Changes
-------

Commit 955bf7a changes the RTL in these places. None of them changes a cycle at the ports: the 12
bench runs pass and their logs are identical to those of a25e773 apart from the simulator's wall
time, and the four-state check passes.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Path in r16
     - Cause
     - Change
   * - halfword counts of a landed beat (``g_slot``, -149 ps, 945 endpoints)
     - the counter read the landed beat through a 7-slot multiplexer
     - the counter reads a 512-bit register of its own, loaded from the port whenever a beat may
       arrive; the zero test of the landed beat reads it too
   * - unpacker loop (``offset_hot``, -152 ps)
     - the column reader's ``rd_gen`` entered the loop through the ownership compare; the last step
       fanned out to all 72 table entries from one register
     - the unpacker keeps the ownership bits itself (``own_groups``, toggled by its issues and the
       reader's ``rd_release``); a second, inverted copy of the step for offsets 16 to 31
   * - record mask and counts (``rec_mask``, ``rec_counts``, -153 ps)
     - the zero-record flag, a late table lookup, selected the mask across the die
     - both candidates registered with ``rec_zero``; expansion selects them and finishes the funnel
       shift from the offset
   * - bank write data (-152 ps)
     - five network stages, the mask and the write rotator in one cycle, then up to 300 um to a bank
     - network stages 5 and 4 move before the expansion register, since their swap bits follow from
       the counts that come with the record
   * - corner turn counts (``running``, ``column_prefix``, -150 and -146 ps)
     - each element's nonzero test gathered 15 bits from across the read data
     - the tests are made at each bank, where the element's bits lie together, and registered with
       the data; the corner turn keeps the base and the last block's count apart and sends each
       row's slide distance, so the compaction network adds nothing before its first stage
   * - ingress permits (-154 ps)
     - the room and near-end tests followed the loop's step
     - formed for each step in advance; commit 7ca5ffb goes further and forms the permits for every
       outcome of the step, so that the step only selects among kept nets

Synthesis of 955bf7a: 112,614 cells (101,368 without buffers), 20,698 flops, against 111,901 and
20,104 for a25e773; the new registers are the landed beat (512), the second record candidates and
the slide distances.

Results
-------

Timing at SS with placement parasitics and ideal clocks, after global placement and after detailed
placement with repair (``scripts/register_report.tcl`` for the failing registers).

.. list-table::
   :header-rows: 1

   * - Run
     - Source, spine
     - Global placement
     - Detailed placement and repair
   * - r16 (record r14)
     - a25e773, whole spine
     - -300.9 ps, -619.7 ns
     - -154.1 ps, -241.8 ns, 6,067 endpoints, 127,213 cells
   * - r17
     - 955bf7a, whole spine (839 registers)
     - -336.5 ps, -130.2 ns
     - -137.8 ps, -32.6 ns, 1,232 endpoints, 125,677 cells, 23,732 buffers, SLVT 5.7%
   * - r17b
     - 955bf7a, no spine
     - -268.0 ps, -75.8 ns
     - -110.6 ps, -2.2 ns, 91 endpoints, 124,658 cells, 22,713 buffers, SLVT 5.7%
   * - r18
     - 7ca5ffb, spine of tile control and the packer (438 registers)
     - -104.1 ps, -45.4 ns
     - -46.3 ps, -0.17 ns, 49 endpoints, 123,987 cells, 22,898 buffers, SLVT 5.7%
   * - r19
     - 31133d6 (zero test by bit slice), spine of tile control and the packer
     - -217.6 ps, -114.2 ns
     - -54.7 ps, -0.18 ns, 28 endpoints, 122,779 cells, 21,924 buffers, SLVT 4.6%
   * - r18b
     - 7ca5ffb, no spine
     - -463.8 ps, -208.3 ns
     - -276.3 ps, -46.4 ns, 2,435 endpoints, 124,394 cells, 23,305 buffers, SLVT 6.0%

r17b's failing registers, worst first::

    -110.6 ps      1  u_ingress_unpack.permit_body_q
     -99.8 ps      1  u_ingress_unpack.permit_last_q
     -85.4 ps     10  u_egress_pack.m_axis_tid
     -82.6 ps     26  u_egress_pack.m_axis_tdest
     -34.8 ps      1  port s_axis_tready
     -18.9 ps      1  u_expand.row_present
     -15.4 ps      2  bank inputs

Every path of r16's list has left it. The permits start at the loop's ``tile_half`` (x 331 um) and
cross the die twice through the admission logic to the permit registers under ``s_axis_tready``
(x 200 um). The packer's ``m_axis_tid`` and ``m_axis_tdest`` registers (x 174 to 205 um) load
through an enable that synthesis formed from ``m_axis_tready`` and the packer's state, and the
placer put that enable beside the packer's tag registers at x 30 to 73 um::

     400.0 m_axis_tready                      port
     520.9 _181739_/Y    (222,7)   AND2x4
     771.6 _181912_/Y    (34,31)   OA211x2
     906.2 _181913_/Y    (174,2)   AO21x1
     926.7 u_egress_pack.m_axis_tid[5]$_DFFE_PP_/D

r17, with the whole spine, missed by more: the spine held expansion's control in the middle of the
north band, and the stage 5 and 4 swap bits, formed at x 345 um from ``rec_zero``, reached the
values at x 40 um 190 ps late (``u_expand.values`` -137.8 ps, 318 endpoints; the corner turn's
distances -64.5 ps and the packer's queue -63.4 ps on the middle and south spines).

.. image:: img/r17b_units.png

The trial global route of r17b's repaired placement (3 iterations, a reserve of 0.25 on M2 and M3,
the copy of ``groute.tcl`` without the clock-trunk step of record r14): 1,439 tracks of overflow in
828 gcells, the center cut at 74.7% (M2 68.0%, M4 77.5%, M6 80.5%), against 1,156 and 71.7% for
r12's stitched placement. The route estimate reads -185.3 ps, -52.2 ns, with the same paths worst
(the permits at -185.3 and -175.7 ps, ``m_axis_tdest`` at -148.1 ps, the bank write data at
-104.8 ps).

.. image:: img/r17b_congestion.png

Tile control and the packer on the spine
----------------------------------------

Commit 7ca5ffb forms the permits for every outcome of the loop's step and adds
``CONTROL_SPINE_UNITS``, which names the units whose control the spine holds. Two runs followed side
by side: r18 holds only tile control (249 registers, north band, beside the permits) and the packer
(189 registers, south band, beside the ``m_axis`` pins), and r18b holds nothing.

r18 reached -46.3 ps, 5.2% of the period, with 49 failing endpoints and -0.17 ns TNS::

     -46.3 ps      1  u_ingress_unpack.permit_body_q
     -21.0 ps      1  u_ingress_unpack.permit_last_q
     -12.7 ps      1  port s_axis_tready
      -7.4 ps      7  u_ingress_unpack.table_go
      -5.4 ps      9  u_ingress_unpack.table_end_last

Its worst path is the zero test of the landed beat: a 512-bit AND of the ``landed`` register, whose
bits stand in all 16 bit slices, gathered from x 333 to 121 um and then taken to the permits at
x 200 um (``landed[237]`` at 87.6 ps, the AND tree from 235 to 540 ps, the permit register's input
at 884.7 ps). The ``m_axis_tid`` and ``m_axis_tdest`` paths of r17b left the list with the packer on
the spine.

r18b, the same RTL with no spine, read -276.3 ps: the permit path ran from the loop's ``discard``
(x 109 um) through the admission logic to tile control at the west end (x 17 to 63 um) and back to
the permit registers, and 2,435 endpoints failed. r17b and r18b differ in the permits' form alone,
so these two single runs also show how far runs without the spine vary (-110.6 and -276.3 ps).

.. image:: img/r18_units.png

The trial global route of r18's repaired placement (same settings as r17b's): 2,614 tracks of
overflow in 1,466 gcells, the center cut at 84.2% (M2 80.3%, M4 86.2%, M6 87.2%), and a route
estimate of -137.5 ps and -84.9 ns, worst on the permits from the loop's ``step_hot`` and on the
length tables from ``read_slot``. The router met no GRT-0228 fault.

.. image:: img/r18_congestion.png

On r18's placed database the floorplan check passes (0 failed, 20,698 of 20,698 scan flops on a
chain) and so does ``signoff run --early`` (SIGNOFF PARTIAL, 5 of 5 run passed: lock, placement,
exceptions, constrained, sdc; 85,496 timed endpoints).

r19: the zero test by bit slice
-------------------------------

Commit 31133d6 made the zero test of the landed beat at the port, by bit slice, and registered the
16 results with the beat, so that only those 16 bits cross the die; the bench logs stayed identical.
It also made the spine of r18 the flow's default. r19, placed with the default settings, read
-54.7 ps, 6.2% of the period, with 28 failing endpoints and -0.18 ns TNS::

     -54.7 ps      1  u_ingress_unpack.permit_body_q
     -51.4 ps      1  u_ingress_unpack.permit_last_q
      -9.0 ps      1  u_ingress_unpack.beat_count
      -8.6 ps      8  u_ingress_unpack.rec_data
      -7.9 ps      4  u_corner_turn.column_distance

The zero test left the list. The worst path is now tile control's pacing guard: from its ``out`` flags (``out[1]``) through
the egress beats due sum and its compare with ``EGRESS_LIMIT`` to ``pace_ok``
and on to the permits, about 790 ps of logic within x 194 to 231 um, with little wire. In r18 the
same path did not fail. It can be shortened only by taking ``pace_ok`` a cycle later, which changes
when tlast beats are let in, and that change was not made.

Decision
--------

r18's placement is the best of these runs and reaches the placement aim of about -45 ps but for
1.3 ps (-46.3 ps, 5.2% of the period). The RTL of 31133d6 measured worse in its one run, so its RTL
change is taken back and the repository's RTL is 7ca5ffb's again; the flow's default keeps r18's
spine of tile control and the packer, so the placement stage rebuilds r18 at 8 threads. The zero
test by bit slice stays a candidate together with a later ``pace_ok``. Neither placement is routed
yet, and the route estimates (-137.5 ps for r18) show that the next pass has to carry these margins
through the clock trees and routing.

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` on commit 7ca5ffb passes: 16 of 16 bench
items, 977 of 977 lines and 361 of 361 branches covered, mutants 29 of 30 caught over all modules
(96.7%, 2 more proved equivalent) and 18 of 20 in control (90%). Three mutants survive:

- ``rtl/tile_ctrl.sv:242``, ``closed[pace_read]`` stuck at 1 in the egress beats due sum;
- ``rtl/expand.sv:203``, ``mask_next != 32'd0`` stuck at 1, so that a row with a zero mask is
  written as zeros instead of being marked empty;
- ``rtl/stage_write.sv:39``, ``row_step`` stuck at 1 in the bank write enable, so that the last row
  is written again with the same data.

Checks that told each of them from the design were written and seen to fail on their mutant, but
they read signals inside the design (the bank write enables and the egress sum), which signoff's
``bench/inside`` item forbids, so they were not kept. A trace of every port in every cycle of the 12
runs was identical for the first mutant and the design; it changes the sum only while a tile with a
late ``s_axis_tlast`` is sent ahead of that beat, when the unpacker lets the beat in without the
pacing guard. The other two rewrite the banks with the data they already hold or would read as
zeros. Read from the design, no port shows any of the three, and they stay as survivors.

The same probe found that the egress beats due sum, an unsigned 9-bit count, wraps to 511 for one
cycle when a tile with an early ``s_axis_tlast`` sends more beats than its ingress beats plus 2
(76 times in the directed run): ``pace_ok`` is low for that cycle, which holds a tlast beat one cycle
longer and breaks no bound that the bench checks.
