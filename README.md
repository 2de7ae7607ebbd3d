# Tsunami-SRE

Tsunami-SRE is the sparse tensor re-layout engine of an AI training accelerator's memory
subsystem. It takes sparse 32 x 32 tiles of 16-bit elements as row records (bitmap or 2:4
structured form) from a 512-bit AXI4-Stream, expands them into eight 64 x 64 staging banks,
reads them back by columns and sends the columns, compacted to bitmap records with a trailer of
record offsets, on a second 512-bit AXI4-Stream. Descriptors and control sit behind AXI4-Lite.
The block is one flat level, `tsunami_sre`, on ASAP7 at 889 ps (SS, 0.63 V, 100 C).

![placed layout, registers colored by unit](runs/img/r55_units.png)

The picture shows run r55's placement of the current RTL: the datapath registers stand on five
columns in each of the 16 bit slices, clear of the banks' pin edges in the north and south bands
(north band: unpacker ring in blue and expanded row in cyan; between the banks: column reader in
yellow and corner turn in orange; south band: packer in red, its beat queue on the columns), tile
control's registers in purple on the spine, the banks and the queue in black, and all other cells
in gray.

**The design is not signed off.** `signoff/pending` lists every open item with its best figure and
cause. Where it stands (records in `runs/`, table below):

