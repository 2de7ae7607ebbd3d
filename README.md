# Tsunami-SRE

Tsunami-SRE is the sparse tensor re-layout engine of an AI training accelerator's memory
subsystem. It takes sparse 32 x 32 tiles of 16-bit elements as row records (bitmap or 2:4
structured form) from a 512-bit AXI4-Stream, expands them into eight 64 x 64 staging banks,
reads them back by columns and sends the columns, compacted to bitmap records with a trailer of
record offsets, on a second 512-bit AXI4-Stream. Descriptors and control sit behind AXI4-Lite.
The block is one flat level, `tsunami_sre`, on ASAP7 at 889 ps (SS, 0.63 V, 100 C).

![routed layout, registers colored by unit](runs/img/latest.png)

The picture shows run r13's final layout: the datapath registers stand in 16 bit-slice columns
(north band: unpacker ring in blue and expanded row in cyan; between the banks: corner turn in
orange; south band: packer in red), the banks and the queue in black, and all other cells in gray.

The design is not signed off. The RTL was frozen at commit a25e773, and the five places where its
placement missed the clock (run r16, -154 ps) were then given registers and early selects that keep
every cycle at the ports: the 12 bench logs are unchanged, and coverage and the mutant bars pass.
Placed with the control of tile control and the packer held down the middle of the die (the flow's
default), the worst slack after repair is -46.3 ps, 5.2% of the period, with 49 failing endpoints
(run r18, commit 7ca5ffb). That placement is not yet routed. Run r13, the frozen RTL placed without
a spine, took the design through the clock trees, global
and detailed routing, fill and GDS, and through the whole `signoff run`. That layout is a first
pass, not a layout to repair: global routing leaves a total overflow of 1,135 in 598 gcells above
and below the banks, and the detailed router stopped after its first iteration with 145,973
violations, since its next iteration needs more memory than the machine's 48 GB. `signoff/pending`
lists every open item with its figure and cause.

## Outline at RTL freeze

