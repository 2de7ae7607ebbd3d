# Tsunami-SRE

Tsunami-SRE is the sparse tensor re-layout engine of an AI training accelerator's memory
subsystem. It takes sparse 32 x 32 tiles of 16-bit elements as row records (bitmap or 2:4
structured form) from a 512-bit AXI4-Stream, expands them into eight 64 x 64 staging banks,
reads them back by columns and sends the columns, compacted to bitmap records with a trailer of
record offsets, on a second 512-bit AXI4-Stream. Descriptors and control sit behind AXI4-Lite.
The block is one flat level, `tsunami_sre`, on ASAP7 at 889 ps (SS, 0.63 V, 100 C).

![placed layout, registers colored by unit](runs/img/latest.png)

The picture shows run r04 after detailed placement: the datapath registers stand in 16 bit-slice
columns (north band: unpacker ring in blue and expanded row in cyan; between the banks: corner
turn in orange; south band: packer in red), the banks and the queue in black, and all other cells
in gray.

The design is not signed off, and the RTL is not frozen. Every bench run, coverage and the mutant
bars pass at commit 7b80e50, but its placement (run r05) shows the reworked unpacker's ring loop
at -518 ps, so one more RTL change is due before the freeze. The first full pass (run r04, on the
RTL before the ingress rework) stopped at global routing: the route overflows and setup is 425 ps
short, so detailed routing, fill, GDS and the layout sign-off checks have not run.
`signoff/pending` lists every open item with its figure and cause.

## Outline of the current RTL

The outline follows from the synthesized netlist with scan flops at 48% starting utilization
(commit 7b80e50, `ALIGN_BEATS` = 2, run r05). It becomes the frozen outline if the ring fix leaves
the netlist's area unchanged, and is set again from the netlist otherwise.

| figure | value |
|---|---|
| synthesized cells | 135,738 (123,107 without buffers), 22,084 flops |
| standard-cell area with scan flops | 19,429.7 um2, macros 1,974.8 um2 |
| starting utilization | 48.01% |
| core | 422.280 x 105.570 um |
| die | 430.920 x 107.730 um, 46,423 um2 |

## Targets and results

| target | limit | measured | run | source |
|---|---|---|---|---|
| throughput, up to 85% density (clustered and split-row tiles included) | <= 32 cycles a tile | 32.00 (split rows 32.00, clustered 32.00 and 32.00) | signoff bench, `test=workload` and `test=directed` | 7b80e50 |
| throughput, dense | <= 35 cycles a tile | 35.00 | signoff bench, `test=workload` | 7b80e50 |
| latency, last ingress beat to first egress beat | <= 20 cycles, every tile | 20 worst, every tile of all 12 runs within the bound | signoff bench, every run | 7b80e50 |
| coverage | 90% of lines and branches | 100% of lines and of branches | signoff coverage | 7b80e50 |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 18 of 20 | signoff mutants | 7b80e50 |
| core_clk setup at SS, placed, ideal clocks | WNS >= 0 (placement aim: >= -45 ps) | -409 ps on the old unpacker's ready path; every other path -48 ps or better; TNS -5.1 ns | [r04](runs/r04_sliced_placement.rst) | 04d1e1b RTL, flow 3daf9b2 |
| core_clk setup at SS, current RTL, placed before repair | WNS >= 0 (placement aim: >= -45 ps) | -518 ps WNS, -771 ns TNS (the seven-beat ring's loop, 6,988 endpoints) | [r05](runs/r05_current_rtl_placement.rst) | 937a05f |
| setup after the clock tree | WNS >= 0 | -425 ps WNS, -89 ns TNS (clock skew up to 464 ps); cfg tree 45 ps after the core tree at the crossing registers | [r04](runs/r04_sliced_placement.rst) | as r04 |
| hold at FF after the tree, both modes | slack >= 0 | func -27.8 ps after 13,027 hold buffers, shift +2.5 ps after 196 | [r04](runs/r04_sliced_placement.rst) | as r04 |
| hold buffers | under 8% of cell area | 5.11% after the tree and the shift-mode pass (scripts/metrics.tcl) | [r04](runs/r04_sliced_placement.rst) | as r04 |
| SLVT share of cells | <= 25% | 12.98% after the tree (scripts/metrics.tcl) | [r04](runs/r04_sliced_placement.rst) | as r04 |
| starting utilization | 48% | 48.01% for the current RTL (47.93% in r04) | [r05](runs/r05_current_rtl_placement.rst), [r04](runs/r04_sliced_placement.rst) | 937a05f, 04d1e1b |
| placed instances | about 50,000 (estimate) | 135,738 after synthesis of the current RTL; 125,501 placed in r04 (old RTL) | [r05](runs/r05_current_rtl_placement.rst), [r04](runs/r04_sliced_placement.rst) | as named |
| global route | no overflow | still overflowing when stopped after 134 minutes of congestion rounds (count not reported) | [r04](runs/r04_sliced_placement.rst) | as r04 |
| B0 count (nets over 100 ps, hold at 10 ps uncertainty) | within 5% of cells | not run: no global-route database of r04 | | |
| max transition | 150 ps signals, 80 ps clocks | not measured on a routed database | | |
| static IR drop | 2% per rail | not measured: not routed | | |
| DRC, LVS | no class beyond a stock block's | not run: not routed | | |
| B0 ECO | item 8 limits | not started | | |

## Using the repository

You need the tools of the `chip` machine: `signoff` (the project's sign-off command, which decides
what is signed off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Verilator 5 and Python 3.

| command | what it does |
|---|---|
| `make test` (the test command) | the continuous-integration checks, which `.ci/run` calls: model tests, the four-state reset check, signoff's lock, design, bench, coverage and mutants, the flow through detailed placement, the floorplan check and `signoff run --early` |
| `make bench` | every bench run on the RTL with Verilator |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make place`, `make gds` | the physical flow up to that stage, in `build/flow/` |
| `make handoff` | abstract, timing models at both corners, netlist, parasitics, constraints and GDS in `build/flow/handoff/` |
| `make own-checks` | four-state reset check, scan shift simulation, cell and clock metrics and the B0 count |
| `make signoff` | everything from a clean checkout to GDS, the whole `signoff run`, then the own checks (hours) |

`build/` is scratch space and is never committed. A stage reruns when the content of its inputs
changes. CI takes well over an hour, most of it timing-driven global placement (about 55 minutes in
r04) and repair of about 125,000 cells.

`signoff` is the sign-off. The project's own checks cover what it does not measure, and each was
seen to fail once on a bad input:

| check | what it judges | seen to fail on |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides and order, macro orientation, chains, routing layers (CI) | one bank rotated and two ingress pins swapped |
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
| `sdc/` | constraints for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages from scan insertion to routing |
| `scripts/` | the project's own checks |
| `signoff/` | the signoff configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review table |
| `runs/` | the run table and a record of each run that decided something |
