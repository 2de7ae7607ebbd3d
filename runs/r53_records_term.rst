Records term of the pacing guard, and columns clear east of the pin edges
==========================================================================

Runs r53 and r54 lay out 12b89e7's RTL, in which the pacing guard also bounds the records owed to
the packer, and compare two placements of it: r53 with the flow of r52, and r54 with the register
columns of the north and south bands kept 4 um instead of 2 um clear east of each bank's pin edge
(``SLICE_COLUMN_CLEAR_EAST``, d2c3510). Both ran from synthesis to global route at 6 threads, side
by side, each in a build folder of its own under ``/var/cache``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - Source
   * - r53
     - 5350e53 with ``SLICE_COLUMN_CLEAR_EAST=2``
   * - r54
     - 5350e53 with the defaults (``SLICE_COLUMN_CLEAR_EAST=4``)

RTL
---

A tlast beat taken right after a stall of the sink found the packer's record buffer full and the
column reader waiting at the end of a column group for room for four records. The reads owed and
the egress beats due both assume that the back end runs at full pace after the decision, so 11
tiles of the window run's new sink-stall phases took 21 cycles on 68af2c3. 12b89e7 adds a third
sum, 32 records for every tile whose tlast beat was taken less the records that the packer takes,
held at 18 or less (the Specification, section Pacing guard, derives it). The comparison is
registered and selected by ``beat_last``. The synthesized netlist has 10 more flops (23,241 in the
scan chains).

Placement and trees
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r52 (09411fc)
     - r53
     - r54
   * - starting utilization
     - 53.34%
     - 53.62%
     - 53.62%
   * - placed setup WNS, TNS (after repair)
     - -36.4 ps, -0.24 ns
     - -99.5 ps, -0.65 ns
     - -51.3 ps, -0.21 ns
   * - after the trees, setup WNS, TNS
     - -61.5 ps, -1.78 ns
     - -145.4 ps, -5.63 ns
     - -126.1 ps, -1.77 ns
   * - hold after the trees, shift mode
     - 3.0 ps, 8.5 ps
     - -1.8 ps, 7.4 ps
     - 3.9 ps, 8.6 ps
   * - hold cells after the tree stage, added in the shift stage
     - 2,288, 50
     - 2,211, 41
     - 2,360, 40
   * - global route overflow
     - 537 tracks, 354 gcells
     - 2,388 tracks, 1,389 gcells
     - 1,437 tracks, 951 gcells
   * - center cut (M4, M6)
     - 91.6% (99.8%, 100.4%)
     - 94.7% (104.1%, 105.1%)
     - 95.9% (102.7%, 104.4%)
   * - route estimate setup WNS, TNS, hold
     - -167.4 ps, -318.1 ns, -10.7 ps
     - -188.4 ps, -337.0 ns, -16.9 ps
     - -229.2 ps, -340.6 ns, -23.4 ps

Both global placements converged, at iteration 403 (r53) and 402 (r54) with 9.8% overflow, and
their timing-driven repairs grew the cells by 9.8% and 9.3% (r48: 8.8%). r54's placed misses are
the bank read data into the column reader's read register (bank 0 -51.3 ps and bank 7 -30.1 ps,
macro arcs and so estimates), ``s_axis_tlast`` to ``s_axis_tready`` (-28.4 ps, r52 -36.4 ps) and
``s_axis_tlast`` into the descriptor queue's read pointer (-22.3 ps). The new ``records_ok`` flop
reads -4.5 ps. r53 lost 99.5 ps on the read pointer. After the trees, r54's bank read paths read
-126.1 and -95.0 ps, and the read pointer -76.7 ps.

Global route
------------

