A control spine down the middle of the die
==========================================

These runs place the frozen netlist (commit a25e773) with the control registers of the core units held
down the middle of the die during global placement (``CONTROL_SPINE``). Each starts from r13's power
grid database (the same synthesis, scan and floorplan, copied with their stamps), in a checkout and
build folder of its own, 7 threads for r14 and r14b.

Why
---

In r13's detailed placement the control registers stood at the two ends of the die
(``scripts/register_report.tcl`` on r13's ``10_detail.odb``: mean x of each register's flops, core 4 to
394 um)::

    corner turn control (column_base, running, column_prefix)     x  27 to  97 um
    packer control (claimed, cur_dest, head_*, fill, spare_*)      x  22 to 125 um
    tile control (bound, closed, reads_owed, g_entry)              x  12 to  49 um
    unpacker loop and length tables (offset_hot, table_*)          x  88 to 127 um
    unpacker record state (record_hot, rows_after, issue_gen)      x 322 to 340 um
    expansion, bank write and read control (mask, g_half, rd_gen)  x 318 to 346 um

Every unit's control drives all 16 bit slices, so from either end it crosses the whole die, and the
unpacker's loop ran between its two halves 200 um apart. The worst paths read -366 ps (the loop,
offset_hot to rows_after), -172 ps (read data to the corner turn's running counts, with the logic at
x 28 um) and -155 ps (the packer's claimed and column_base to its accumulator at x 291 to 358 um,
buffered along 250 um). 6,580 endpoints failed.

``CONTROL_SPINE=1`` holds 772 registers on sites at a 3 um pitch in the middle of their band,
expansion and bank-write control in the north band, column read and corner turn control between the
banks, packer and tile control in the south band; the unpacker stays free. ``CONTROL_SPINE=2`` also
holds the unpacker's loop, ring control and length tables (1,314 registers in the north band), as
``LOOP_ISLAND=1`` did in r09. The registers are released for repair and legalization after global
placement.

Results
-------

Timing at SS with placement parasitics and ideal clocks; the trial global route has 3 congestion
iterations with a reserve of 0.25 on M2 and M3 (the flow's route settings), run by a copy of the
flow's ``groute.tcl`` without the clock-trunk step, since these databases have no tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine
     - Global placement
     - Detailed placement and repair
     - Trial route, total overflow
     - Center cut
   * - r12 (r08's settings)
     - none
     - -568.8 ps, -580.3 ns
     - -366.2 ps, -422.4 ns, 6,580 endpoints, 129,810 cells
     - 1,156 in 532 gcells (stitched)
     - 71.7% (stitched)
   * - r14, commit 20748be
     - 1: 145 north, 189 middle, 438 south
     - -315.6 ps, -287.6 ns
     - -235.9 ps, -43.2 ns, 2,562 endpoints, 129,412 cells, 28,045 buffers, SLVT 8.4%
     - 5,180 in 2,404 gcells (stitched); 5,063 in 2,377 (repaired)
     - 87.9%; 90.2%
   * - r14b, commit 20748be
     - 2: 1,314 north, 189 middle, 438 south
     - -289.5 ps, -426.5 ns
     - -189.0 ps, -202.1 ns, 4,768 endpoints, 129,967 cells, 28,600 buffers, SLVT 7.6%
     - 48,282 in 10,119 gcells (stitched); 48,019 in 10,104 (repaired)
     - 115.6%; 115.2%

The r12 trial line was run in this session on r13's ``9_stitch.odb`` with the same script; r12's own
record gives 1,008 on its repaired database with the flow's stage.

r14: the loop paths left the failing list. What fails after repair, worst first, with the failing
endpoints of each register (``scripts/register_report.tcl`` on r14's ``10_detail.odb``)::

    -235.9 ps     1  u_ingress_unpack.permit_body_q
     -99.0 ps   139  bank write data (g_bank[*] wdata_in)
     -83.5 ps     1  u_ingress_unpack.permit_last_q
     -82.0 ps    13  u_corner_turn.running
     -73.7 ps   170  u_ingress_unpack.table_go, table_over, table_exact, table_end_last
     -68.2 ps   444  u_egress_pack.acc
     -64.5 ps    20  u_ingress_unpack.rec_mask
     -62.2 ps   210  u_ingress_unpack.g_slot (halfword counts)
     -59.6 ps   910  u_egress_pack.g_spare

The one path worse than -99 ps runs from the ingress ring (``slot_written[6]`` at x 161, y 66 um)
through tile control's admission logic, which followed tile control to the south band (x 202 to 266,
y 19 to 21 um), and back north to ``permit_body_q`` under ``s_axis_tready`` (x 199, y 97 um). The
bank path is the write rotator's carry chain at x 300 to 319 um and 180 ps of wire to bank 0 at
x 43 um; the corner turn's running count adds read data from across the die.

.. image:: img/r14_units.png

The picture shows the three spines (green in the north band, orange between the banks, purple in the
south band). The trial route overflows in the middle of the die, where the spine draws the logic
between the control and the slices (the columns above and below banks 3 and 4):

.. image:: img/r14_congestion.png

r14b: holding the loop and tables as well brought the worst slack to -189 ps, but the tables' writers
came along, the length tables' own inputs failed instead (-151 ps on ``table_end_last`` and the
halfword counts at -141 ps), TNS grew to -202 ns, and the trial route overflowed as r09 did (48,019,
center cut 115%):

.. image:: img/r14b_congestion.png

Decision after r14
------------------

r14 was the best placement of the frozen RTL at the time: WNS 130 ps and TNS ten times better than
r12, and 39 ps better than r06's -275 ps, but 191 ps short of the placement aim of -45 ps and with
four times r12's trial overflow. ``CONTROL_SPINE=2`` stays unused. Two runs followed, each with one
change that r14's reports call for, side by side with 8 (r15) and 7 threads (r16).

r15: a wider spine
------------------

``CONTROL_SPINE=1 CONTROL_SPINE_WIDTH=96`` (commit ee9a8b9, tile control still south) spreads the same
772 registers evenly over boxes 96 um wide, to spread the logic that r14 drew into the middle.

r16: tile control beside the ingress permits
--------------------------------------------

Commit 2fd69b8 moves tile control to the north spine (394 north, 189 middle, 189 south registers),
because its admission outputs (``pace_ok``, the beat permits and closes) reach the permit registers
under ``s_axis_tready`` in the same cycle. ``CONTROL_SPINE=1``, spine at least 16 um wide.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - Detailed placement and repair
     - Trial route, total overflow
     - Center cut
   * - r14 (16 um, tile control south)
     - -315.6 ps, -287.6 ns
     - -235.9 ps, -43.2 ns, 2,562 endpoints
     - 5,180 (stitched); 5,063 (repaired)
     - 87.9%; 90.2%
   * - r15 (96 um, tile control south)
     - -395.2 ps, -780.0 ns
     - -199.7 ps, -336.4 ns, 7,252 endpoints, 127,885 cells, 26,518 buffers, SLVT 8.1%
     - 1,873 in 930 gcells (stitched)
     - 78.2%
   * - r16 (16 um, tile control north)
     - -300.9 ps, -619.7 ns
     - -154.1 ps, -241.8 ns, 6,067 endpoints, 127,213 cells, 25,846 buffers, SLVT 7.6%
     - 1,768 in 995 gcells (stitched); repaired: the router stopped in its second extra iteration
       with GRT-0228, the fault that r12b met; after 1 iteration 9,435 in 3,349 gcells
     - 85.4%; 85.0% (1 iteration)

r16's failing registers, worst first (``scripts/register_report.tcl``)::

    -154.1 ps     1  u_ingress_unpack.permit_body_q
    -152.8 ps     8  u_ingress_unpack.rec_counts
    -152.4 ps    32  u_ingress_unpack.offset_hot
    -152.0 ps   310  bank write data
    -149.9 ps    15  u_corner_turn.running
    -149.2 ps   945  u_ingress_unpack.g_slot (halfword counts)
    -146.3 ps    27  u_corner_turn.column_prefix
    -141.5 ps    32  u_ingress_unpack.rec_mask
    -135.4 ps   308  u_egress_pack.head_data
    -123.2 ps  1952  u_egress_pack.g_spare

.. image:: img/r16_units.png

The trial route of r16's repaired placement after one congestion iteration (route estimate: -208 ps,
-514 ns); with three, the router stopped with ``GRT-0228 Horizontal edge usage exceeds the maximum
allowed. (345, 79) usage=65535 limit=3300``, a count below zero inside the router:

