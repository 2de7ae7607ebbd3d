# Tsunami-SRE

Tsunami-SRE is the sparse tensor re-layout engine of an AI training accelerator's memory
subsystem. It takes sparse 32 x 32 tiles of 16-bit elements as row records (bitmap or 2:4
structured form) from a 512-bit AXI4-Stream, expands them into eight 64 x 64 staging banks,
reads them back by columns and sends the columns, compacted to bitmap records with a trailer of
record offsets, on a second 512-bit AXI4-Stream. Descriptors and control sit behind AXI4-Lite.
The block is one flat level, `tsunami_sre`, on ASAP7 at 889 ps (SS, 0.63 V, 100 C).

![placed layout, registers colored by unit](runs/img/latest.png)

The picture shows run r08 after detailed placement: the datapath registers stand in 16 bit-slice
columns (north band: unpacker ring in blue and expanded row in cyan; between the banks: corner
turn in orange; south band: packer in red), the banks and the queue in black, and all other cells
in gray.

The design is not signed off. The RTL is frozen at commit a25e773: every bench run, coverage and
the mutant bars pass there. Its placement still misses the clock (the unpacker's alignment loop and
the wire-bound paths to the banks and the packer). Run r12 took it through the clock trees, the
shift-mode hold pass and global routing, which leaves 1,135 overflowing gcells in the columns above
and below the banks; the incremental route after its repair stopped with GRT-0232, so detailed
routing, GDS and the layout and timing sign-off checks have not run on it. `signoff/pending` lists every open item with its figure
and cause.

## Outline at RTL freeze

The outline follows from the synthesized netlist of commit a25e773 with scan flops at 48% starting
utilization (`ALIGN_BEATS` = 2, run r08). It is held by the goal `die_area_um2` in
`signoff/tsunami_sre.toml`. Later RTL changes need a reason from a report, a review or a failing
test.

| figure | value |
|---|---|
| synthesized cells | 111,901 (100,787 without buffers), 20,104 flops |
| standard-cell area with scan flops | 16,293.6 um2, macros 1,974.8 um2 |
| starting utilization | 48.07% |
| core | 389.880 x 97.470 um |
| die | 398.520 x 99.630 um, 39,705 um2 |

## Targets and results

| target | limit | measured | run | source |
|---|---|---|---|---|
| throughput, up to 85% density (clustered and split-row tiles included) | <= 32 cycles a tile | 32.00 (split rows 32.00, clustered 32.00 and 32.00) | signoff bench, `test=workload` and `test=directed` | a25e773 |
| throughput, dense | <= 35 cycles a tile | 35.00 | signoff bench, `test=workload` | a25e773 |
| latency, last ingress beat to first egress beat | <= 20 cycles, every tile | every tile of all 12 runs within the bound (the bench checks each tile) | signoff bench, every run | a25e773 |
| coverage | 90% of lines and branches | 100% of lines (945) and of branches (352) | signoff coverage | a25e773 |
| mutants | 85% over all modules, 70% in control | 28 of 30 (93.3%), 18 of 20 (90%) | signoff mutants | a25e773 |
| core_clk setup at SS, placed, ideal clocks | WNS >= 0 (placement aim: >= -45 ps) | -366 ps WNS, -422 ns TNS, 6,580 endpoints (the alignment loop; r09 with the loop held together: -355 ps, -278 ns) | [r08](runs/r08_frozen_placement.rst) | a25e773 |
| same, best so far | WNS >= 0 (placement aim: >= -45 ps) | -275 ps WNS, -246 ns TNS, 5,407 endpoints | [r06](runs/r06_shared_counter.rst) | 12cd564, density 0.60 |
| setup after the clock tree | WNS >= 0 | -396 ps WNS, -440 ns TNS (the alignment loop; before repair a packer clock gate's enable at -621 ps, r10) | [r12](runs/r12_rebuilt_route.rst), same in [r10](runs/r10_trees_and_route.rst) | a25e773, flow 8e73c14 |
| hold at FF after the tree, both modes | slack >= 0 | func -58.8 ps after 11,232 hold buffers (12,255 endpoints failed before; the worst left is a scan input); shift -0.83 ps after 141 more | [r12](runs/r12_rebuilt_route.rst) | a25e773, flow 8e73c14 |
| hold buffers | under 8% of cell area | +3.9% of area added by the func hold repair (the repair's own figure, r12); `scripts/metrics.tcl` not run on r12; 5.11% measured on r04 | [r12](runs/r12_rebuilt_route.rst), [r04](runs/r04_sliced_placement.rst) | as named |
| SLVT share of cells | <= 25% | 7.0% placed (r07); 12.98% after the tree (r04) | [r07](runs/r07_four_slot_table.rst), [r04](runs/r04_sliced_placement.rst) | as named |
| starting utilization | 48% | 48.07% | [r08](runs/r08_frozen_placement.rst) | a25e773 |
| placed instances | about 50,000 (estimate) | 111,901 after synthesis of the frozen RTL; 129,810 placed | [r08](runs/r08_frozen_placement.rst) | a25e773 |
| global route | no overflow | 1,135 overflowing gcells after 10 congestion iterations with the clock trees (M2 330, M4 219, M6 570); -606 ps WNS, -141 ps hold on the route estimate before repair | [r12](runs/r12_rebuilt_route.rst), same in [r10](runs/r10_trees_and_route.rst) | a25e773, flow 8e73c14 |
| B0 count (nets over 100 ps, hold at 10 ps uncertainty) | within 5% of cells | not run: r12's global-route stage stopped with GRT-0232 after repair and wrote no database | [r12](runs/r12_rebuilt_route.rst) | a25e773, flow 8e73c14 |
| max transition | 150 ps signals, 80 ps clocks | not measured on a routed database; r06 after the tree: clock pins up to 202 ps | [r06](runs/r06_shared_counter.rst) | 12cd564 |
| static IR drop | 2% per rail | not measured: not routed | | |
| DRC, LVS | no class beyond a stock block's | not run: not routed | | |
| B0 ECO | item 8 limits | not started | | |

The macros have a typical-only timing view, so every timing figure that includes a macro arc is an
estimate.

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
changes. CI takes well over the 20-minute aim (6,285 s at the last landing), most of it timing-driven global
placement (about 75 minutes in r08) and repair. Placement without the timing-driven mode takes
about a minute but repairs to -645 ps (r07), so it is not used.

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
