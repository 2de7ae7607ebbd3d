Stacked register columns, cell padding and the slice zero test
================================================================

Run r27 places RTL b83bb82 (tile control's input count and FIFO entries loaded by enable, record
r25) with the strap mesh of 766fb4a, in ``build_r27`` with the flow of 9553013 and 7 threads. Run
r28 legalizes r27's stitched placement again with one site of padding on either side of every cell
(``DETAIL_PADDING=1``, commit c159894) and takes it through the global route and a first detailed
route. Run r29 carries every fix that these runs justified: the slice zero test (faf45bb), the
respread register columns (0470742) and the padding, in ``build_r29`` from commit e02d3d7.

r27: b83bb82 with the strap mesh
--------------------------------

::

    global placement         -229.8 ps, TNS -129.2 ns (placement estimate, before repair)
    detailed placement       -80.5 ps, TNS -0.287 ns; 125,089 cells, 23,561 buffers, SLVT 4.2%
    clock trees              -69.2 ps, TNS -0.399 ns; hold -47.7 ps at FF after 9,047 hold buffers
    shift-mode hold          +4.1 ps
    global route             2,378 tracks in 1,287 gcells (M2 91.1%, M4 109.5%, M6 107.0%),
                             center cut 101.7%; setup -198.4 ps, TNS -400.5 ns, hold -43.1 ps

The input paths that led r25 (``s_axis_tlast`` into tile control's gate and registers) left the
list after the tree: the tree stage's worst path is the unpacker's zero test of the landed beat,
``landed[477]`` through the 512-bit AND into ``permit_body_q`` (-69.2 ps), then the loop's step into
``permit_last_q`` (-46.3 ps). On the route estimate the worst are ``s_axis_tlast`` into the queue's
read pointer (-198.4 ps) and ``m_axis_tready`` into the packer's accumulator (-172.4 ps), on a route
that overflows.

The global route overflows by 2,378 tracks where r25m, the same grid on 7ca5ffb's placement, had
50; the center cut rose from 82.9% to 101.7%. Nets across the center line, counted on the detailed
placement by their pins' extent, rose from 3,083 (r25) to 3,654, 486 of them driven by the placement
stage's repair buffers. The netlists differ only in tile control, so this is the timing-driven
placement answering a different netlist; r17b and r18b showed such spreads before (record r17).
The router took 53 minutes, relaxing the non-default rule of four clock nets one at a time.

The first run of the tree stage stopped after 25 minutes in its reports:
``report_check_types`` failed with ``STA-0562 report_check_types -mk_types is not a known keyword
or flag``, a flag that the script does not pass. The second run, identical, passed the same line
and gave the figures above. r28's tree stage stopped at the same line with ``invalid command name
"reen"``. Commit e02d3d7 has the stage write ``11_cts_repaired.odb`` before its reports, so that
such a stop keeps the stage's work.

Where the detailed route's markers gathered
--------------------------------------------

r25's marker report after iteration 8 (4,282 markers) put 1,649 of them in the south band at
x 189 to 193 um and 967 at x 239 to 243 um, east of the pin edges of banks 3 and 4 (x 188.9 and
237.6 um), and the same columns again in the north band. The cells there were read on r27's
detailed placement:

- in the box x 188 to 194 um, y 12 to 30 um the cells cover 78.8% of the area with 3,254 pins
  (box x 139 to 145 um beside bank 2: 51.4% and 1,995 pins); of the 1,035 cells in the south
  band's strip x 188 to 194 um, 822 are the packer's logic (287 of them the placement stage's repair
  buffers) and 154 its registers;
- the register columns (flops counted by x in the south band): 190.5 um (86 flops), 192.0 um (49)
  and 194.0 um (88) east of bank 3, and 239.5 um (87) and 243.0 um (86) east of bank 4.

Up to r28 a column that met the keep-out at a bank's pin edge (``SLICE_COLUMN_KEEPOUT``, 3 um west of
the halo to 2 um east of the pin edge) moved alone to the nearer end of the keep-out, next to a
column of its own slice: east of bank 3 three columns then stood within 3.5 um and east of bank 4
two, and the logic between them packed those strips. Commit 0470742 lays the five columns of such a
slice evenly over the slice's clear stretches instead, up to half a pitch short of the next slice's
first column; the closest pair is 3.0 um apart (slice 7: 174.85, 177.82, 180.85, 192.35 and
195.37 um). The control spine and the loop island now keep clear of the moved columns too, and the
spine, which widens until its registers fit, grew from 40 and 32 um (north and south, r27) to 56
and 48 um in r29.

