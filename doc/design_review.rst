Tsunami-SRE Design Review
=========================

The architecture of Tsunami-SRE was reviewed once before any design work, by
reviewers who had no part in it and read only the requirements and the plan.
They worked concrete cases through the plan and reported only faults that
they could show with a failing case. Nine faults were shown, all serious, and
the plan was changed for each. Finding 10 came from the testbench's latency
assertions on the RTL. The Specification describes the design after
these fixes. A later change to the architecture is reviewed the same way, and
its findings are added here.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Latency exceeds 20 cycles for sparse tiles. An all-zero tile arrives in
       two beats that are both taken at once, and its 32 records then align
       one a cycle, for about 48 cycles. A 25% tile (10-halfword records)
       leaves 9 records in the window at its last beat, for about 26. A
       sparse tile behind a dense one waits for 35 egress beats.
     - serious
     - ``s_axis_tready`` admits a beat only when the window needs it, and the
       pacing guard holds it while the previous tile's egress would delay
       this one. The first payload beat closes after record 0. Column group 0
       reads rows 0 to 23 early, and a half is released by row group. Empty
       rows skip the bank write, and the last row is forwarded past its bank.
     - Testbench latency assertion on every tile, with tiles whose tail rows
       are empty, tiles whose tail rows hold one nonzero each, a 25% tile and
       a sparse tile after a dense one (``test=latency``)
   * - 2
     - The window is one halfword short and the offset sum one bit short. Row
       0 with 29 nonzeros (31 halfwords) puts a dense row 1 at halfwords 31
       to 64, outside a two-beat window, and the unpacker waits forever. In a
       dense tile record 15 starts at halfword 30, and 30 + 34 wraps to 0 in
       a 6-bit sum.
     - serious
     - The funnel also reads the first two halfwords of the register slice,
       and the next-offset sum is 7 bits wide.
     - Testbench cases with both tiles (``test=window``)
   * - 3
     - The ping-pong handover costs a cycle or more per tile. With
       back-to-back 2:4 tiles, tile C wants half 0 at cycle 64 but the last
       reads of tile A end at cycle 66, so a tile takes 33 to 33.5 cycles.
     - serious
     - Row r of the next tile is written once column group 7 has issued its
       read k = r div 8 (the generation bits per row group). Early reads of
       group 0 shorten the tail.
     - ``bench_tile_cycles_85pct`` and ``bench_tile_cycles_dense`` goals of
       the workload run, over back-to-back tiles of each format
   * - 4
     - One format register cannot serve a window that holds two tiles. A
       bitmap tile followed by a 2:4 tile has the first length of the 2:4
       tile computed as bitmap (10 halfwords instead of 18), which misaligns
       the rest of that tile, or the last masks of the bitmap tile expanded
       as 2:4.
     - serious
     - Each beat is tagged with its tile's format at the register slice, and
       the format bit travels with every record.
     - Testbench run with the two formats alternating back to back
       (``test=window``)
   * - 5
     - Synchronous resets do not reach clock-gated registers. A register bit
       whose clock gate opens only on its write strobe keeps its value
       through a cfg reset, because the reset holds the AXI4-Lite ready
       outputs low and no strobe arrives. The pointers of the packer's record
       buffer survive a core reset the same way.
     - serious
     - Every clock gate in front of registers with a reset is enabled by its
       group enable or by the reset of its domain.
     - Four-state simulation after reset, and the mid-traffic reset runs
       checking every control output (``test=core_reset``,
       ``test=cfg_reset``)
   * - 6
     - A cfg reset loses a prefetched descriptor and can corrupt the
       pointers. Tile N runs, N+1 is prefetched with the read pointer already
       moved, and N+2 is queued. A cfg reset sets the write pointer to the
       read pointer, software posts N+1 and N+2 again, and every later tile
       carries the tag of the tile before. With both resets together each
       pointer copies the other, so both stay unknown.
     - serious
     - The read pointer advances when a tile's first beat is taken. Either
       reset clears both pointers, each domain seeing the other's reset as a
       registered level, and a prefetched descriptor whose tile has not
       started is dropped.
     - Testbench runs with a cfg reset while a descriptor is prefetched, both
       resets together, one-cycle resets, and an access in the first cycle
       after each reset (``test=cfg_reset``, ``test=both_resets`` and
       ``test=core_reset``)
   * - 7
     - A core reset in mid-tile misaligns both streams. After a core reset at
       beat 12 of a 30-beat tile, an ingress source that was not reset offers
       beat 13, which is parsed as a new tile under the next descriptor. An
       egress sink never sees the ``m_axis_tlast`` of the cut tile.
     - serious
     - Both stream peers are placed in the core reset domain, so both streams
       restart at a tile boundary. The Integration Notes state it.
     - Core reset in mid-traffic with the testbench's stream models reset
       alongside and AXI4-Lite traffic running on through it
       (``test=core_reset``)
   * - 8
     - The center cut overflows even after the planned folding of the
       networks. Seven cross-lane networks put about 3,500 wires across the
       center against about 2,400 free horizontal tracks (146%), and about
       2,500 (104%) after folding, before clock, scan and control.
     - serious
     - The datapath is laid out bit-major, 16 slices of one bit of all 32
       lanes, so halfword moves stay inside a slice of about 19 um, and the
       stream pin order follows. About 1,200 wires cross the center. A trial
       placement and global route come before RTL freeze.
     - Trial global route, with the center-cut demand and overflow kept in
       its run record
   * - 9
     - The outline would be sized from a netlist without scan flops. Plain
       DFFHQNx1 flops (0.29 um2) in place of SDFHx1 (0.36 um2) give 7,506 um2
       of cells and a 281 x 70 um core, which scan insertion then fills to
       53.5%.
     - serious
     - The flow swaps in scan flops before the floorplan, so the starting
       utilization counts them.
     - Utilization figure of the floorplan script, held by the CI floorplan
       check
   * - 10
     - The latency bound and the throughput figures cannot both hold for
       every sequence of tiles. The back end takes 32 read cycles a tile, and
       a tile whose last beat can come early (an all-zero tile ends after two
       beats) cannot be told apart at its first beats from a long one. Back to
       back all-zero tiles measure 34 to 41 cycles, an all-zero tile behind a
       dense one 41. A guard low enough to hold such tiles back holds every
       tile and stretches the period to about 50 cycles.
     - serious
     - ``s_axis_tlast`` is seen at the port in the cycle the beat is
       offered, so a beat that ends a tile can be held alone. Two registered
       permits, for beats that end a tile and for the others, are selected by
       ``s_axis_tlast`` in one gate, and the last beat is paced by the
       previous tiles' owed column reads, records and egress beats. A bitmap
       tile that ends late cannot be told at the port, and is held only while
       the ring holds six beats.
     - every bench run asserts the bound on every tile inside the latency
       window, the window run also right after sink stalls (all pass); a late
       bitmap tile whose last beat arrives while the ring holds fewer than six
       beats stays a known weakness

