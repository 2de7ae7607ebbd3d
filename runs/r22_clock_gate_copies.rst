Clock gate copies, macro clock buffers and the banks' pin edges
===============================================================

r21b's global route (record r21) overflowed by 420 tracks and read -372.7 ps of setup and
-232.7 ps of hold on the route estimate. These runs find the causes on r21b's databases, fix them
in the tree stage, the repair steps and the placement of the register columns, and judge each fix
at global route.

Causes read on r21b's global route
----------------------------------

The route estimate of ``13_groute.odb`` was read with OpenROAD (``estimate_parasitics
-global_routing``), net by net for the worst paths.

- **Bank 0's read data.** The worst path (-372.7 ps) ran from bank 0's ``rdata_out[31]`` to the
  column reader's ``read_data[479]`` at x = 330 um. The net had no buffer: 75 fF of wire over 290
  um, partly on M2 and M3, read 582 ps. At detailed placement the net had a buffer, and setup repair
  after the tree removed it. The register files' Liberty gives their outputs a delay that does not
  depend on the load (218 ps at 5 fF and at 500 fF), so the resizer saw no cost in driving a long
  wire from a bank unbuffered.
- **The macros' clock pins.** Each macro was hung on the nearest leaf net of the register tree. A
  macro clock pin is 25 fF, so a bank's two pins are as much load as about 80 flop clock pins. The
  leaf that took bank 0 read 90 ps of buffer delay and 55 ps of wire, and bank 0 was clocked 200 ps
  after the column reader's flops that capture its read data. The leaf that took bank 3 read 255 ps
  of slew at its flops.
- **The clock gates.** 40 of the 59 clock gates sit in the middle of the die and each drives a tree
  of its own across the whole core (for example the corner turn's column gate, 682 flops from x = 4
  to 380 um). On the global route the gated branches' arrivals differed by up to 260 ps from each
  other and from the register tree: the worst hold path (-204.5 ps) joins a scan neighbor on the
  unpacker's count branch (clocked at 296 ps at FF) to the corner turn on the register tree (537 ps).
  Leaf nets of the sparse gated branches spanned up to 156 um.
- **The overflow.** 394 of the 420 tracks were horizontal overflow in two strips 5 um wide in the
  south band, x 185 to 190 and 235 to 240, from the core's south edge to the banks: just west of
  the pin edges of banks 3 and 4. The wires that leave a bank's west pins for slices east of it run
  down the edge on M5 and east under the bank on M4 (bank 3's ``rdata[23]`` was traced so). Cell
  density in the strips (68% and 61%) is no higher than around them; the supply stacks are the same
  as everywhere. A register column of slice 7 (x = 184.6 um) and one of slice 9 (x = 238.3 um)
  stand in the strips.

Changes
-------

- a1277e6: the detailed placement stage copies every clock gate of more than 48 flops into groups
  of 16 to 48 flops within 36 um (``flow/gate_clone.tcl``, written for r10), ahead of the scan
  enable tree, so that the tree reaches the copies' test enables. Each macro's clock pins of one
  clock get a BUFx12f of their own, fed by the net that feeds the nearest leaf buffer. Repair
  buffers wires over 150 um and removes no buffer, at detailed placement and after the tree.
- e27561e: both trees are built from BUFx12f alone (BUFx4, BUFx6f and BUFx8 before).
- b21ac82: in the north and south bands, the register columns that would overlap the stretch from
  3 um west of a bank's halo to 2 um east of its pin edge move out of it (``SLICE_COLUMN_KEEPOUT``,
  16 of 80 columns, by 1.4 to 3.4 um).

Runs
----