.. image:: img/r16_congestion.png

What the three runs show
------------------------

- Every spine beat the placement without one: WNS -154 to -236 ps against -366 ps, TNS -43 to
  -336 ns against -422 ns.
- With tile control beside the permits (r16) the worst path read -154 ps against r14's -236 ps, and
  with a spine of the same width the trial overflow was 1,768 against 5,180, near the 1,156 without a
  spine. These are single runs each.
- The wide spine (r15) relieved the middle of the die too (1,873) but left the paths 50 ps longer
  than r16.
- The runs differ by up to 100 ps in each register group after repair (r14's packer at -60 to
  -68 ps, r16's at -123 to -135 ps). No setting moves every group at once: what remains is one cycle
  of wire and logic in five places, each about -100 to -150 ps in the better runs:

  - the ingress permits: the unpacker's step, the ring count and tile control's pace in one cycle;
  - the bank write data: the write rotator's carry chain and up to 300 um of wire to the bank;
  - the corner turn's running counts: read data from across the die, an adder tree and the count;
  - the halfword counts of a landed beat (``g_slot``): a 7-slot multiplexer driven from the ring
    control, then a popcount that gathers all 16 slices;
  - the unpacker's length tables and loop (r16's offset_hot at -152 ps).

  Read from the paths, each needs a register in the RTL, which changes the frozen RTL and its bench
  figures. None of these RTL changes was tried in these runs.

Decision
--------

``CONTROL_SPINE=1`` with tile control in the north band (r16) becomes the flow's default: the best WNS
of the three, TNS better than without a spine, and a trial overflow of the stitched placement close
to that of no spine (1,768 against 1,156). Its repaired placement is not yet shown to route: the
trial met the router's GRT-0228 fault, and the next full pass routes it with the clock trees.
Run r13 and every run before it had no spine; ``CONTROL_SPINE=0`` repeats them. The placement aim of
-45 ps stays missed, now by 109 ps, and the five paths above are the RTL work that it needs.
