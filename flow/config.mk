# Tsunami-SRE synthesis settings for ORFS

export DESIGN_NAME = tsunami_sre
export PLATFORM = asap7

# Sources
RTL_DIR ?= $(ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(ROOT)/sdc/tsunami_sre.sdc
export SYNTH_HDL_FRONTEND = slang

# Keep unpacked arrays as registers. Arrays whose entries sit behind their own clock gates are written on
# several clocks, which Yosys can't map as a memory.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Macros as black boxes from their views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# Map at the slow corner, without the platform's adder cells, which are slow at this clock
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889

# Read clock_gate as a black box, so that every instance keeps that type, and map it to the kit's ICG cell
export SYNTH_BLACKBOXES = clock_gate
export SYNTH_CANONICALIZE_TCL = $(ROOT)/flow/clock_gate.tcl

# Floorplan
# The outline was fixed at RTL freeze (a25e773) from the scan netlist at 48% and stands in the sign-off limits as a
# goal, so the flow takes it as given and no longer sizes it from the netlist.
export CORE_UTILIZATION = 48
export CORE_ASPECT_RATIO = 0.25
export DIE_OUTLINE = 398.520 99.630

# Scan
export SCAN_CHAINS = 16

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement: hold the unpacker's alignment loop in the middle of the north band (1) or leave it free (0)
export LOOP_ISLAND ?= 0

# Placement: partial blockages, "x0 y0 x1 y1 percent ..." in um, empty for none
export DENSITY_CAP ?=
