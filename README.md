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
cause.

## Status

The RTL on main differs from the frozen RTL (a25e773) at the ports in four ways. Every bench run
checks each of them with `ALIGN_BEATS` at 2 and at 3.

| change | what the ports show | commits |
|---|---|---|
| handshakes at reset | no handshake at any stream or AXI4-Lite port from the edge that samples its reset port low | 6673aa0 |
| early `s_axis_tlast` | a tile whose tlast beat comes early stays within 20 cycles | 1f0f730, 318f48b, 0884cd5, 9e0cdff |
| throughput up to 85% density | all-zero tiles, dense and all-zero tiles alternating, and tiles with short rows or short columns run at 32 cycles a tile | 1f0f730, 9e0cdff, db3e092, 84c6533, 1b40e00, afffa1e, d890065 |
| latency after a sink stall | the pacing guard also bounds the records owed to the packer, so a tile right after a stall stays within 20 cycles | 12b89e7 |

The changes of 09411fc take tile control's start and the packer's pop off the deep paths and
change no cycle at the ports. The function checks of the table below were run on 18a6232, whose
RTL is 12b89e7's.

None of these changes is in a finished layout. The last layout that reached GDS is r13's, of the
frozen RTL a25e773 (flow 592df36 with f473aa0's fill), after one iteration of detailed routing;
the layout rows of `signoff/pending` describe it. The layout runs of the current RTL reached these
stages (records [r53 to r56](runs/r53_records_term.rst)):

| run | flow | stage reached | result |
|---|---|---|---|
| r53 | 5350e53 with `SLICE_COLUMN_CLEAR_EAST=2` | global route | placed -99.5 ps; global route 2,388 tracks over |
| r54 | 5350e53 | global route | placed -51.3 ps; -126.1 ps after the trees; global route 1,437 tracks over |
| r55 | 4326053 | detailed placement; its tree stage and global route ran on a machine that was replaced before they were read | placed -26.3 ps |
| r56 | 8fbe798 (flow of 4326053) | global route | placed -26.3 ps, as r55; -60.4 ps and hold -52.8 ps after the trees; global route 47 tracks over, center cut 79.0% |

The detailed route, route ECO, final stage, GDS, the whole `signoff run`, the B0 ECO and the
hand-off views have not run on the current RTL. A detailed route of this design needs about 45 GB,
the whole machine, and 20 to 50 minutes an iteration, and it waits for a global route without
overflow.

## Outline at RTL freeze

The outline follows from the synthesized netlist of commit a25e773 with scan flops at 48% starting
utilization (`ALIGN_BEATS` = 2, run r08). It is held by the goal `die_area_um2` in the locked
limits, `signoff/tsunami_sre.limits.toml`, and the flow takes it as given (`DIE_OUTLINE` in
`flow/config.mk`). RTL changes after freeze need a reason from a report, a review or a failing
test.

| figure | value |
|---|---|
| synthesized cells | 111,901 (100,787 without buffers), 20,104 flops |
| standard-cell area with scan flops | 16,293.6 um2, macros 1,974.8 um2 |
| starting utilization | 48.07% |
| core | 389.880 x 97.470 um |
| die | 398.520 x 99.630 um, 39,705 um2 |

## Targets and results

Each figure is of the current RTL (12b89e7) unless the row says otherwise. Figures of earlier
runs are in their records and in [the run table](runs/index.rst).

| target | limit | measured | run | commit | status |
|---|---|---|---|---|---|
| throughput, up to 85% density | <= 32 cycles a tile | 32.00 for every shape of the workload class (85% mixes, all-zero and nearly empty tiles of both formats, short rows and short columns at the start and in mid-tile, record 0 of 33 and 34 halfwords) and for each of the directed run's 30 figures; 32.00 for all 2,160 short-row and short-column arrangements of `make sweep` in both window builds | signoff bench (`test=workload`, `test=directed`), `make sweep` | 18a6232 | met |
| throughput, dense | <= 35 cycles a tile | 35.00 | signoff bench (`test=workload`) | 18a6232 | met |
| latency, last ingress beat to first egress beat | <= 20 cycles, every tile, with `m_axis_tready` high from four cycles before the last ingress beat | worst 19 cycles over every tile inside the window in the 18 runs of `make bench` (20 in the errors run); 2,724 tiles in the window of the window run's sink-stall phases, worst 19; early-tlast tiles 11 to 14 | signoff bench (every run), `make bench` | 18a6232 | met |
| coverage | 90% of lines and branches | 100% of 1,048 lines and 426 branches | signoff coverage | 18a6232 | met |
| mutants | 85% over all modules, 70% in control | 29 of 30 (96.7%), 17 of 20 in control (85%). The four survivors show at no port: `closed[pace_read]` stuck at 1 in tile control's `egress_due`, `mask_next != 32'd0` stuck at 1 in the expansion stage, `row_step` stuck at 1 in the bank write enable ([r34](runs/r34_density.rst)), and `u_core_reset.stage[2]` stuck at 0 in tile control's `entry_load`, since the entry at the write pointer loads in every cycle that no tile is open | signoff mutants | 18a6232 | met |
| core_clk setup at SS, placed, ideal clocks | WNS >= 0 (placement aim: about -45 ps, 5% of the period) | -26.3 ps WNS, -0.16 ns TNS (`s_axis_tlast` to `s_axis_tready`, 109 ps between the ports' budgets; then into the descriptor queue's read pointer, -19.6 ps) | r55 | 4326053 | open (`placed_setup_wns`) |
| setup after the clock tree | WNS >= 0 | -60.4 ps WNS, -1.41 ns TNS after the trees and repair | r56 | 8fbe798 | open (`cts_setup_wns`) |
| setup and hold on extracted parasitics, every mode and corner | slack >= 0 | not measured on the current RTL. r13, frozen RTL: setup -820.9 ps at SS, hold -148.6 ps at SS and -137.9 ps at FF (estimates where a path meets a macro) | [r13](runs/r13_first_route.rst), signoff slack | a25e773, flow 592df36 | open |
| hold at FF after the tree, both modes | slack >= 0 | -52.8 ps after 3,185 hold cells (RSZ-0064: repair stopped short of its margin), 10.6 ps in shift mode | r56 | 8fbe798 | open (`cts_hold`) |
| hold buffers | under 8% of cell area | 1.08% (`scripts/metrics.tcl` on 13_groute.odb) | r54 | 5350e53 | met |
| SLVT share of cells | <= 25% | 12.99% of 154,189 cells after the trees (`scripts/metrics.tcl`) | r54 | 5350e53 | met |
| starting utilization | 48% | 53.62% in the outline fixed at freeze: the ring, the beat queue and the guard take the scan netlist from 20,714 flops (6673aa0) to 23,241 | r54, the CI floorplan check | 12b89e7 | missed (`starting_utilization`) |
| size | the plan estimated about 50,000 cells; corrected to the synthesized netlist (not a limit) | 127,203 cells (114,925 without buffers) and 23,241 flops in the flow's flat synthesis; by unit in the Specification, section Sizing | r56's synthesis, `make unit-size` | 8fbe798 | corrected |
| global route | no overflow | 47 tracks in 41 gcells, center cut 79.0% (M6 96.7% of its clear tracks); -254.3 ps setup and -28.7 ps hold on the route estimate | r56 | 8fbe798 | open (`global_route_overflow`, `route_estimate_setup`) |
| B0 count (nets over 100 ps, hold at 10 ps uncertainty) | within 5% of cells | 2,409 cells against 7,709 (149 hold endpoints, 2,260 nets over 100 ps), a prediction on the global route | r54 | 5350e53 | met (prediction) |
| max transition | 150 ps signals, 80 ps clocks | not measured on the current RTL. `scan_en` is a designed tree, held to 100 ps by `flow/scan_tree.tcl`. r13, frozen RTL: 5,505 signal pins over at SS (scan-enable buffers, 5.52 ns), clock pins 205 ps at TT | [r13](runs/r13_first_route.rst), signoff electrical and clocks | a25e773, flow 592df36 | open |
| static IR drop | 2% per rail | not measured by signoff on the current grid. OpenROAD's estimate of the strap mesh on r25's placement, at the worst standard cell (197 mW): 2.02% VDD, 2.25% VSS. r13, frozen RTL on its old grid: 1.61% and 1.51% (signoff, an estimate: the macros have no power view) | [r25](runs/r25_supply_mesh.rst), `scripts/grid_drop.tcl`; [r13](runs/r13_first_route.rst), signoff ir | 766fb4a; a25e773, flow 592df36 | met on r13's grid (estimate); open on the current grid |
| DRC, LVS | no class beyond a stock block's | not run on the current RTL, which has no detailed route. r13, frozen RTL after one router iteration: 4,430 DRC markers in 24 rules that stock blocks pass, 3,428 LVS shorts | [r13](runs/r13_first_route.rst) | a25e773, flow 592df36 | open |
| B0 ECO | item 8 limits, within 5% of A0's cells | not run: no routed A0 database of the current RTL. The scripts and configuration are written (`eco/`, `signoff/tsunami_sre_b0.toml`) | | | open |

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
70621e8 with an empty HOME, `.ci/run` passed in 1,167 s on this machine. The flow runs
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
