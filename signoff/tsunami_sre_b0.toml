include = "signoff/tsunami_sre_b0.limits.toml"
design = "design.json"
patience = 4

# Build folders: the A0 flow's and the ECO's own
[vars]
flow = "flow"
eco = "eco"

[files]
synth = "build/$eco/1_synth.v"
odb = "build/$eco/final.odb"
gds = "build/$eco/final.gds"

# The ECO starts from the routed A0 database
[frozen]
start = "build/$flow/results/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# Staging banks and descriptor queue
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# Modes
[[mode]]
name = "func"
sdc = ["sdc/tsunami_sre_b0.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/tsunami_sre_b0.sdc"]
vars = { MODE = "shift" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the floorplan and the chains are stitched after placement"

# Interface behavior that the specification states (interface notes, AXI4-Lite ports and the table of ignored inputs)
[[allow]]
what = "unread_input"
names = ["s_axil_wstrb", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every write writes all 32 bits, and address bits 1:0 are ignored: registers are 32-bit words"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp"]
reason = "bresp is OKAY (2'b00) or SLVERR (2'b10), so its bit 0 is always 0; rresp is always OKAY"

[power]
workload = "test=workload"
# The macros have no power view: the plan's 2 mW for each bank and 1 mW for the queue
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_32x46 = 1.0

# Resets, registered at the port like the streams
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.355]

[[timing.port]]
name = "cfg_rst_n"
input_ns = [0.0, 0.890]

# Scan ports in the functional mode reach only the chain ends
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Shift mode keeps the functional budgets; the scan ports get 40% of the 10 ns shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axis_tready"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "m_axis_tready"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# ECO budget: cells added, resized and moved, as a share of A0's standard cells
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"

[[goal]]
figure = "eco_cells_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5.0