All runs are at 7 threads. r22a continues r21b's stitched placement (``9_stitch.odb``) with
a1277e6. r22a2 is r22a's detailed placement with e27561e's tree stage, run in a scratch folder with
the stage scripts. r22b places a1277e6 again with ``CONTROL_SPINE=0`` and takes e27561e's tree
stage, which was committed before it reached the trees. r22c places b21ac82 and routes with
2de6781's resistance-aware layers, which were committed before it reached the global route. Each
run's build folder started as a copy of r21b's, and the stages from the first changed one on were
run again by make.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Figure
     - r21b
     - r22a
     - r22a2
     - r22b
     - r22c
   * - clock gates
     - 59
     - 612 (553 copies, 378 enable buffers)
     - as r22a
     - 612
     - 612
   * - WNS, TNS after detailed placement
     - -27.2 ps, -0.077 ns
     - -26.8 ps, -0.091 ns
     - as r22a
     - -138.1 ps, -46.2 ns
     - -37.5 ps, -0.186 ns
   * - setup after the tree and repair
     - -71.1 ps, -67.2 ns
     - -58.0 ps, -4.8 ns
     - -63.4 ps, -4.4 ns
     - -147.8 ps, -212.7 ns
     - -104.1 ps, -32.5 ns
   * - hold at FF after the tree and repair
     - -83.1 ps after 15,159 buffers
     - -50.9 ps after 8,953 buffers
     - -59.0 ps after 9,372 buffers
     - -54.5 ps after 9,516 buffers
     - -35.3 ps after 9,226 buffers; shift -0.3 ps after 678 more
   * - mean clock at the crossing registers, core and cfg
     - 564.5 and 544.2 ps
     - 528.8 and 545.0 ps
     - 497.5 and 521.5 ps
     - 495.7 and 493.1 ps
     - 481.7 and 499.7 ps
   * - tree stage
     - about 48 minutes
     - 19 minutes
     - 26 minutes
     - 23 minutes
     - 27 minutes
   * - global route overflow
     - 420 tracks in 226 gcells
     - 234 in 146 (M2 93, M4 64, M6 75)
     - 209 in 136 (M2 60, M4 63, M6 83)
     - 3,371 in 1,765 (M2 840, M4 1,006, M6 1,489)
     - 0 on every layer (the router's own table)
   * - overflow in the strips at banks 3 and 4
     - 394
     - 177 and 52
     - 156 and 47
     - 2,523 in x 180 to 200 um (all bands), 117 at bank 4
     - 0
   * - center cut with the trees
     - 94.8%
     - 87.7%
     - 91.2%
     - 101.5%
     - 78.4% (M6 98.9%, M2 71.1%, M4 70.7%)
   * - setup, route estimate
     - -372.7 ps, -490 ns
     - -242.0 ps, -307 ns
     - -169.6 ps, -199 ns
     - -304.3 ps, -786 ns
     - -151.2 ps, -106 ns (resistance-aware layers)
   * - hold at FF, route estimate
     - -232.7 ps
     - -93.2 ps
     - -78.7 ps
     - -73.2 ps
     - -31.5 ps
   * - global route time
     - 21.4 minutes
     - 12.4 minutes
     - 33.1 minutes
     - 74.9 minutes
     - 17.9 minutes

The copies took the hold buffers from 15,159 to 8,953 and the tree stage from 48 to 19 minutes,
and the route estimate's hold from -232.7 to -93.2 ps. The worst setup path of r22a's route
estimate (-242.0 ps) launched from a leaf that read 133 ps: the level above it, a net of 12 pins
over 137 um driven by a BUFx8, was routed over 350 um. With BUFx12f alone (r22a2) the route estimate
gained 72 ps of setup and 15 ps of hold, and the worst paths became data paths with long wires
(the expanded row into bank 1's write data, -165.3 ps; the unpacker's read slot into its length
table, -169.6 ps).

Without the control spine (r22b) the placement missed by -138.1 ps, on the unpacker's step into the
ingress permits and on ``m_axis_tready`` into the packer's outputs, as in r17b and r18b, and the
global route overflowed by 3,371 tracks, 2,523 of them in x 180 to 200 um around bank 3 in all
three bands: the control logic that the spine holds together spread into the middle of the die. The
strips at the banks' pin edges are therefore not the spine's doing, and the spine stays.

The column keep-out (r22c) removed the overflow: the global route of the current RTL with the trees
ends at 0 on every layer, and the center cut falls to 78.4%. The placement lost 10.7 ps against
r22a's (-37.5 ps), and the setup repair after the tree ended at -104.1 ps, on input paths into
tile control.

.. image:: img/r22c_units.png

The south band's register columns (red) now leave a gap at each bank's pin edge.

.. image:: img/r22c_groute_congestion.png

Global route of r22a for comparison:

.. image:: img/r22a_groute_congestion.png

r22c's route estimate
---------------------

Most register groups end within -80 ps on the route estimate: the packer's accumulator (1,404
endpoints, worst -77.5 ps), ``m_axis_tdata`` (-72.8 ps), the output queue (-46.2 ps), the spare
records (-39.8 ps), the banks' inputs (-34.9 ps) and the unpacker's tables (-44.1 ps). Beyond
-100 ps lie only tile control and the queue's read pointer, behind the stream's input ports: the
worst path, -151.2 ps, runs from ``s_axis_tlast`` into tile control's input clock gate
(``u_in_gate``). Three things add up on it:

- the input budget counts from the mean clock arrival at the registers (507 ps), while the gate's
  clock pin is reached at 332 ps, 175 ps earlier, because the tree clocks gates ahead of their
  flops, and the gate's setup time is 66 ps;
- two hold buffers (43 and 28 ps) stand on the ``s_axis_tlast`` input net ahead of every branch:
  hold repair put them there for a register clocked after the mean;
- about 300 ps of logic and wire from the port in the north band's middle to tile control.

Checks on r22c's databases:

- ``scripts/b0_count.tcl`` on the global route: 1,738 cells against a budget of 6,944 (591 signal
  nets over 100 ps at SS and 47 at FF, 1,147 hold endpoints failing at 10 ps of uncertainty, worst
  -36.5 ps), where r21b's counted 13,550 against 7,218. PASS.
- ``scripts/metrics.tcl`` on the global route: 138,887 standard cells, SLVT 6.24%, hold buffers
  3.65% of cell area (9,904), utilization 55.53%, crossing registers core 455.1 ps and cfg
  488.9 ps (33.8 ps apart). PASS.
