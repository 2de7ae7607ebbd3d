# Tsunami-SRE

Tsunami-SRE is the sparse tensor re-layout engine of an AI training accelerator's memory
subsystem. It takes sparse 32 x 32 tiles of 16-bit elements as row records (bitmap or 2:4
structured form) from a 512-bit AXI4-Stream, expands them into eight 64 x 64 staging banks,
reads them back by columns and sends the columns, compacted to bitmap records with a trailer of
record offsets, on a second 512-bit AXI4-Stream. Descriptors and control sit behind AXI4-Lite.
The block is one flat level, `tsunami_sre`, on ASAP7 at 889 ps (SS, 0.63 V, 100 C).

![placed layout](runs/img/latest.png)

The design is not signed off, and it has not been routed. `signoff/pending` lists every open
item with its figure and cause. The RTL is not frozen: the unpacker misses the clock by about
300 ps, the global route overflows and some tiles exceed the latency bound.

## Targets and results

| target | limit | measured | run | source |
|---|---|---|---|---|
| core_clk setup at SS, placed, ideal clocks | WNS >= 0 (placement aim: >= -45 ps) | -310 ps WNS, -8.3 ns TNS | [r02](runs/r02_repaired_placement.rst) | working tree between 9161c98 and a8762c9 |
| throughput, up to 85% density | <= 32 cycles a tile | 32.95 (32.63 with ALIGN_BEATS = 3) | signoff bench, `test=workload` | b0d0bb1 |
| throughput, dense | <= 35 cycles a tile | 35.00 | signoff bench, `test=workload` | b0d0bb1 |
| latency, last ingress beat to first egress beat | <= 20 cycles | 15 worst in the workload; up to 43 for short tiles back to back, 21 for one isolated tile (finding 10, see pending) | signoff bench, every run | b0d0bb1 |
| port budgets, drivers, loads, derates, uncertainty | as specified | sdc, constrained and exceptions pass | `signoff run --early` on the r02 placed database | 008d29f |
| starting utilization | 48% | 47.93%, core 385.6 x 96.4 um | [r03](runs/r03_committed_placement.rst) | 04d1e1b |
| placed instances | about 50,000 (estimate) | 113,212 after synthesis (r03, 04d1e1b), 120,781 placed (r02) | [r02](runs/r02_repaired_placement.rst), [r03](runs/r03_committed_placement.rst) | as named |
| SLVT share of cells | <= 25% | 5.6% | [r02](runs/r02_repaired_placement.rst) | as r02 |
| max transition | 150 ps signals, 80 ps clocks | not met: the banks' constant write-mask net reads 16 ns | [r02](runs/r02_repaired_placement.rst) | as r02 |
| hold, hold buffers under 8% of cell area | slack >= 0 at FF | not measured: no clock tree yet | | |
| static IR drop | 2% per rail | not measured: not routed | | |
| B0 ECO | item 8 limits | not started | | |

## Using the repository

You need the tools of the `chip` machine: `signoff` (the project's sign-off command, which decides
what is signed off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Verilator 5 and Python 3.

| command | what it does |
|---|---|
| `make test` (the test command) | the continuous-integration checks, which `.ci/run` calls: model tests, signoff's lock, design, bench and mutants, the flow through global placement, the floorplan check and `signoff run --early` |
| `make bench` | every bench run on the RTL with Verilator |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make place`, `make route` | the physical flow up to that stage, in `build/flow/` |

`build/` is scratch space and is never committed. A stage reruns when the content of its inputs
changes. CI takes about 75 minutes, most of it timing-driven global placement (about 40 minutes) and
repair (about 15) of 113,000 cells.

`signoff` reports the bench, mutant and early checks; the project's own checks are
`scripts/check_floorplan.tcl` (floorplan, pins, macros, layers and chains, run in CI) and the model
tests in `tests/`. The floorplan check was seen to fail on a database with one bank rotated and
two ingress pins swapped (9 failures, exit 1), and a model test on a changed trailer expectation.
The scan shift simulation, the four-state reset simulation, the SLVT and hold-buffer shares and
the B0 count are not written yet.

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