The review also recomputed these budgets and found them met. They are
estimates from Liberty tables, not results of runs, and the bank read rests
on the macros' typical-only Liberty.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Budget
     - Needed
     - Available
   * - ``m_axis_tready`` to the accumulator
     - about 280 ps
     - about 380 ps
   * - bank read through the read rotator
     - about 600 ps
     - 889 ps
   * - hold padding at the macro inputs
     - about 1.2% of cell area
     - 8%
   * - B0 resizing of flop-driven outputs
     - about 1.1% of cells
     - 5%

Cases from the second review
----------------------------

A second reading of the plan, made after the RTL existed, sent six cases
found by reading alone. Each case that concerns the function has a directed
test in the top-level testbench, and a test that fails stays in its run and
makes the run fail. The table gives the outcome on the RTL before and after
the rework of the ingress admission (two registered permits selected by
``s_axis_tlast``, a deeper beat ring and last-beat pacing) and of the packer's
accumulator and the queue's reset. Latency is in
``core_clk`` cycles and the cycle figures are the mean time between trailer
handshakes.

.. list-table::
   :header-rows: 1
   :widths: 4 24 32 20 20

   * - No.
     - Case
     - Test
     - Before the rework
     - After the rework
   * - 1
     - A tile that reuses a half marks its empty rows while the previous
       tile in that half still reads them, so the previous tile loses data
       in columns 28 to 31.
     - ``test=directed``, phases "half reuse behind a held dense tile". A
       dense tile, an all-zero tile and a tile with data in row 0 alone
       (row 0 dense or short, then 31 zero masks, or cut by an early
       ``s_axis_tlast`` on beat 0 or beat 1). ``m_axis_tready`` is held low
       for 8 or 40 cycles from each of the dense tile's egress beats 16 to
       34, and every beat is compared with the model.
     - passes, 190 sequences
     - passes, 190 sequences
   * - 2
     - A registered ``s_axis_tready`` cannot hold back a last beat, so a
       short tile right behind a long one misses the latency bound.
     - ``test=directed``, phases "tile of 16 zero rows after a 29-beat
       tile" and "29-beat tiles back to back". The long tile has rows of 28
       then 26 nonzeros (864, 29 ingress and 31 egress beats), the short one
       the same first 16 rows and 16 zero masks in its last beat.
     - fails, latency 28 after one long tile and 30 after three, 33.00
       cycles a tile for the long tiles
     - fixed: latency 18 in both and 32.00 cycles a tile. The packer's
       accumulator holds three beats, so records 6 to 31 (34 halfwords each)
       no longer stall it
   * - 3
     - A core reset of one or two cycles brings old descriptors back.
     - ``test=core_reset``, phases "1-cycle core reset after 5
       descriptors" and "2-cycle ...". Five descriptors are pushed and used,
       a tile is offered with none queued, and ``core_rst_n`` falls on
       either ``cfg_clk`` phase at four offsets against back-to-back
       ``STATUS`` reads. Three new descriptors follow.
     - fails. No old descriptor starts a tile and the new tiles carry their
       own tags, but one read on cfg phase 0 shows ``STATUS`` 0x0001_0005
       (LEVEL 5 with CORE_RESET set) for both widths
     - fixed: the cfg side clears both of its pointers at the edge that
       first sees the core reset, so LEVEL reads 0 from then on
   * - 4
     - Tiles just under 85% with clustered dense rows take more than 32
       cycles.
     - Rows 0 to 4 with one nonzero each and rows 5 to 31 dense (869
       nonzeros, 30 beats), and the nearest 2:4 tile (rows 0 to 4 with one
       nonzero value). Two of each join the 85% mix of ``test=workload``,
       and ``test=directed`` sends 12 of each back to back
       (``FIGURE tile_cycles_clustered`` and ``tile_cycles_clustered_24``,
       limit 32).
     - fails, 41.00 for the bitmap tile, 32.00 for the 2:4 tile, 33.74 for
       the 85% mix
     - passes, 32.00 for both and 32.00 for the 85% mix
   * - 5
     - Ingress pacing against the column reads makes short tiles miss the
       latency bound.
     - ``test=directed``, phases "all-zero tiles back to back" and
       "all-zero tile after a dense tile", latency asserted on every tile.
     - fails, 19 and 33, 9 and 35
     - passes, 18 and 18, 9 and 18
   * - 6
     - Skew between the ``core_clk`` and ``cfg_clk`` ports is not in the
       constraints, so a path between the clocks that signs off with no hold
       slack fails when one clock arrives 20 ps after the other.
     - The Integration Notes limit the skew between the two ports to 10 ps,
       and the constraints add 10 ps to the setup and hold uncertainty of
       every path between the clocks, in both directions. Sign-off's timing
       checks then cover it.
     - not constrained
     - fixed in the constraints