r28: one site of padding
------------------------

r28 legalizes r27's stitched placement with one site kept free on either side of every cell in the
repair, tree and shift-mode stages (``DETAIL_PADDING=1``, flow/padding.tcl), for the pin access on
M2 that the end-of-line and short markers point at::

    detailed placement       -83.2 ps, TNS -0.785 ns; displacement 0.4 um on average, 15.7 um at most
    clock trees              (reports from a fresh session, see below) -91.0 ps, TNS -14.9 ns,
                             hold -117.9 ps; r27's database read the same way: -87.6 ps, -11.6 ns,
                             -117.5 ps
    shift-mode hold          +0.5 ps
    global route             3,347 tracks in 1,590 gcells (M2 86.7%, M4 108.7%, M6 106.7%),
                             center cut 99.7%; setup -173.8 ps, hold -49.0 ps

Padding took the cover of the box east of bank 3 only from 78.8% to 76.2% (3,130 pins): the
legalizer found room close by. The global route overflows more than r27's (3,347 against 2,378
tracks).

.. image:: img/r28_groute_congestion.png

r28's global route (usage by gcell, red at 100%). The padding stays off by default (``DETAIL_PADDING=0``) until a detailed route shows its
worth; r29 carries it.

The tree stage's reports in a session of their own
--------------------------------------------------

After its first stop, r28's tree stage (commit c159894) wrote its database and ran its reports in a
fresh session on it. Read afresh, the placement estimate times the core tree 32 to 95 ps later than
the stage's own session: on r27's database the least and greatest core clock latencies read 276.2
and 658.7 ps against 243.9 and 564.9 ps in the stage, and the crossing registers 605.8 ps against
511.5 ps; on r25's database hold reads -81.8 ps afresh against -35.3 ps in the stage, while r25's
global route estimate read -36.3 ps. Reading the SDC a second time in the fresh session does not
change this. The cause is not known; the stage's own reading agrees with the later route estimate,
so e02d3d7 keeps the reports in the stage's session, and the r28 tree figures above are fresh-session
figures, comparable only with each other.

r29: the zero test by slice, respread columns and padding
---------------------------------------------------------

r29 synthesizes faf45bb's RTL (the landed beat's zero test split into 16 slice flags loaded at the
port, the change of 31133d6 that r19 took back) and places it with the respread columns (0470742)
and ``DETAIL_PADDING=1``, in ``build_r29`` from commit e02d3d7, 7 threads::

    global placement         -173.9 ps, TNS -120.1 ns (placement estimate, before repair)
    detailed placement       -22.2 ps, TNS -0.227 ns; 125,204 cells, 23,249 buffers, SLVT 4.6%
    clock trees              -72.0 ps, TNS -39.3 ns; hold -42.0 ps at FF after 8,911 hold buffers;
                             crossing registers core 488.9 ps, cfg 492.8 ps
    shift-mode hold          -2.2 ps
    global route             131 tracks in 87 gcells (M2 69.3%, M4 88.9%, M6 91.3%), center cut
                             81.9%, in 12 minutes without relaxing a rule; setup -154.1 ps,
                             TNS -192.6 ns, hold -52.6 ps

.. image:: img/r29_units.png

The detailed placement is the best of the current RTL so far (-22.2 ps against r27's -80.5 ps and
r22c's -37.5 ps); its worst paths are the unpacker's ``read_slot`` into the length tables (-22.2
ps) and the loop's step into ``permit_body_q`` (-12.0 ps), and the zero test is off the list. After
the tree the worst are ``m_axis_tready`` into the packer's accumulator (-72.0 ps, 1,024 endpoints
behind one port), and on the route estimate the corner turn's ``column_distance`` into the packer's
head record and spare entries (-154.1 ps).

The strip east of bank 3 (x 188 to 194 um, y 12 to 30 um) now holds 54.8% of its area in cells
with 2,232 pins (r27: 78.8%, 3,254), and the global route overflows by 131 tracks against 2,378 for
r27, with the center cut at 81.9%. Which of the three changes gave how much is not separated: r28
showed that padding alone raised the overflow, so the respread columns and the new netlist's
placement carry the gain.