Overflow by position along the die (tracks, from the routers' congestion reports):

.. code-block:: text

    x (um)                               r52    r53    r54
    140 to 160 (bank 2)                    0    301     37
    182 to 184, south band (slice 7)       0      0    206
    188 to 190, middle band (bank 3 pins) 110    389    308
    192 to 194, south band (slice 7)     257    438      7
    other 180 to 200                      72    758    547
    200 to 240                             6    216    310
    240 to 260 (bank 4)                   92    225      2
    elsewhere                              0     61     20
    total                                537  2,388  1,437

On the same netlist the clear stretch east of the pin edges takes the overflow from 2,388 to 1,437
tracks. The walls of SDFHx1 cells at x 192 and 241 um, which r52 and r53 show in the south band,
are gone (438 to 7 and 225 to 2 tracks). Slice 7 now lays four columns 2.5 um apart west of bank
3's keep-out, and they form a new wall at x 182 um (206 tracks).

Neither placement of the new netlist routes as r52's did. The center cut's demand rose from 5,139
(r52) to 5,312 and 5,379 of 5,611 clear tracks, and the congestion map shows the whole middle of the
die above 90% rather than a few columns. The route guides of the three databases show where the
extra demand comes from:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Across the center cut (x 199.26 um)
     - r52
     - r53
     - r54
   * - nets with pins on both sides
     - 3,257
     - 3,447
     - 3,408
   * - their demand in tracks (M2, M4, M6)
     - 4,504
     - 4,674
     - 4,687
   * - demand of nets into the unpacker
     - 1,249
     - 1,650
     - 1,661
   * - bit clusters of eight slot flops on the far half from their slice (of 512)
     - 42
     - 161
     - 154
   * - ``wire*`` repair buffers in the design
     - 4,412
     - 5,101
     - 5,180

The north band's first register pattern, ``u_ingress_unpack.slot_data``, matched no instance: the
ring's slot registers are named ``g_slot[i].data``, so their 4,096 flops were left to the placer.
r52's placement happened to keep most of each bit's eight slot flops near its slice. In r53 and r54
a third of the bits stand on the far half of the die, and each crosses the center cut twice, from its
``s_axis_tdata`` pin to the slot flops and from them to the record select held in the slice. The
repair buffers on those long nets follow. The 10 flops and one net that 12b89e7 adds lie on the
control spine and have no route guide across the cut. Synthesis of the new RTL also changed about
1,000 other cells, which is enough to move a placement that nothing holds. 4326053 corrects the
pattern and makes the placement stage fail on a pattern that holds no flop (run r55).

The worst paths of r54's route estimate are the corner turn's column counts into the packer's record
buffer (-229.2 ps) and, for hold, input ports into the unpacker's landed register (-23.4 ps).

.. image:: img/r54_units.png

.. image:: img/r54_groute_congestion.png

r55
---

r55 places the same netlist as r54 with 4326053, which holds the ring's slot registers in their
slices: the placement stage now holds 16,784 datapath flops instead of 12,688 (4,096 slot flops,
256 a slice, on top of the north band's columns), and lists the flops that each register pattern
holds. Its global placement reached its first timing-driven repair at iteration 187 (63.4%
overflow, r54 at iteration 223 and 63.0%) at 19:18. The repair printed no progress row, a tenth of
the 128,939 nets, for 80 minutes, and a stack sample showed it in ``repair_design``, building
Steiner trees for the parasitic estimate of one net after another. It ended after 86 minutes, while
r54's whole global placement took about 60:

.. code-block:: text

    first timing-driven repair        r54       r55
    slew violations                 8,813    11,084
    long wires                      4,017     3,001
    buffers inserted               22,223    25,667
    cell area                      +19.7%    +21.1%

The placement then converged at iteration 381 (10.0% overflow) with 8.1% more cell area from
its repairs (r54: 9.3%), and the detailed placement stage followed:

.. code-block:: text

                                          r54          r55
    final HPWL of global placement       1.154e6 um   1.038e6 um
    cells after detailed placement       146,143      143,061
    buffers                              29,960       26,889
    design area                          23,244 um2   22,857 um2
    placed setup WNS, TNS                -51.3 ps,    -26.3 ps,
                                         -0.21 ns     -0.16 ns

r55's worst placed paths are ``s_axis_tlast`` to ``s_axis_tready`` (-26.3 ps) and into the
descriptor queue's read pointer (-19.6 ps), then the packer's ``egress_tile_pop`` into the ingress
permits (-11.8 ps). The bank read paths that led r54 are no longer among them. This is the best
placement of any RTL so far. Its tree stage, shift stage and global route were still running when
this record was written, so its routability is not yet known.

.. image:: img/r55_units.png

r56
---

r56 repeats r55 (8fbe798, whose flow is 4326053's, 6 threads) on a new machine, since r55's build
folder was lost with the old one. Its detailed placement is r55's to the figure (-26.28 ps,
-0.159 ns), so the placement repeats at a fixed thread count across machines. This machine is
slower: the placement stage took 4 hours 15 minutes, of which the first timing-driven repair took
most, against 86 minutes for that repair on the old machine.

.. code-block:: text

                                   r54 (slots free)        r56 (slots held)
    after the trees, setup         -126.1 ps, -1.77 ns     -60.4 ps, -1.41 ns
    after the trees, hold (FF)     3.9 ps                  -52.8 ps (RSZ-0064), 3,185 hold cells
    shift mode hold                8.6 ps                  10.6 ps
    global route overflow          1,437 tracks, 951 gcells   47 tracks, 41 gcells
    center cut (M2, M4, M6)        95.9%                   79.0% (61.1%, 85.7%, 96.7%)
    route estimate setup, TNS      -229.2 ps, -340.6 ns    -254.3 ps, -196.1 ns
    route estimate hold            -23.4 ps                -28.7 ps

Holding the ring's slot registers in their slices takes 949 tracks off the center cut's demand
(5,379 to 4,430 of 5,611 clear tracks) and the global route's overflow from 1,437 to 47 tracks.
Hold repair after the trees stopped short of its margin (RSZ-0064) with 6,934 endpoints found and
-52.8 ps left; the worst path of the route estimate starts at ``u_core_reset.stage[2]``. Neither
was analysed further in this session, and the stages after the global route did not run.

.. image:: img/r56_groute_congestion.png

Checks
------

- ``scripts/scan_shift`` on the netlist written from r54's shift-mode database passed: all 16
  chains shift their pattern through 23,241 flops.
- ``scripts/metrics.tcl`` on r54's global route: hold cells 1.08% of the cell area, SLVT 12.99% of
  154,189 cells, utilization 62.9%, 14.7 ps between the crossing registers' core and cfg clocks.
- ``scripts/b0_count.tcl`` on r54's global route predicts 2,409 cells for the B0 ECO (149 hold
  endpoints, 2,260 nets over 100 ps) against 7,709.
- CI from a clean clone of 6cfc85e placed the same RTL without the timing-driven mode and passed,
  at a starting utilization of 53.62%.

What was not run
----------------

r53 was not checked by ``scan_shift``, ``metrics.tcl`` or ``b0_count.tcl``. No placement was routed
in detail, and the final stage, GDS, the whole ``signoff run`` and the B0 ECO were not run on this
RTL. The detailed route waits for the global route to fit. The counts of nets across the center
cut come from the route guides of the global-routed databases. The unit of an unnamed cell was
inferred from the nearest named flop, so the per-unit figures are approximate and the totals exact.