For case 1 the column reader waits for packer room only before read k = 3
of a group, so the worst moment it can reach is column group 7 stopped
between reads k = 2 and k = 3. Eight of the 38 holds of each variant stop it
there, which was confirmed by tracing the RTL outside the committed
testbench. Before the rework the third tile is written into the half during
every such stop, up to row 23 at most. After the rework only the tiles with
31 zero masks are, and the tiles cut by an early ``s_axis_tlast`` are not
written before read k = 3. No row from 24 to 31 is written or marked empty
before read k = 3 on either RTL.

The Interface Specification now states that ``STATUS.LEVEL`` reads 0 from
the ``cfg_clk`` edge at which ``STATUS.CORE_RESET`` turns 1. Before the fix the
cfg copy of the read pointer took the cleared core pointer one ``cfg_clk``
edge before the write pointer was cleared, and LEVEL read 5 for one cycle.

In the stream of long tiles of case 2, ``m_axis_tvalid`` dropped for two
cycles after the first payload beat of every tile, because the packer's
accumulator filled during the 34-halfword records and the column reader then
lost a read to the credit check. A tile of 31 egress beats has one spare
cycle in 32, so the period was 33.

Review of the floorplan changes of r21
--------------------------------------

Three changes to the physical plan were reviewed from the Specification
alone: the register columns spread over the whole slice, the sparser macro
grid, and the outline taken as fixed at RTL freeze with the scan enable tree
built on the placement. Recomputed items that held are left out.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Spread at a pitch of 4.87 um, one or two columns of each odd slice fall
       on a bank in the band between the banks, and others stand 2.4 to 3.8 um
       from a bank's edges, so the wires into the banks meet register columns
       again at their pin edges.
     - high
     - None yet. The placement keeps the columns off the macros and their
       halos. A keep-out from the pin edges is open.
     - Run r21b: the global route with the trees overflows by 420 tracks, 394
       of them just west of banks 3 and 4
   * - 2
     - Slice 0's first columns fall where the plan puts the queue macro, the
       register block and the cfg tree, and the queue's position is not given.
     - medium
     - None. The columns skip the macros' halos.
     - Floorplan check (no cell in a keep-out) on r21b
   * - 3
     - The trial route and the scan enable tree figures came from r18, before
       the columns were spread. Spread columns lengthen the leaves' wires.
     - medium
     - Measured on the spread placement.
     - Run r21b: trial route 290 tracks; scan enable tree 60.5 ps worst
   * - 4
     - The Power grid section did not describe the M5 and M8 straps over the
       macros, and contradicted a regular macro grid.
     - high
     - The section now gives every layer of the grid.
     - This review
   * - 5
     - The drop of a bank cannot be derived: each M5 strap and its stack now
       carry about three times the current, and some banks get two straps of
       a net.
     - high
     - None yet. The drop is an OpenROAD estimate (1.1 to 1.5% at the
       macros when scaled to 2 mW).
     - Open: signoff's ir check on the routed layout
   * - 6
     - Whether 2.88 um is the pitch of a net or between the nets was not said.
     - medium
     - The Power grid section gives the pitch of each net.
     - This review
   * - 7
     - The starting utilization of the grown netlist (48.14%) was not given.
     - medium
     - The Sizing section gives 16,320.0 um2 and 48.14%.
     - Floorplan report of r21b
   * - 8
     - The center cut and pin pitch margins still use the first plan's 74 um
       core height.
     - low
     - The Margins section now counts the tracks and pin pitches of the
       frozen core.
     - Trial routes of r21b (center cut 79.8% without trees, 94.8% with)
   * - 9
     - The chains hold about 1,370 flops each, not about 1,000.
     - low
     - The Clock gating and scan section gives 1,370 or 1,371.
     - Stitch report of r21b
   * - 10
     - The scan enable tree's own check allows 100 ps, above the 97.5 ps that
       repair works to.
     - low
     - None yet. The tree reads 60.5 ps worst.
     - Run r21b