.. image:: img/r27_groute_congestion.png

.. image:: img/r29_groute_congestion.png

The first picture is r27's global route, the second r29's (usage by gcell, red at 100%).

All of r29's 87 overflowing gcells are horizontal, 28 at x 192.1 to 193.2 um and 58 at x 237.7 to
242.2 um, nearly all in the south band (y 0 to 30 um): on the respread register columns that now
stand first east of the keep-out at the pin edges of banks 3 and 4 (192.35 um for slice 7, 241.0 um
for slice 9). The wires into a middle bank's pins from the east pass those strips on their way round
the bank, which blocks the lower horizontal layers over its height. A keep-out that reaches over the
bank's width (about 8.4 um more east of the pin edge), or banks 3 and 4 mirrored, are the candidates
that follow from this.

r28: a first-pass detailed route and the route ECO's first run
---------------------------------------------------------------

r28's global route was routed in detail for one iteration (``DROUTE_ON_OVERFLOW=1
DROUTE_END_ITER=0``, 8 threads, beside r29's placement): 211,429 violations in 50 minutes at 45.0 GB
peak. Most of the 62,174 markers in the router's report (at most 10,000 a type) lie between x 120 and
240 um, under the overflowing middle; by type the end-of-line rules and shorts on M2 lead (5,301
and 4,518, 3,756 shorts), then the V3 and V4 cut spacing (4,149 and 3,650) and M3 shorts (3,680).

On that database the route ECO stage (``15_eco``, ``ROUTE_ECO_END_ITER=0``, commit c159894) ran for
the first time. It read and extracted the route in 5 minutes and repaired it::

    before     setup -260.5 ps, TNS -739.0 ns; hold -39.0 ps at SS, -56.7 ps at FF (740 endpoints);
               2,766 pins over the transition limit at SS
    transition (func)   4,393 cells added, 1,059 resized
    setup (func)          340 cells added, 3,466 resized (27 minutes)
    hold (func)         1,996 cells added
    transition (shift)      1 cell added
    hold (shift)            none
    repaired   setup -128.4 ps, TNS -154.1 ns; hold +5.2 ps at SS, +5.0 ps at FF;
               52 pins over the transition limit (repaired nets on the placement estimate)

It locked the 136,083 unchanged cells, legalized the new and resized ones and destroyed the wires
of 15,247 of the 21,979 changed nets, and was stopped in its incremental global route after 45
minutes, to give r29's detailed route the machine's memory (the two together had put 10.4 GB into
the swap file). Its own detailed route, the final stage, the GDS and sign-off did not run. On a
shorted first pass these figures only show that the stage works up to its routing.

r29's detailed route
--------------------

r29's global route was routed in detail as a bounded first pass (``DROUTE_ON_OVERFLOW=1
DROUTE_END_ITER=5``, 14 threads), alone on the machine but for r28's route ECO in its first 33
minutes and the CI check in iteration 2:

.. list-table::
   :header-rows: 1

   * - Iteration
     - r29 (violations, time)
     - r25 (first mesh, 7ca5ffb)
   * - 0
     - 146,878 (26.9 min)
     - 99,052 (19.8 min)
   * - 1
     - 90,528 (34.5 min, 47.8 GB peak)
     - 45,573 (26.4 min)
   * - 2
     - 79,379 (37.3 min, with the CI check beside it; 14 GB in the swap file)
     - 38,612 (23.9 min)

It was in iteration 3 when this record was written; with ``DROUTE_END_ITER=5`` it ends on its own
after iteration 5 and writes ``14_droute.odb``, which is not recorded here. Against r25 the counts
are 1.5 to 2 times higher and fall more slowly (by 38% and 12% in iterations 1 and 2, against 54%
and 15%), so this placement does not yet route better than r25's, although its hot strips are gone
from the global route. Three differences are not yet separated: the padding, which r25 did not have
and which raised r28's overflow; r29's 131 tracks of overflow on the respread columns east of banks
3 and 4 (r25: 14); and the strap mesh, whose rail stacks to M5 leave pads on 37.8% of the M4 tracks
(record r25). A detailed route of r29's placement without padding, and the keep-out over the middle
banks' width, are the next runs that this asks for. The router's report of the markers' places is
written only at the end.