- ``scripts/check_floorplan.tcl`` on the detailed placement: 0 failed.
- ``signoff run --early`` on the detailed placement: see the end of this record.

The shift-mode hold stage costs the functional mode setup. After the tree stage r22c read -104.1 ps;
after the shift stage's 678 hold buffers the same database reads -146.9 ps in the functional mode
(placement estimate), because that stage times only the shift mode, whose 10 ns period leaves
every path room for a buffer, and the hold buffers went onto nets that functional paths share, such
as the ``s_axis_tlast`` input.

A trial on r22c's shift-stage database (scratch script, 7 threads) gave the 19 clock gates whose
enables missed setup three BUFx12f more on their clock pins each (about 60 ps of useful skew for the
gates and their flops): the worst path went from -146.9 to -123.1 ps, now an input path into tile
control's ``open_beats``, and setup repair after it reached -67.0 ps WNS and -59.6 ns TNS, the worst
then the packer's accumulator.
Hold repair then inserted 5,777 more buffers and ended at +9.0 ps, with setup at -68.2 ps and
-63.1 ns. The skew is a candidate for the tree stage, at the cost of the hold buffers it adds; the
trial did not route.

r22d put that skew into the tree stage (46449a7) and runs it on r22c's detailed placement. There
the skew comes before setup repair, when 158 gates' enables still miss, and 474 buffers went onto
their clock pins. Setup after the tree reached -68.2 ps and -33.9 ns (r22c -104.1 ps), the worst
still tile control's input gate, then ``m_axis_tready`` into the accumulator (-61.8 ps). Hold
repair ended at -87.6 ps at FF after 8,085 buffers (RSZ-0064), on the spare records, against
-35.3 ps in r22c: skewing every gate that misses before repair moves too many flops. The shift stage
ended at +0.2 ps after 685 buffers.
Its global route overflowed by 2 tracks in 2 gcells and read -143.4 ps of setup, -240.8 ns of TNS
and -85.7 ps of hold, against r22c's -151.2 ps, -106 ns and -31.5 ps. The skew step was taken out
again (revert of 46449a7), and r22c's flow stays the default. A next try should skew only the gates
that still miss after setup repair, as in the trial.

Detailed routing was not started. The global route no longer overflows, but its setup misses by
-151.2 ps, far more than the 50 ps a detailed route should start from. The next steps are the
input paths into tile control (the gate's clock, the hold buffers on the input nets) and the
packer's accumulator paths from ``m_axis_tready``, then the detailed route with its memory and time.

Trials
------

- A global route of r22a's tree stage with ``GROUTE_RESERVE_LOW=0.15`` (the stage script, one
  thread, 8.4 minutes) overflowed by 156 tracks (M2 61, M4 50, M6 45), against 234 at 0.25; setup
  read -216.8 ps and hold -74.4 ps. The reserve moves the overflow but does not remove it, and the
  default stays at 0.25.
- A trial with the router's ``-use_cugr`` option (40 seconds) ended with 85,331 tracks of wire
  overflow in its own count. That router writes no congestion report, and the trial script's
  count, which reads the report, gave 0 overflowing gcells. The flow uses the default router, which
  writes the report; the flow's count has the same weakness with any router that does not.
- Setup repair on the route estimate (``repair_timing -setup`` after ``estimate_parasitics
  -global_routing``, 6 threads) on r22a2's resistance-aware global route, 5,097 violating
  endpoints at -160.0 ps, had not finished its first pass after 20 minutes and was stopped. A
  repair step at global route needs fewer failing endpoints first.
- The check of ``flow/gate_clone.tcl`` was seen to fail: with one flop of the column reader moved
  onto a copy of the expansion gate after cloning (r21b's stitched placement), the stage stopped
  with "cloning changed the gate inputs of 1 sinks".

Hand-off views
--------------

``flow/handoff.tcl`` (90db736, 9d66edf) was run step by step on r13's routed database with r13's
sign-off parasitics, the only routed database and extraction at hand, at two threads: the slow and
fast models, the abstract, the pin order file and both constraint files were written (about five
minutes in all). The models differ as they should: ``m_axis_tdata[0]``'s clock-to-output reads
750 ps at the slow corner and 459 ps at the fast one. The pin order file lists 515 north, 559 south
and 143 west signal pins and 97 supply shapes. ``make handoff`` and ``make b0-handoff`` as targets
were not run, since no routed database of the current RTL exists.

Not run
-------

Detailed route, fill, GDS, extraction, the whole ``signoff run``, the B0 ECO and the hand-off views
were not run on any r22 database. The report folders of r22a, r22b and r22c started as copies of
r21b's, so each report is r22's only once its stage has run again; the figures above were read
after that.

Commit f364777 lists each slice's columns once in ``flow/place.tcl``. With ``SLICE_COLUMN_KEEPOUT``
at 3 and at 0 the 11,605 held cells take the same places and orientations on r22c's floorplan as
before it, but r22c's placement stamp predates it, so make places that build again.