Review of the clock and floorplan changes of r22
------------------------------------------------

Three changes to the physical plan were reviewed from the Specification
alone: the clock gate copies and the tree rules of section Clock trees, the
register columns kept clear of the banks' pin edges, and the scan enable tree
built after the gates are copied. Recomputed items that held are left out.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A macro fed from the nearest leaf could end up behind a gate copy and
       run on a gated clock, and the queue's rule did not say that the leaf
       must be of the same clock.
     - high
     - The tree stage walks each clock's tree through buffers and inverters
       only, so a macro is fed from the ungated register tree of its own
       clock. The Clock trees section now says so.
     - Tree stage log of r22c: every bank on a ``core_clk_regs`` net, the
       queue's write clock on ``cfg_clk_regs``
   * - 2
     - Useful skew moves a gate's flops about 60 ps later with no check of
       the paths they launch, of port outputs, or of the enable's hold, and
       a gate that misses by more than 60 ps is left as it is.
     - high
     - The skew was taken out of the tree stage again. A next try skews only
       the gates that still miss after setup repair and rechecks the skewed
       groups' launch paths and hold.
     - Run r22d: skew on 158 gates before repair, hold -85.7 ps and TNS
       -241 ns on the route estimate against r22c's -31.5 ps and -106 ns
   * - 3
     - A copied gate's enable reaches the far copies through a chain of up to
       eight BUFx12f, about 200 ps across the core, which is not budgeted.
     - high
     - None yet. The chain is timed with the rest after the tree; enables
       from ports should stay off copied gates.
     - Open: r22c's worst gate enables are tile control's uncopied gates
   * - 4
     - The cfg tree is balanced before the skew, and skewed groups may hold
       crossing registers, whose paths to and from csr then lose 60 ps.
     - medium
     - None yet. Crossing registers should be excluded from the skew, or the
       root delay recomputed after it.
     - Open, with the skew (run r22d: crossing registers core 497.0 ps,
       cfg 499.7 ps after the skew)
   * - 5
     - A bank's two clock pins (50 fF) on one BUFx12f may come close to the
       80 ps clock limit, and the nearest leaf does not bound the bank's
       offset from the flops across the core that use its data.
     - medium
     - None yet. Measured on r22c's route estimate, the banks' clock pins
       read 59 to 62 ps at SS and are clocked 18 to 54 ps after the flops'
       mean arrival.
     - Route estimate of r22c
   * - 6
     - Registers under 128 bits cannot form groups of 16 within 36 um in the
       bit-major layout, and gates of 48 flops or fewer that span the core are
       never copied.
     - medium
     - None yet. The copy script takes smaller groups where a slice holds
       fewer flops; the original gate stays at its group's centroid. Spread
       rather than count as the rule is open.
     - Copy log of r22a (the forwarded chunk's 64 flops in 8 groups of 8)
   * - 7
     - The leaf balance adds one buffer a round, and its order against the
       useful skew was not stated.
     - medium
     - The stage repeats the round until every leaf is within 75 ps of the
       latest, before the skew. The Clock trees section gives the order.
     - Tree stage log of r22c (two rounds)
   * - 8
     - The center cut had 297 clear tracks left with the trees on r21b, and
       the copies, their enable chains and the trunks' rule could use them.
     - medium
     - The global route with the copies and chains measures it.
     - Run r22c: center cut 78.4%, no overflow
   * - 9
     - The side of the pin edge and a minimum gap between moved columns were
       not stated.
     - low
     - The banks face west. The placement stops with an error if two moved
       columns come closer than a flop and a site.
     - Placement log of r22c (16 columns moved, no overlap)
   * - 10
     - Chains stitched by location may hop between skewed and unskewed
       groups, and the scan enable tree's figures are of r18.
     - low
     - None yet for the hops, which shift-mode hold repair covers. The
       section now gives r22a's load count.
     - Open (run r22d's shift stage ended at +0.2 ps after 685 buffers)