The outline follows from the synthesized netlist of commit a25e773 with scan flops at 48% starting
utilization (`ALIGN_BEATS` = 2, run r08). It is held by the goal `die_area_um2` in the locked
limits, `signoff/tsunami_sre.limits.toml`. Later RTL changes need a reason from a report, a review or a failing
test. The changes from commit 955bf7a on follow from the placed paths of r16 to r18 (record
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
| throughput, up to 85% density (clustered and split-row tiles included) | <= 32 cycles a tile | 32.00 (split rows 32.00, clustered 32.00 and 32.00) | signoff bench, `test=workload` and `test=directed` | 7ca5ffb (same in a25e773) | met |
| throughput, dense | <= 35 cycles a tile | 35.00 | signoff bench, `test=workload` | 7ca5ffb (same in a25e773) | met |
| latency, last ingress beat to first egress beat | <= 20 cycles, every tile | every tile of all 12 runs within the bound (the bench checks each tile) | signoff bench, every run | 7ca5ffb (same in a25e773) | met |
| coverage | 90% of lines and branches | 100% of lines (977) and of branches (361) | signoff coverage | 7ca5ffb | met |
| mutants | 85% over all modules, 70% in control | 29 of 30 (96.7%), 18 of 20 (90%); the three survivors show at no port (traced at every port for one, read from the design for two; [r17](runs/r17_early_selects.rst)) | signoff mutants | 7ca5ffb | met |
| core_clk setup at SS, placed, ideal clocks | WNS >= 0 (placement aim: about -45 ps, 5% of the period) | -46.3 ps WNS (5.2%), -0.17 ns TNS, 49 endpoints (worst the landed beat's zero test into the ingress permits; next -21.0 ps) | [r18](runs/r17_early_selects.rst) | 7ca5ffb, flow 07ebc11 with `CONTROL_SPINE_UNITS="u_tile_ctrl u_egress_pack"` (the default from then on) | placement aim of about -45 ps reached but for 1.3 ps; WNS >= 0 open |
| same, zero test by bit slice | same | -54.7 ps WNS (6.2%), -0.18 ns TNS, 28 endpoints (worst tile control's pace_ok into the permits) | [r19](runs/r17_early_selects.rst) | 31133d6 (RTL change taken back) | open |
| same, without a control spine | same | -110.6 ps, -2.2 ns, 91 endpoints (r17b); -276.3 ps, -46.4 ns (r18b, RTL of r18) | [r17b, r18b](runs/r17_early_selects.rst) | 955bf7a, 7ca5ffb | open |
| same, frozen RTL | same | -154 ps WNS, -242 ns TNS, 6,067 endpoints (r16, whole spine); -366 ps without a spine (r08, r12, r13) | [r16](runs/r14_control_spine.rst) | a25e773 | superseded |
| setup after the clock tree | WNS >= 0 | -396 ps WNS, -440 ns TNS (the alignment loop; before repair a packer clock gate's enable at -621 ps, r10) | [r13](runs/r13_first_route.rst), same in r12 and r10 | a25e773, flow 608da16 | open |
| setup and hold on extracted parasitics, every mode and corner | slack >= 0 | setup -820.9 ps at SS (11,042 of 40,943 endpoints), hold -148.6 ps at SS and -137.9 ps at FF; estimates where a path meets a macro | [r13](runs/r13_first_route.rst), signoff slack | a25e773, flow 592df36 with f473aa0's fill | open |
| hold at FF after the tree, both modes | slack >= 0 | func -58.8 ps after 11,232 hold buffers (12,255 endpoints failed before; the worst left is a scan input); shift -0.83 ps after 141 more | [r13](runs/r13_first_route.rst), same in r12 | a25e773, flow 608da16 | open |
| hold buffers | under 8% of cell area | 4.14% (11,373 hold buffers, 829.6 of 20,048.9 um2; `scripts/metrics.tcl` on 12_shift.odb) | [r13](runs/r13_first_route.rst) | a25e773, flow 608da16 | met |
| SLVT share of cells | <= 25% | 6.1% after the tree (8,870 of 145,510; `scripts/metrics.tcl`) | [r13](runs/r13_first_route.rst) | a25e773, flow 608da16 | met |
| starting utilization | 48% | 48.07% | [r08](runs/r08_frozen_placement.rst) | a25e773 | met |
| size | the plan estimated about 50,000 cells; corrected to the synthesized netlist (not a limit) | 112,614 cells and 20,698 flops after synthesis of 7ca5ffb (111,901 for the frozen RTL); 123,987 placed; by unit in the specification (Sizing) | [r18](runs/r17_early_selects.rst), `make unit-size` | 7ca5ffb | corrected |
| global route | no overflow | total overflow 1,135 in 598 gcells after 10 congestion iterations (M2 330, M4 219, M6 570); 1,079 in 406 with 40 iterations and a 0.15 reserve; -606 ps WNS, -141 ps hold on the route estimate | [r13](runs/r13_first_route.rst) | a25e773, flow 592df36 with f473aa0's fill | open |
| B0 count (nets over 100 ps, hold at 10 ps uncertainty) | within 5% of cells | 13,613 cells against 7,275: fails (10,150 hold endpoints, 3,463 nets over 100 ps at SS) | [r13](runs/r13_first_route.rst) | a25e773, flow 592df36 with f473aa0's fill | open |
| max transition | 150 ps signals, 80 ps clocks | signals: 5,505 pins over at SS, worst 5.52 ns (scan-enable buffers); clock pins 205 ps at TT (signoff's clock bar 60 ps) | [r13](runs/r13_first_route.rst), signoff electrical and clocks | a25e773, flow 592df36 with f473aa0's fill | open |
| static IR drop | 2% per rail | 1.61% VDD, 1.51% VSS at 144.6 mW on the workload (estimate: the macros have no power view) | [r13](runs/r13_first_route.rst), signoff ir and power | a25e773, flow 592df36 with f473aa0's fill | met (estimate) |
| DRC, LVS | no class beyond a stock block's | DRC: 4,430 markers in 24 rules that stock blocks pass; LVS: 3,428 shorts; routing: 109,512 violations after one detailed-route iteration | [r13](runs/r13_first_route.rst), signoff drc, lvs, routing | a25e773, flow 592df36 with f473aa0's fill | open |
| B0 ECO | item 8 limits | not started | | | open: not started |

The macros have a typical-only timing view, so every timing figure that includes a macro arc is an
estimate.

## Using the repository

You need the tools of the `chip` machine: `signoff` (the project's sign-off command, which decides
what is signed off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Verilator 5 and Python 3.

| command | what it does |
|---|---|
| `make -j 2 test` (the test command) | the continuous-integration checks, which `.ci/run` calls: model tests, the four-state reset check, signoff's lock, design, bench, coverage and mutants, and beside them the flow through global placement without the timing-driven mode and chain stitching, the floorplan check and `signoff run --early` on that database |
| `make bench` | every bench run on the RTL with Verilator |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make place`, `make gds` | the physical flow up to that stage, in `build/flow/` |
| `make unit-size` | cells, flops and clock gates by unit, from a synthesis that keeps the hierarchy |
| `make handoff` | abstract, timing models at both corners, netlist, parasitics, constraints and GDS in `build/flow/handoff/` |
| `make own-checks` | four-state reset check, scan shift simulation, cell and clock metrics and the B0 count |
| `make b0`, `make b0-gds`, `make signoff-b0` | the B0 ECO on the routed A0 database, its GDS, and its `signoff run` |
| `make signoff` | everything from a clean checkout to GDS for A0 and B0, the whole `signoff run` of each, then the own checks (hours) |

`build/` is scratch space and is never committed. A stage reruns when the content of its inputs
changes. CI judges constraints, macros, supplies and the floorplan, not slack, so it stops after
global placement and chain stitching and places without the timing-driven mode
(`PLACE_TIMING_DRIVEN=0`), which takes most of an hour with the repairs after it. `make place` and
the full flow keep the timing-driven mode.

`signoff` is the sign-off. The project's own checks cover what it does not measure, and each was
seen to fail once on a bad input:

| check | what it judges | seen to fail on |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, die area against the frozen outline, keep-outs, pin sides and order, macro orientation, chains, routing layers (CI) | one bank rotated and two ingress pins swapped; r18's die of 39,920 um2 |
| `flow/scan_tree.tcl` (in the detailed placement stage) | every `scan_en` load reached exactly once, at most 100 ps of slew on the tree | leaves of 400 loads (320 ps) |
| `scripts/four_state` | no control output is X or Z after reset, in Icarus, for three release orders (CI) | `s_axil_bvalid` without its reset |
| `scripts/scan_shift` | a pattern shifts through every chain of a netlist with the chain's length and inversion | one clock gate's test enable tied low |
| `scripts/metrics.tcl` | SLVT share, hold-buffer share of cell area, utilization, placed instances, skew between the cfg and core trees at the crossing registers | a database without a clock tree |
| `scripts/b0_count.tcl` | nets over 100 ps and hold endpoints failing at 10 ps of uncertainty at SS and FF against 5% of cells | a database without a global route |
| `tests/` | the reference model's self-tests | a changed trailer expectation |

`scripts/render_layout.py` and `scripts/unit_map.py` draw the layout pictures of the run records.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the behavioral models of the two register-file macros |
| `model/` | the Python reference model |
| `tests/` | model tests, generated test vectors (`tests/cases/`) and the bench runner |
| `sdc/` | constraints for the `func` and `shift` modes, A0 and B0 |
| `flow/` | synthesis settings and the Tcl stages from scan insertion to routing |
| `eco/` | the B0 ECO stage on the routed A0 database and its make targets |
| `scripts/` | the project's own checks |
| `signoff/` | the signoff configurations of A0 and B0, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review table |
| `runs/` | the run table and a record of each run that decided something; `runs/signoff.csv` is written by `signoff run --record` (r13's whole run) |