- Function: the RTL was frozen at a25e773. The current RTL repairs the ports as follows (record
  [r30](runs/r30_port_repairs.rst)):
  - the stream and AXI4-Lite handshakes stop at the edge that samples a reset port low, so a peer
    reset by the port exchanges nothing with logic that the reset is about to clear;
  - a tile's `s_axis_tlast` beat enters the ring before its handshake, which the pacing guard
    holds, so tiles with an early `s_axis_tlast` stay within 20 cycles and sparse tiles run at 32
    cycles a tile;
  - the ingress ring holds eight beats and the packer's beat queue holds the beat on the stream
    and four behind it, so the tiles with short rows and short columns of the bench run at 32
    cycles;
  - the permits are picked by the alignment loop's step outcome, and tile control's bound sum is
    registered (9e0cdff), which changes no cycle at the ports;
  - tile control counts the egress beat sent as the head tile retires, beat 1 of a bitmap tile is
    taken right behind a beat 0 that is not all zero, and a bitmap tile's egress bound is one beat
    lower where its record 0 padding provably fits (1b40e00 to d890065), so every arrangement of
    `make sweep` runs at 32 cycles a tile;
  - for timing, and with no cycle changed at the ports (09411fc): tile control's FIFO entry at the
    write pointer follows the head descriptor, so the tile start reaches none of the 176 entry
    flops; the packer's pop waits on a registered flag and only selects outcomes worked out ahead;
    and the oldest entry of a five-beat queue drives m_axis, so `m_axis_tready` reaches nine
    registers instead of the 565 of the output register. Every log of `make bench` matched
    8b648b9's line for line, and a lockstep simulation of both RTL versions outside the repository
    compared every port in 2,394 runs and about 38 million cycles (all bench runs, 1,200
    backpressure seeds, 76,250 random core and cfg resets of one to three cycles, runs that fill the
    tile FIFO) with no mismatch. The bench run `fifo_full` (26d5c4c) fills the tile FIFO from the
    ports, which no other run does.
  - the pacing guard also bounds the records that the packer still has to take (12b89e7). A tlast
    beat taken right after a stall of the sink found the packer's buffer full and the column reads
    waiting for its room, and 11 tiles of the window run's new sink-stall phases took 21 cycles on
    68af2c3; they take 19 at worst now, with every throughput figure unchanged.

  Every bench run passes with `ALIGN_BEATS` at 2 and at 3 (18 runs), `make sweep` passes all
  4,320 runs on 12b89e7, and signoff's lock, design, bench, coverage and mutant checks pass on
  18a6232 (12b89e7's RTL), with 100% of lines and branches and the same four survivors as on
  c532f43 (see the table). signoff's bench runs the 12 entries of `design.json`, its limit, so it does not run
  `fifo_full`.
- Area: the ring, the queue and the guard take the scan netlist from 20,714 flops (6673aa0) to
  23,241, so the starting utilization in the outline fixed at freeze is 53.62% against 48%
  (`starting_utilization`; 12b89e7's RTL in r54's floorplan).
- Layout (records [r53](runs/r53_records_term.rst) and [r47](runs/r47_converged_placement.rst);
  earlier runs in [r38](runs/r38_hold_cells.rst) and [r43](runs/r43_throughput_repair.rst)): every
  global placement from r42 to r46 saw divergence after its second timing-driven repair and went
  back to a snapshot at 19.5% overflow. With that repair at 35% overflow
  (`PLACE_REWEIGHT_OVERFLOW="64 35"`) the placement converges at 10% (r48). Setup repair strung
  buffers in series, each driving only the next, and from 6e952b5 and f9f2413 the detailed placement
  and tree stages take them out and repair again without buffering. With both, r52 placed 09411fc's
  RTL at -36.4 ps and -0.24 ns and read -61.5 ps and -1.78 ns after the trees. r54, the current RTL
  (12b89e7) with the register columns kept 4 um clear east of the banks' pin edges (d2c3510), places
  at -51.3 ps and -0.21 ns, led by two bank read paths (macro arcs, estimates), reads -126.1 ps and
  -1.77 ns after the trees, meets hold at 3.9 ps and 8.6 ps in shift mode, and all 16 chains of its
  shift-mode netlist shift their pattern. The hold-cell repair, leaf-ordered chains, the ready path
  beside its pins and the gates' lead allowance of r38 to r44 stay in the flow.
- Routability: no placement of the current RTL fits the global route. r54 overflows by 1,437 tracks
  in 951 gcells (center cut 95.9%) and reads -229.2 ps and -340.6 ns on its estimate. The same
  netlist with the columns 2 um clear, as r52 had them (r53), overflows by 2,388 tracks with walls of
  register columns at x 192 and 241 um in the south band, which r54 no longer has. r52's placement
  of 09411fc's RTL overflowed by 537 tracks at a center cut of 91.6%. Across the center cut the
  demand stands within 4 to 9% of the clear tracks. Most of the rise comes from the ingress ring's
  slot registers: the placement stage's pattern for them matched no flop, so the placer laid them
  out freely, and in r53 and r54 a third of their bits stand on the far half of the die from their
  slice. 4326053 holds them in their slices and fails on a pattern that holds no flop. r55, which
  places with them held, places at -26.3 ps and -0.16 ns with 10% less wirelength than r54, the best
  placement of any RTL so far. Its global route has not been read.
  No placement of the current RTL has been routed in detail. On earlier RTL, r25 (7ca5ffb) fell from 99,052
  violations after iteration 0 to 1,942 after iteration 12 and was stopped unfinished, and r29
  (faf45bb) read 79,379 after iteration 2 (record [r27](runs/r27_stacked_columns.rst)). The detailed
  router needs about 45 GB, the whole machine, and 20 to 50 minutes an iteration.
- Back end: final, GDS and the whole `signoff run` have not run on the current RTL. The last whole
  run is r13's, on the frozen RTL's shorted first pass, and the layout rows of `signoff/pending`
  name the items that it failed.
- B0: the ECO scripts and configuration are written; the ECO has no routed A0 database to start from.

## Outline at RTL freeze

The outline follows from the synthesized netlist of commit a25e773 with scan flops at 48% starting
utilization (`ALIGN_BEATS` = 2, run r08). It is held by the goal `die_area_um2` in the locked
limits, `signoff/tsunami_sre.limits.toml`, and the flow takes it as given (`DIE_OUTLINE` in
`flow/config.mk`; runs r17 to r19 sized it from the netlist and ran on a die of 39,920 um2). Later
RTL changes need a reason from a report, a review or a failing test. The changes from commit 955bf7a on follow from the placed paths of r16 to r18 (record
[r17](runs/r17_early_selects.rst)) and add 594 flops: 112,614 cells and 20,698 flops at synthesis
of 955bf7a.

| figure | value |
|---|---|
| synthesized cells | 111,901 (100,787 without buffers), 20,104 flops |
| standard-cell area with scan flops | 16,293.6 um2, macros 1,974.8 um2 |
| starting utilization | 48.07% |
| core | 389.880 x 97.470 um |
| die | 398.520 x 99.630 um, 39,705 um2 |

## Targets and results

| target | limit | measured | run | source | status |
|---|---|---|---|---|---|
| throughput, up to 85% density | <= 32 cycles a tile | workload class 32.00 (85% mixes, all-zero and nearly empty tiles of both formats, short rows and short columns at the start and in mid-tile, record 0 of 33 and 34 halfwords); each of the directed run's 30 figures 32.00, among them dense and all zero alternating (goal 33.5) and six 870-nonzero tiles with short columns or short rows in mid-tile (32.50 to 33.50 on 86b7891); `make sweep`: all 2,160 short-row and short-column arrangements 32.00 (259 over 32 on 86b7891), worst latency 19, in both window settings | signoff bench, `test=workload` and `test=directed`; `make sweep` | d890065 (tested at 77eedc0), both `ALIGN_BEATS` settings; 09411fc's `make bench` logs match 8b648b9's line for line, and `make sweep` passes on 09411fc; on 12b89e7 (the records term of the pacing guard) every throughput figure of `make bench` is unchanged and `make sweep` passes 4,320 of 4,320 | met |
| throughput, dense | <= 35 cycles a tile | 35.00 | signoff bench, `test=workload` | d890065, both `ALIGN_BEATS` settings; 09411fc's `make bench` logs match 8b648b9's line for line; 12b89e7 unchanged | met |
| latency, last ingress beat to first egress beat | <= 20 cycles, every tile, with `m_axis_tready` high from four cycles before the last ingress beat | every tile inside the window in all 18 runs of `make bench` within the bound, worst 19 cycles (the errors run 20); the window run's sink-stall phases 2,724 tiles in the window, worst 19 (21 cycles on 11 tiles on 68af2c3, before the records term); early-tlast tiles alone 11 to 14 cycles (24, 24, 21 and 21 on faf45bb) | signoff bench, every run, and `make bench` | 18a6232 (RTL 12b89e7), both `ALIGN_BEATS` settings | met |
| coverage | 90% of lines and branches | 100% of lines (1,048) and of branches (426) | signoff coverage | 18a6232 (12b89e7's RTL) | met |
| mutants | 85% over all modules, 70% in control | 29 of 30 (96.7%), 17 of 20 (85%) on 18a6232 (12b89e7's RTL), the same survivors as on c532f43's RTL: the three survivors of before and one more, the tile FIFO entries' load during reset (`u_core_reset.stage[2]` stuck at 0 in `entry_load`), which no port can show, since the entry at the write pointer loads in every cycle that no tile is open and the others are written before they are read; on d219cc8's RTL 29 of 30 and 18 of 20, whose survivors showed at no port in 148 lockstep runs of about 2.75 million cycles ([r34](runs/r34_density.rst)) | signoff mutants; a scratch lockstep bench outside the repository | 18a6232 (12b89e7's RTL), c532f43 (09411fc's RTL); d219cc8's RTL (eb516f0) and 51e3805 for the earlier lockstep runs | met |
| core_clk setup at SS, placed, ideal clocks | WNS >= 0 (placement aim: about -45 ps, 5% of the period) | **r55, the current RTL (12b89e7) with the ring's slot registers held in their slices (4326053): -26.3 ps WNS, -0.16 ns TNS** (s_axis_tlast to s_axis_tready, 109 ps between the ports' budgets; then into the descriptor queue's read pointer -19.6 ps); r54, the same RTL with the slots left to the placer: -51.3 ps WNS, -0.21 ns TNS (the bank 0 and bank 7 read data into the column reader, -51.3 and -30.1 ps, macro arcs and so estimates; then s_axis_tlast to s_axis_tready -28.4 ps and into the descriptor queue's read pointer -22.3 ps); r53 (the same RTL, 2 um clear) -99.5 ps, -0.65 ns (s_axis_tlast into the read pointer); r52, 09411fc's RTL with the converged placement and the series buffers taken out: -36.4 ps WNS, -0.24 ns TNS, 48 endpoints (the port path s_axis_tlast to s_axis_tready; then s_axis_tlast into the descriptor queue's read pointer, -26.3 ps; every other endpoint within 8.1 ps); r48 (converged, series buffers left in) -119.9 ps, -5.31 ns; r49 (placement reverted as before) -22.8 ps, -0.17 ns; r43, d890065's RTL at 0.60 with the gates' lead allowed for: -74.4 ps WNS, -12.87 ns TNS (s_axis_tlast into tile control's FIFO entries; the ready path -28.8 ps); r42, the RTL before (614b920) with the same placement flow: -12.71 ps, -0.09 ns (the packer's queue gate enables; the ready path +13.4 ps beside its pins); r44 (r42 with the lead allowed for) -9.25 ps, -0.25 ns; r34 at 0.56: -101.1 ps WNS (11.4%), -0.35 ns TNS, 39 endpoints (the loop step into `permit_body_q`; then -58.1, -52.1 and -40.2 ps into the ingress handshake, every other path within 8.4 ps); r35 at 0.60: -94.3 ps, -0.34 ns; r36 (9e0cdff, shorter permit paths) -161.3 ps, -20.2 ns, 503 endpoints (the record select into the expansion stage, untouched by the change); r37 (9e0cdff at 0.60) -133.6 ps, -2.23 ns, 445 endpoints (the descriptor queue's read data into `permit_body_q`, an estimate); r31 at 0.52: -201.4 ps WNS (22.7%), -382.7 ns TNS, 6,456 endpoints; r30, the reset repair alone, -111.7 ps, -8.25 ns (tile control's pacing sums into the permit); r29: -22.2 ps WNS (2.5%), -0.227 ns TNS (worst the unpacker's read_slot into the length tables); -27.2 ps WNS (3.1%), -0.077 ns TNS (worst the unpacker step into the ingress permits, then -15.5 ps, and -11.6 ps from s_axis_tlast to s_axis_tready); r22c, with the columns off the pin edges: -37.5 ps, -0.186 ns | [r53 to r55](runs/r53_records_term.rst), [r47 to r52](runs/r47_converged_placement.rst), [r43](runs/r43_throughput_repair.rst), [r42, r44](runs/r38_hold_cells.rst), [r34 to r37](runs/r34_density.rst), [r31, r30](runs/r30_port_repairs.rst), [r29](runs/r27_stacked_columns.rst), [r21b](runs/r21_supply_grid.rst), [r22c](runs/r22_clock_gate_copies.rst) | 4326053 (r55); 5350e53 (12b89e7's RTL), with `SLICE_COLUMN_CLEAR_EAST=2` (r53) and the defaults (r54), 6 threads; 79adfe6 with 6e952b5's detailed placement stage and `PLACE_REWEIGHT_OVERFLOW="64 35"` (r51, r52), 79adfe6 (r48, r49), 6 threads; cb19bbf (r43), f502a89 (r42), 2468fdd (r44), 6 threads; b5152d5 with flow 51e3805, 6 threads (r34, r35); 9e0cdff, 6 threads (r36, r37); d99dc1b (r31), 6673aa0 with flow 0286adc (r30), no padding; faf45bb, flow e02d3d7 with `DETAIL_PADDING=1` (r29); 7ca5ffb, flow a979cb3 with `SLICE_COLUMN_SHARE=100` (the default from b3e59f2 on), 7 threads; r22c flow b21ac82 | open: the placement aim of about -45 ps is met, WNS >= 0 is not (`placed_setup_wns`) | |
| same, columns in the middle third of each slice, old outline and grid | WNS >= 0 (placement aim: about -45 ps, 5% of the period) | -46.3 ps WNS (5.2%), -0.17 ns TNS, 49 endpoints (worst the landed beat's zero test into the ingress permits; next -21.0 ps) | [r18](runs/r17_early_selects.rst) | 7ca5ffb, flow 07ebc11 with `CONTROL_SPINE_UNITS="u_tile_ctrl u_egress_pack"` (the default from then on) | superseded |
| same, zero test by bit slice | same | -54.7 ps WNS (6.2%), -0.18 ns TNS, 28 endpoints (worst tile control's pace_ok into the permits) | [r19](runs/r17_early_selects.rst) | 31133d6 (RTL change taken back) | superseded: the same split is back in faf45bb (r29) |
| same, without a control spine | same | -110.6 ps, -2.2 ns, 91 endpoints (r17b); -276.3 ps, -46.4 ns (r18b, RTL of r18) | [r17b, r18b](runs/r17_early_selects.rst) | 955bf7a, 7ca5ffb | open |
| same, frozen RTL | same | -154 ps WNS, -242 ns TNS, 6,067 endpoints (r16, whole spine); -366 ps without a spine (r08, r12, r13) | [r16](runs/r14_control_spine.rst) | a25e773 | superseded |
| setup after the clock tree | WNS >= 0 | **r54: -126.1 ps WNS, -1.77 ns TNS after the trees and repair** (the bank 7 and bank 0 read data into the column reader, -126.1 and -95.0 ps, estimates; s_axis_tlast into the descriptor queue's read pointer -76.7 ps); r53 -145.4 ps, -5.63 ns; r52 (09411fc's RTL): -61.5 ps WNS, -1.78 ns TNS after the trees and repair (the bank read data into the column reader, an estimate, s_axis_tlast into tile control and the unpacker's record_hot into its offset, all between -60 and -72 ps at the slow corner); r51 -61.9 ps, -3.79 ns; r49 -74.3 ps, -1.53 ns; r48 -172.5 ps, -18.4 ns (series buffers left in); r43 (d890065's RTL): -130.8 ps WNS, -73.2 ns TNS after the trees and repair (s_axis_tlast into tile control's FIFO entries; one gate left unclocked by the tree builder, see r45); r45 (r43 with the tree fix): -130.8 ps, -75.2 ns, the same paths; r42 (RTL before): -152.9 ps, -155.5 ns, the packer's queue gate enables (about 180 ps between the launching leaf and the gate's clock); r44: -146.8 ps, -164.0 ns; r34: -100.7 ps WNS, -57.0 ns TNS (worst the loop step into `permit_body_q`; -194.2 ps at 4,636 endpoints before repair); r31: -393.6 ps before repair, stopped in repair; r29 (faf45bb): -72.0 ps, -39.3 ns (worst m_axis_tready into the packer's accumulator; r27 -69.2 ps, -0.40 ns); -63.4 ps WNS, -4.4 ns TNS after repair on every endpoint (r22a2: gate copies, macro clock buffers, BUFx12f trees; r21b -71.1 ps, -67.2 ns); the worst are input paths from `s_axis_tvalid` into tile control's clock gate, whose enable is captured at the gate's early clock; r22c -104.1 ps, -32.5 ns, on `s_axis_tvalid` and `s_axis_tlast` into tile control | [r53, r54](runs/r53_records_term.rst), [r47 to r52](runs/r47_converged_placement.rst), [r43, r45](runs/r43_throughput_repair.rst), [r42, r44](runs/r38_hold_cells.rst), [r34](runs/r34_density.rst), [r31](runs/r30_port_repairs.rst), [r29](runs/r27_stacked_columns.rst), [r22](runs/r22_clock_gate_copies.rst) | 5350e53 (12b89e7's RTL), with `SLICE_COLUMN_CLEAR_EAST=2` (r53) and the defaults (r54), 6 threads; r51's detailed placement with f9f2413's tree stage (r52), 6 threads; cb19bbf (r43), 7f61809 (r45), f502a89 (r42), 2468fdd (r44), 6 threads; b5152d5 with flow 51e3805, 6 threads (r34); d99dc1b (r31); faf45bb, flow e02d3d7 with `DETAIL_PADDING=1` (r29); 7ca5ffb, flow e27561e on r21b's placement (r22a2); b21ac82 (r22c), 7 threads | open |
| setup and hold on extracted parasitics, every mode and corner | slack >= 0 | setup -820.9 ps at SS (11,042 of 40,943 endpoints), hold -148.6 ps at SS and -137.9 ps at FF; estimates where a path meets a macro | [r13](runs/r13_first_route.rst), signoff slack | a25e773, flow 592df36 with f473aa0's fill | open |
| hold at FF after the tree, both modes | slack >= 0 | **r54: 3.9 ps after 2,360 hold cells (2,306 HB4xp67), shift 8.6 ps after 40 more; the scan shift simulation of its shift-mode netlist passes on all 16 chains (23,241 flops)**; r53 -1.8 ps, shift 7.4 ps; r52 (09411fc's RTL): 3.0 ps after 2,288 hold cells (2,225 HB4xp67), shift 8.5 ps after 50 more; the scan shift simulation of its shift-mode netlist passes on all 16 chains (23,231 flops); r49 -0.8 ps, shift 7.2 ps; r43: 1.0 ps after 2,357 hold cells (2,302 HB4xp67), shift -3.9 ps after 71 more; r42: 2.9 ps after 2,512 (2,473 HB4xp67), shift 7.7 ps after 91 more: hold repair may use the delay cells and the chains are linked leaf by leaf, so repair meets its 10 ps margin on the placement estimate; r45: 1.0 ps after 2,362 hold cells, shift -3.9 ps after 71 more, and the scan shift simulation of its netlist passes on all 16 chains; r34: -56.3 ps after 10,274 hold buffers (RSZ-0064); shift 4.9 ps; r36 (9e0cdff): -65.9 ps after 10,328, shift 8.9 ps; r29: func -42.0 ps after 8,911 hold buffers, shift -2.2 ps (r27 -47.7 ps after 9,047); func -59.0 ps after 9,372 hold buffers (r22a2; r21b -83.1 ps after 15,159); r22c -35.3 ps after 9,226, shift -0.3 ps after 678 more | [r53, r54](runs/r53_records_term.rst), [r47 to r52](runs/r47_converged_placement.rst), [r43, r45](runs/r43_throughput_repair.rst), [r42](runs/r38_hold_cells.rst), [r34](runs/r34_density.rst), [r29](runs/r27_stacked_columns.rst), [r22](runs/r22_clock_gate_copies.rst) | 5350e53 (12b89e7's RTL), with `SLICE_COLUMN_CLEAR_EAST=2` (r53) and the defaults (r54), 6 threads; 79adfe6 with f9f2413's scripts for stages 10 to 13 and `PLACE_REWEIGHT_OVERFLOW="64 35"` (r52), 6 threads; cb19bbf (r43), 7f61809 (r45), f502a89 with dff99c4 from the shift mode (r42); b5152d5 with flow 51e3805 (r34); 9e0cdff (r36); faf45bb, flow e02d3d7 with `DETAIL_PADDING=1` (r29); 7ca5ffb, flow e27561e (r22a2), b21ac82 (r22c), 7 threads | met after the trees on the placement estimate (r52); the route estimate reads -10.7 ps (`route_estimate_setup`) |
| hold buffers | under 8% of cell area | 1.08% for r54 (`scripts/metrics.tcl` on its 13_groute.odb); 1.06% for r52, 09411fc's RTL (2,338 hold cells; `scripts/metrics.tcl` on its 13_groute.odb); 1.14% for d890065's RTL (2,433 hold cells, 246.3 of 21,635.4 um2; `scripts/metrics.tcl` on r45's 13_groute.odb); 1.22% for r42 (2,603 hold cells); 3.65% (9,904 hold buffers, 725.0 of 19,868.2 um2; `scripts/metrics.tcl` on 13_groute.odb; r21b 5.65%) | [r53, r54](runs/r53_records_term.rst), [r47 to r52](runs/r47_converged_placement.rst), [r45](runs/r43_throughput_repair.rst), [r42](runs/r38_hold_cells.rst), [r22c](runs/r22_clock_gate_copies.rst) | 5350e53 (12b89e7's RTL), with `SLICE_COLUMN_CLEAR_EAST=2` (r53) and the defaults (r54), 6 threads; 79adfe6 with f9f2413's scripts for stages 10 to 13 and `PLACE_REWEIGHT_OVERFLOW="64 35"` (r52), 6 threads; 7f61809 (r45); f502a89 with dff99c4 (r42); 7ca5ffb, flow 2de6781 (r22c), 7 threads | met |
| SLVT share of cells | <= 25% | 12.99% after the trees for r54 (of 154,189 cells; `scripts/metrics.tcl` on its 13_groute.odb); 10.07% after the trees for r52, 09411fc's RTL (of 152,096 cells; `scripts/metrics.tcl` on its 13_groute.odb); 8.14% after the trees for d890065's RTL (12,020 of 147,634; `scripts/metrics.tcl` on r45's 13_groute.odb); 10.52% for r42; 6.24% after the trees (8,660 of 138,887; `scripts/metrics.tcl` on 13_groute.odb) | [r53, r54](runs/r53_records_term.rst), [r47 to r52](runs/r47_converged_placement.rst), [r45](runs/r43_throughput_repair.rst), [r42](runs/r38_hold_cells.rst), [r22c](runs/r22_clock_gate_copies.rst) | 5350e53 (12b89e7's RTL), with `SLICE_COLUMN_CLEAR_EAST=2` (r53) and the defaults (r54), 6 threads; 79adfe6 with f9f2413's scripts for stages 10 to 13 and `PLACE_REWEIGHT_OVERFLOW="64 35"` (r52), 6 threads; 7f61809 (r45); f502a89 with dff99c4 (r42); 7ca5ffb, flow 2de6781 (r22c), 7 threads | met |
| starting utilization | 48% | 53.62% for 12b89e7's RTL in the outline fixed at freeze (r53 and r54, and CI on 6cfc85e); 53.34% for 09411fc's RTL in the outline fixed at freeze (r52's floorplan; 53.42% for 8e2fc0d, 48.07% at freeze, 48.06% for 6673aa0; 53.34% for 614b920, 53.03% for d99dc1b, 53.44% for 7c12310): the ring, the beat queue and the guard add 2,514 flops | the CI floorplan check; [r30](runs/r30_port_repairs.rst) | 12b89e7 (r54); 8e2fc0d (614b920, 7c12310, d99dc1b) | missed (`starting_utilization`) |
| size | the plan estimated about 50,000 cells; corrected to the synthesized netlist (not a limit) | 126,479 cells and 23,228 flops for 8e2fc0d (CI's synthesis; 126,394 and 23,211 for 614b920, 126,524 cells for 7c12310); 125,370 cells and 23,202 flops for d219cc8, the repaired RTL before 9e0cdff (111,114 and 20,714 for 6673aa0); 111,952 cells for faf45bb (this machine's tools); 112,614 cells and 20,698 flops after synthesis of 7ca5ffb (111,901 for the frozen RTL); 111,049 cells and 20,698 flops for b83bb82 on this machine's tools (111,732 for 7ca5ffb on the same tools); 124,224 placed, 138,887 after the trees and hold repair (r22c; r21b 144,375); by unit in the specification (Sizing) | [r22c](runs/r22_clock_gate_copies.rst), [r25](runs/r25_supply_mesh.rst) (b83bb82's synthesis), `make unit-size` | 7ca5ffb | corrected |
| global route | no overflow | **r54: 1,437 tracks in 951 gcells (M4 102.7%, M6 104.4% of the clear tracks across the center cut), center cut 95.9%, -229.2 ps setup (the corner turn's column counts into the packer's record buffer) and -23.4 ps hold on the route estimate; the same netlist with the columns 2 um clear east of the pin edges (r53): 2,388 tracks, center cut 94.7%**; r52 (09411fc's RTL): 537 tracks in 354 gcells (M2 78.2%, M4 99.8%, M6 100.4% of the clear tracks across the center cut), center cut 91.6%, -167.4 ps setup (the packer's fill pointer into the beat queue) and -10.7 ps hold on the route estimate; the same netlist placed as before (r49): 1,036 tracks, center cut 97.3%, -210.8 ps; r42 (614b920's RTL at 0.60 with the delay cells and leaf-ordered chains): 677 tracks in 456 gcells (M2 341, M4 151, M6 172), center cut 90.5%, -192.1 ps setup and -45.9 ps hold on the route estimate; r45 (d890065's RTL, every gate clocked): 994 tracks in 635 gcells (M2 363, M4 229, M6 384), center cut 92.2%, -257.8 ps setup (`m_axis_tready` into the packer's output register) and -12.4 ps hold on the route estimate; r43, its tree with one gate unclocked: 985 tracks, -270.3 ps; r34: 1,310 tracks in 781 gcells (M2 578, M4 331, M6 389), center cut 98.5%, -240.9 ps setup and -110.1 ps hold on the route estimate; 505 tracks on its placement without trees (r35 at 0.60: 345); r36 (9e0cdff): 1,156 tracks (369 without trees; r37 at 0.60: 113), -276.9 ps setup and -62.7 ps hold on the estimate; r29: 131 tracks in 87 gcells, center cut 81.9%, -154.1 ps setup and -52.6 ps hold on the route estimate; r27 (b83bb82, old columns) 2,378 tracks, r28 (r27 with padding) 3,347; 209 tracks in 136 gcells with the trees (M2 60, M4 63, M6 83), 203 of them in two strips at the pin edges of banks 3 and 4; -169.6 ps setup and -78.7 ps hold on the route estimate (r22a2; -160.0 and -51.7 with resistance-aware layers); r21b 420 in 226, r13 1,135 in 598; r22c: 0 (center cut 78.4%), -151.2 ps setup (inputs into tile control; the other groups within -77.5 ps) and -31.5 ps hold on the route estimate; on the same placement and trees with the supply mesh, which the router sees whole: 14 tracks (first mesh, r25) and 50 tracks (strap mesh, r25m), -173.2 ps setup | [r53, r54](runs/r53_records_term.rst), [r47 to r52](runs/r47_converged_placement.rst), [r42](runs/r38_hold_cells.rst), [r43, r45](runs/r43_throughput_repair.rst), [r34](runs/r34_density.rst), [r29](runs/r27_stacked_columns.rst), [r22](runs/r22_clock_gate_copies.rst), [r25](runs/r25_supply_mesh.rst) | 5350e53 (12b89e7's RTL), with `SLICE_COLUMN_CLEAR_EAST=2` (r53) and the defaults (r54), 6 threads; 79adfe6 with f9f2413's scripts for stages 10 to 13 and `PLACE_REWEIGHT_OVERFLOW="64 35"` (r52), 6 threads; 79adfe6 (r49); f502a89 with dff99c4 (r42), cb19bbf (r43), 7f61809 (r45); b5152d5 with flow 51e3805 (r34); 9e0cdff (r36); faf45bb, flow e02d3d7 with `DETAIL_PADDING=1` (r29); 7ca5ffb, flow e27561e (r22a2), b21ac82 with 2de6781's global route (r22c), fb21375 (r25), 766fb4a's grid (r25m), 7 threads | overflow met with the stacks (r22c) on earlier RTL, open with the mesh and on the repaired RTL (`global_route_overflow`); route-estimate setup and hold open (`route_estimate_setup`) |
| B0 count (nets over 100 ps, hold at 10 ps uncertainty) | within 5% of cells | 2,409 cells against 7,709 (149 hold endpoints and 2,260 nets over 100 ps) on r54's global route, the current RTL, a prediction; 1,822 cells against 7,604 (90 hold endpoints and 1,732 nets over 100 ps, over both corners) on r52's global route (09411fc's RTL), a prediction; 2,099 cells against 7,381 (78 hold endpoints and 2,021 nets over 100 ps, over both corners) on r45's global route (d890065's RTL), a prediction; 1,970 on r42's; 1,738 cells against 6,944 (1,147 hold endpoints, worst -36.5 ps at SS; 591 nets over 100 ps at SS and 47 at FF) on the global route, a prediction; r21b 13,550 against 7,218 | [r53, r54](runs/r53_records_term.rst), [r52](runs/r47_converged_placement.rst), [r45](runs/r43_throughput_repair.rst), [r42](runs/r38_hold_cells.rst), [r22c](runs/r22_clock_gate_copies.rst), `scripts/b0_count.tcl` on 13_groute.odb | 5350e53 (12b89e7's RTL), with `SLICE_COLUMN_CLEAR_EAST=2` (r53) and the defaults (r54), 6 threads; 79adfe6 with f9f2413's scripts for stages 10 to 13 and `PLACE_REWEIGHT_OVERFLOW="64 35"` (r52), 6 threads; 7f61809 (r45); f502a89 with dff99c4 (r42); 7ca5ffb, flow 2de6781 (r22c), 7 threads | predicted within; the ECO itself not run |
| max transition | 150 ps signals, 80 ps clocks | scan_en: a designed tree, 60.5 ps worst on r21b's placement (flow/scan_tree.tcl); r13: signals 5,505 pins over at SS, worst 5.52 ns (scan-enable buffers); clock pins 205 ps at TT (signoff's clock bar 60 ps) | [r13](runs/r13_first_route.rst), signoff electrical and clocks | a25e773, flow 592df36 with f473aa0's fill | open |
| static IR drop | 2% per rail | 1.61% VDD, 1.51% VSS at 144.6 mW on the workload, on r13's old macro grid (estimate: the macros have no power view); OpenROAD's estimate on r25's placement at the worst standard cell (197 mW, macros at their Liberty power): stacks 1.83% and 2.16%, strap mesh 2.02% and 2.25% | [r13](runs/r13_first_route.rst), signoff ir and power; [r25](runs/r25_supply_mesh.rst), `scripts/grid_drop.tcl` | a25e773, flow 592df36 with f473aa0's fill; 766fb4a (r25) | met on r13 (estimate); the sparser macro grid of d73e1a0 and the strap mesh of 766fb4a have only OpenROAD estimates ([r21](runs/r21_supply_grid.rst), [r25](runs/r25_supply_mesh.rst)) |
| DRC, LVS | no class beyond a stock block's | **r29 (faf45bb, respread columns, padding), bounded first pass: 146,878 router violations after iteration 0, 79,379 after iteration 2 (47.8 GB peak, 14 threads); r28: 211,429 after its only iteration**; DRC: 4,430 markers in 24 rules that stock blocks pass; LVS: 3,428 shorts; routing: 109,512 violations after one detailed-route iteration (r13). Detailed route of the current RTL: r23 (stacks) 109,232 after iteration 0 and 29,037 after iteration 4, stopped; r25 (first mesh, same placement) 99,052 after iteration 0 and 2,162 after iteration 11 (47.2 GB peak, 14 threads; still running when this was written) | [r27](runs/r27_stacked_columns.rst) (r28, r29), [r13](runs/r13_first_route.rst), [r23](runs/r23_first_detailed_route.rst), [r25](runs/r25_supply_mesh.rst), signoff drc, lvs, routing | faf45bb, flow e02d3d7 (r29); a25e773, flow 592df36 with f473aa0's fill (r13); 7ca5ffb, flow babcf61 (r23), fb21375 (r25) | open |
| B0 ECO | item 8 limits, within 5% of A0's cells | scripts and configuration written (`eco/`, `signoff/tsunami_sre_b0.toml`); tried on r13's shorted database up to the incremental global route: 29,201 cells changed (20.07%), hold buffers 9.72% of cell area, so A0's repair now works to B0's limits | [r21](runs/r21_supply_grid.rst) | 3e2cf4f | open: no routed A0 layout to start from |

The macros have a typical-only timing view, so every timing figure that includes a macro arc is an
estimate.

## Using the repository

You need the tools of the `chip` machine: `signoff` (the project's sign-off command, which decides
what is signed off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Verilator 5 and Python 3.

| command | what it does |
|---|---|
| `make -j 2 test` (the test command) | the continuous-integration checks, which `.ci/run` calls: model tests, the four-state reset check, every bench run with `ALIGN_BEATS` at 2 and the window-dependent runs at 3 (`make bench`), signoff's lock, design, bench, coverage and mutants, and beside them the flow through global placement without the timing-driven mode and chain stitching, the floorplan check and `signoff run --early` on that database |
| `make bench` | every bench run on the RTL with Verilator, and the runs that depend on the alignment window again with `ALIGN_BEATS` at 3 |
| `make sweep` | the throughput sweep, outside CI (minutes): 40 back-to-back tiles of each of 1,080 short-row and 1,080 short-column arrangements up to 870 nonzero, with `ALIGN_BEATS` at 2 and at 3, against 32 cycles a tile; the figures of every arrangement go to `build/sweep/figures.txt`, and `tests/run_sweep.sh --only REGEX` runs a subset |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make place`, `make gds` | the physical flow up to that stage, in `build/flow/`; after the detailed route, the route ECO stage (`flow/route_eco.tcl`) repairs transition, setup and hold on the extracted route and reroutes the nets that it changed, with a record of each change in `reports/15_eco.csv` |
| `make unit-size` | cells, flops and clock gates by unit, from a synthesis that keeps the hierarchy |
| `make handoff` | for A0 in `build/flow/handoff/` and B0 in `build/eco/handoff/`: abstract, timing models at both corners (one session a corner, without the SDC's driving cell), netlist, sign-off's parasitics at both corners, the constraints of each mode and GDS; after `make signoff`, whose parasitics they use |
| `make own-checks` | four-state reset check, scan shift simulation, cell and clock metrics and the B0 count |
| `make b0`, `make b0-gds`, `make signoff-b0` | the B0 ECO on the routed A0 database, its GDS, and its `signoff run` |
| `make b0-own-checks` | the scan shift simulation on B0's netlist and the metrics on B0's database, its hold-buffer share among them |
| `make -k -j 3 signoff` | everything from a clean checkout to GDS for A0 and B0, the whole `signoff run` of each, and the own checks; once A0's GDS is built, A0's sign-off, the B0 ECO with its sign-off and own checks, and A0's own checks run side by side, and each runs to its end where another fails (hours) |

`build/` is scratch space and is never committed. A stage reruns when the content of its inputs
changes. CI judges constraints, macros, supplies and the floorplan, not slack, so it stops after
global placement and chain stitching and places without the timing-driven mode
(`PLACE_TIMING_DRIVEN=0`), which takes most of an hour with the repairs after it. On supplies, the
floorplan check fails when a VDD or VSS pin of any cell in the stitched placement is on no net or on
the other supply net. `make place` and the full flow keep the timing-driven mode. From a clean clone of
9c1494b with an empty HOME, `.ci/run` passed in 651 s while a 6-thread tree stage ran beside it,
from 35d5e50 in about 11 minutes, from 6cfc85e in about 12 minutes beside two, and from 7fb44a6 in 13 minutes. The flow runs
at 7 threads by default (`NUM_CORES`), the count at which r21b was made, and the detailed route at
14 (`DROUTE_THREADS`), since at 47 GB it runs alone on the machine.

`signoff` is the sign-off. The project's own checks cover what it does not measure, and each was
seen to fail once on a bad input:

| check | what it judges | seen to fail on |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, die area against the frozen outline, keep-outs, pin sides and order, macro orientation, chains, routing layers, every cell's VDD and VSS pin on its net (CI) | one bank rotated and two ingress pins swapped; r18's die of 39,920 um2; one buffer's VDD pin taken off its net, and its VSS pin put on VDD, in copies of the stitched placement |
| `flow/supplies.tcl` (at the end of every stage that adds cells, the B0 ECO included) | every VDD and VSS pin on its net once the stage has connected the supplies | one buffer's VSS pin put on VDD in a copy of the stitched placement |
| `flow/scan_tree.tcl` (in the detailed placement stage) | every `scan_en` load reached exactly once, at most 100 ps of slew on the tree | leaves of 400 loads (320 ps) |
| `flow/gate_clone.tcl` (in the detailed placement stage) | every gated flop keeps its gate's clock, enable and test enable after the gates are copied | one flop of the column reader moved onto a copy of the expansion gate (r21b's stitched placement) |
| `flow/place.tcl` (the placement stage) | the gates held under `s_axis_tready` number 3 to 12 | the permit withdrawal's register cone (31 cells) on r43's first try, before 466c92f |
| `flow/place.tcl` (the placement stage) | every register pattern of the bit slices holds a flop | the ring's stale pattern `u_ingress_unpack.slot_data`, which matched no flop up to 4326053, on r54's 7_pdn.odb |
| `flow/restitch.tcl` (in the tree stage) | every chain keeps its length, its first and its last flop, and every scan input is driven | the scan input of `u_egress_pack.acc[0]` disconnected on r34's tree |
| `flow/cts.tcl` (the tree stage) | every flop, gate and macro clock pin on a driven net, after the tree and after repair | r42's tree database, with 4 gates left off the tree by the tree builder |
| `flow/detail.tcl` (the detailed placement stage) | `GATE_CLOCK_LEAD` set to a number, and at least one core_clk gate found | the setting missing in r43's first detailed placement |
| `tb/tsunami_sre_tb.sv` (every bench run) | a tile plan of more than its 4,096 entries | the directed run with 1,024 entries |
| `scripts/four_state` | no control output is X or Z after reset, in Icarus, for three release orders (CI) | `s_axil_bvalid` without its reset |
| `scripts/scan_shift` | a pattern shifts through every chain of A0's or B0's netlist with the chain's length and inversion | one clock gate's test enable tied low |
| `scripts/metrics.tcl` | SLVT share, hold-buffer share of cell area, utilization, placed instances, skew between the cfg and core trees at the crossing registers, on A0's or B0's database | a database without a clock tree |
| `eco/b0_eco.tcl` (the B0 ECO stage) | hold buffers under 8% of the cell area, at most 5% of A0's cells changed, no detailed-route violation | the stitched placement with cells renamed as hold buffers up to 9.72% of the cell area; a cell area of 0 |
| `scripts/b0_count.tcl` | nets over 100 ps and hold endpoints failing at 10 ps of uncertainty at SS and FF against 5% of cells | a database without a global route |
| `tests/` | the reference model's self-tests | a changed trailer expectation |
| `tests/run_sweep.sh` (`make sweep`) | cycles a tile of every short-row and short-column arrangement up to 870 nonzero, in both window builds; a run without its FIGURE line, a build failure or an empty case list fails it | a case file cut short, which ends the bench without its FIGURE line |

`scripts/render_layout.py` and `scripts/unit_map.py` draw the layout pictures of the run records. `scripts/pdn_tracks.tcl` counts the tracks of each signal layer that the supply grid takes, and `scripts/grid_drop.tcl` rebuilds a grid on a placed database and estimates its drop with OpenROAD's own analysis (an estimate for comparing grids; it fails on a database that is not legally placed).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the behavioral models of the two register-file macros |
| `model/` | the Python reference model |
| `tests/` | model tests, generated test vectors (`tests/cases/`), the bench runner and the throughput sweep |
| `sdc/` | constraints for the `func` and `shift` modes, A0 and B0 |
| `flow/` | synthesis settings and the Tcl stages from scan insertion to routing |
| `eco/` | the B0 ECO stage on the routed A0 database and its make targets |
| `scripts/` | the project's own checks |
| `signoff/` | the signoff configurations of A0 and B0, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review table |
| `runs/` | the run table and a record of each run that decided something; `runs/signoff.csv` is written by `signoff run --record` (r13's whole run) |
