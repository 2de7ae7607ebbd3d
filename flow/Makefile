# Tsunami-SRE flow

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build/flow
RTL_DIR ?= $(ROOT)/rtl
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# Runs repeat exactly only at one thread count: 7 from r21b on (8 up to r21)
NUM_CORES ?= 7
OPENROAD ?= openroad

include $(ROOT)/flow/config.mk
export ROOT BUILD RTL_DIR FLOW_HOME PLATFORM_DIR NUM_CORES

# Draw pictures without a display
export QT_QPA_PLATFORM := offscreen

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_RESULTS := $(BUILD)/orfs/results/asap7/tsunami_sre/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(BUILD)/orfs FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

COMMON := $(ROOT)/flow/config.mk $(ROOT)/flow/setup.tcl $(ROOT)/flow/supplies.tcl $(SDC_FILE)
STAGES := 2_scan 3_floorplan 4_pins 5_macros 6_taps 7_pdn 8_place 9_stitch 10_detail 11_cts 12_shift 13_groute \
	14_droute 15_eco 16_final

.PHONY: all synth gds handoff $(STAGES) check clean FORCE
.DELETE_ON_ERROR:

all: gds

RESULTS := $(BUILD)/results
STAMPS := $(BUILD)/stamps

$(RESULTS) $(STAMPS) $(BUILD)/logs $(BUILD)/reports:
	mkdir -p $@

# Record the sha256 of every input and the settings, and touch the record only when one of them changed
# The inputs are named relative to the build folder and the checkout (BUILD/, ROOT/), so that a build folder kept
# under /var/cache stays valid for a checkout laid anew elsewhere with the same content (absolute paths up to r29).
SYNTH_SETTINGS := DONT_USE=$(DONT_USE)
STAGE_SETTINGS := CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT_RATIO=$(CORE_ASPECT_RATIO) DIE_OUTLINE="$(DIE_OUTLINE)" \
	SCAN_CHAINS=$(SCAN_CHAINS) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	LOOP_ISLAND=$(LOOP_ISLAND) DENSITY_CAP=$(DENSITY_CAP)
# Route settings, recorded only by the route stages, so that changing them reruns nothing before global route
# GROUTE_ITERATIONS: congestion iterations of the global router (10: in r13, 40 took twice the time for 5% less
# overflow); GROUTE_RESERVE_LOW: the share of M2 and M3 held back.
# DROUTE_ON_OVERFLOW=1 lets detailed routing start on an overflowing global route, and DROUTE_END_ITER stops its
# repair early (it counts from iteration 0: 0 runs iteration 0 alone); both are for a first pass only. On this
# design each iteration after the first needs more than 48 GB (r13).
GROUTE_ITERATIONS ?= 10
GROUTE_RESERVE_LOW ?= 0.25
DROUTE_ON_OVERFLOW ?= 0
DROUTE_END_ITER ?= 64
export GROUTE_ITERATIONS GROUTE_RESERVE_LOW DROUTE_ON_OVERFLOW DROUTE_END_ITER
# CONTROL_SPINE: hold the core units' control registers down the middle of the die during global placement (1, from
# run r16 on), with the unpacker's alignment loop and tables as well (2, r14b), or not (0, every run up to r13).
# CONTROL_SPINE_WIDTH: the spine's least width in um. CONTROL_SPINE_UNITS: the units whose control the spine holds,
# all of them when empty (r16, r17); tile control and the packer from r18 on. All three are recorded by the placement
# stage alone.
CONTROL_SPINE ?= 1
CONTROL_SPINE_WIDTH ?= 16
CONTROL_SPINE_UNITS ?= u_tile_ctrl u_egress_pack
export CONTROL_SPINE CONTROL_SPINE_WIDTH CONTROL_SPINE_UNITS
# SLICE_COLUMN_SHARE: the share of a bit slice's width, in percent, over which its register columns are spread. Up to
# r21 they stood in the middle third (33), where the odd slices' columns meet the banks' pin edges; spread over the
# whole slice (100, r21b) the trial route's overflow fell from 2,834 to 290 tracks. PLACE_TIMING_DRIVEN=0 places
# without the timing-driven mode, as CI does.
SLICE_COLUMN_SHARE ?= 100
PLACE_TIMING_DRIVEN ?= 1
# SLICE_COLUMN_KEEPOUT: the stretch in um west of each bank's halo that the register columns of the north and south
# bands leave clear (0 up to r22a)
SLICE_COLUMN_KEEPOUT ?= 3
# SLICE_COLUMN_CLEAR_EAST: how far in um east of a bank's pin edge the same columns stay clear (2 up to r52). At 2 the
# respread put a column of slice 7 at x 192.3 and one of slice 9 at x 241.1, 3.5 um east of the pin edges of banks 3
# and 4. Their SDFHx1 cells block 5 of the 7 M2 tracks of every row across the whole south band, where the east-west
# nets across the center pass under bank 3 with M4 and M6 already full, and r52's global route overflowed by 257
# and 92 tracks in exactly those gcell columns. At 4 the stretch east of either edge holds no column, and each of the
# two slices lays four columns west of the keep-out, 2.5 um apart, and one at the east end of its stretch. The south
# control spine then takes 34 of its registers to x 192.1, a third of a column.
SLICE_COLUMN_CLEAR_EAST ?= 4
# PLACE_DENSITY: global placement's target density. 0.52 up to r33; r29 placed 48.07% of the free area at it, 8%
# under the target. The ring, the beat queue and the guard raised the cells' share to 51.75% of the free area (r31's
# global placement), so 0.52 left no room to cluster: the cells spread evenly over the die and paths that the repair
# did not touch lost 100 to 200 ps. Of two netlists placed at 0.56 and 0.60, 0.60 placed 7 and 28 ps better and its
# trial global route overflowed by 345 and 113 tracks against 505 and 369 (record r34).
PLACE_DENSITY ?= 0.60
# PLACE_REVERT: global placement goes back to its snapshot of least wirelength when it sees divergence (1, the tool's
# default and every run up to r46) or places on (0). In r42 to r46 it saw divergence 40 iterations after its second
# timing-driven repair, at 12% overflow, and went back to the snapshot taken right after that repair, at 19.5%: the
# middle third of the die then held 0.66 to 0.70 of its free area in cells against a target of 0.60, and the ends
# 0.28 to 0.47 (r45). PLACE_REWEIGHT_OVERFLOW: the overflows in percent at which the timing-driven mode repairs and
# weights the nets, the tool's own when empty (r45 and r49 repaired at 63% and 19% with it). With the second repair
# at 35% the placement of 09411fc's netlist converged at 10% (r48), and its global route overflowed by 540 tracks
# against 1,036 for the same netlist placed with the tool's own (r49).
# PLACE_MAX_PHI: the placer's largest step in its density penalty, the tool's own when empty. Placing on past
# the divergence (r47) ended in GPL-0307 at 14.9% overflow, rising from 13.1%, where the tool advises a smaller value.
PLACE_REVERT ?= 1
PLACE_REWEIGHT_OVERFLOW ?= 64 35
PLACE_MAX_PHI ?=
export SLICE_COLUMN_SHARE PLACE_TIMING_DRIVEN SLICE_COLUMN_KEEPOUT SLICE_COLUMN_CLEAR_EAST PLACE_DENSITY PLACE_REVERT \
	PLACE_REWEIGHT_OVERFLOW PLACE_MAX_PHI
# CORE_GRID: the core's supply grid, via stacks from every rail to M9 ("stacks", up to r23) or rails to M5 straps
# joined to M9 by M6 straps ("mesh", r25 on); flow/pdn_grid.tcl gives the reasons. Recorded by the grid stage alone.
CORE_GRID ?= mesh
export CORE_GRID
SETTINGS_7_pdn := CORE_GRID=$(CORE_GRID)
SETTINGS_8_place := CONTROL_SPINE=$(CONTROL_SPINE) CONTROL_SPINE_WIDTH=$(CONTROL_SPINE_WIDTH) \
	CONTROL_SPINE_UNITS="$(CONTROL_SPINE_UNITS)" SLICE_COLUMN_SHARE=$(SLICE_COLUMN_SHARE) \
	PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) SLICE_COLUMN_KEEPOUT=$(SLICE_COLUMN_KEEPOUT) \
	SLICE_COLUMN_CLEAR_EAST=$(SLICE_COLUMN_CLEAR_EAST) PLACE_DENSITY=$(PLACE_DENSITY) \
	PLACE_REVERT=$(PLACE_REVERT) PLACE_REWEIGHT_OVERFLOW="$(PLACE_REWEIGHT_OVERFLOW)" PLACE_MAX_PHI=$(PLACE_MAX_PHI)
# DETAIL_PADDING: sites kept free on either side of every cell in detailed placement (flow/padding.tcl gives the
# first reasons; 0 by default, 1 in r28 and r29). Recorded by the stages that legalize with it, and only when it is
# not 0. On r27's placement alone (r28) it raised the global route's overflow from 2,378 to 3,347 tracks and barely
# thinned the packed strips at the middle banks, whose cause was stacked register columns (record r27); the default
# stays 0 until a detailed route shows its worth.
DETAIL_PADDING ?= 0
export DETAIL_PADDING
PADDING_SETTING := $(if $(filter-out 0,$(DETAIL_PADDING)),DETAIL_PADDING=$(DETAIL_PADDING))
# GATE_CLOCK_LEAD: the lead in ps of a clock gate's clock pin over its flops that setup repair in the detailed
# placement stage allows for with ideal clocks (0 up to r42; flow/detail.tcl gives the reasons)
GATE_CLOCK_LEAD ?= 80
export GATE_CLOCK_LEAD
SETTINGS_10_detail := $(PADDING_SETTING) GATE_CLOCK_LEAD=$(GATE_CLOCK_LEAD)
# HOLD_DELAY_CELLS: hold repair may use the platform's delay cells HB1xp67 to HB4xp67 (1, from r39 on) or only the
# buffers that every other repair uses (0, every run up to r38); flow/hold_cells.tcl gives the reasons. Recorded by
# every stage that repairs hold.
HOLD_DELAY_CELLS ?= 1
export HOLD_DELAY_CELLS
SETTINGS_11_cts := $(PADDING_SETTING) HOLD_DELAY_CELLS=$(HOLD_DELAY_CELLS)
SETTINGS_12_shift := $(PADDING_SETTING) HOLD_DELAY_CELLS=$(HOLD_DELAY_CELLS)
SETTINGS_13_groute := GROUTE_ITERATIONS=$(GROUTE_ITERATIONS) GROUTE_RESERVE_LOW=$(GROUTE_RESERVE_LOW)
# DROUTE_THREADS: the detailed route's own thread count (14 from r25 on; 7 in r23). The router's memory hardly
# depends on it (46.1 GB at 7 threads in r23, 47.6 GB at 12 in r13), and a detailed route of this design runs alone
# on the machine, so it takes all but one core.
DROUTE_THREADS ?= 14
export DROUTE_THREADS
SETTINGS_14_droute := DROUTE_ON_OVERFLOW=$(DROUTE_ON_OVERFLOW) DROUTE_END_ITER=$(DROUTE_END_ITER) \
	DROUTE_THREADS=$(DROUTE_THREADS)
# The route ECO's hold margin in ps, the share of failing setup endpoints that it repairs in percent, and its setup
# passes (flow/route_eco.tcl gives the reasons)
ROUTE_ECO_HOLD_MARGIN ?= 5
ROUTE_ECO_SETUP_TNS ?= 20
ROUTE_ECO_SETUP_PASSES ?= 5
# ROUTE_ECO_END_ITER: the last repair iteration of the ECO's detailed route, as DROUTE_END_ITER for the full route. On a
# first pass that left violations, the ECO's route would otherwise repair all of them again for as many iterations.
ROUTE_ECO_END_ITER ?= $(DROUTE_END_ITER)
export ROUTE_ECO_HOLD_MARGIN ROUTE_ECO_SETUP_TNS ROUTE_ECO_SETUP_PASSES ROUTE_ECO_END_ITER
SETTINGS_15_eco := $(SETTINGS_13_groute) $(SETTINGS_14_droute) ROUTE_ECO_HOLD_MARGIN=$(ROUTE_ECO_HOLD_MARGIN) \
	ROUTE_ECO_SETUP_TNS=$(ROUTE_ECO_SETUP_TNS) ROUTE_ECO_SETUP_PASSES=$(ROUTE_ECO_SETUP_PASSES) \
	ROUTE_ECO_END_ITER=$(ROUTE_ECO_END_ITER) HOLD_DELAY_CELLS=$(HOLD_DELAY_CELLS)

define record
	@sha256sum $(filter-out FORCE,$^) > $@.sum
	@sed -e 's|  $(BUILD)/|  BUILD/|' -e 's|  $(ROOT)/|  ROOT/|' $@.sum > $@.new && rm $@.sum
	@echo '$(1)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# Synthesis in ORFS
$(STAMPS)/1_synth.inputs: $(VERILOG_FILES) $(ROOT)/flow/config.mk $(ROOT)/flow/clock_gate.tcl \
		$(ROOT)/flow/clock_gate_map.v $(SDC_FILE) FORCE | $(RESULTS) $(STAMPS) $(BUILD)/logs $(BUILD)/reports
	$(call record,$(SYNTH_SETTINGS))

$(RESULTS)/1_synth.v: $(STAMPS)/1_synth.inputs
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/tsunami_sre/base/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt

synth: $(RESULTS)/1_synth.v

# OpenROAD stages, each from the database of the one before
define stage
$(STAMPS)/$(1).inputs: $(2) $(ROOT)/flow/$(3).tcl $(COMMON) FORCE | $(RESULTS) $(STAMPS) $(BUILD)/logs $(BUILD)/reports
	$$(call record,$$(STAGE_SETTINGS)$$(if $$(SETTINGS_$(1)), $$(SETTINGS_$(1))))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).inputs
	@echo "== $(1)"
	@cd $(BUILD) && STAGE_IN=$(2) STAGE_OUT=$$@ $(OPENROAD) $(4) -exit -no_init -threads $$(or $$(THREADS_$(1)),$(NUM_CORES)) \
		$(ROOT)/flow/$(3).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 20 $(BUILD)/logs/$(1).log; exit 1; }
	@tail -n 4 $(BUILD)/logs/$(1).log

$(1): $(RESULTS)/$(1).odb
endef

$(eval $(call stage,2_scan,$(RESULTS)/1_synth.v,scan))
$(eval $(call stage,3_floorplan,$(RESULTS)/2_scan.odb,floorplan))
$(eval $(call stage,4_pins,$(RESULTS)/3_floorplan.odb,pins))
$(eval $(call stage,5_macros,$(RESULTS)/4_pins.odb,macros))
$(eval $(call stage,6_taps,$(RESULTS)/5_macros.odb,taps))
$(eval $(call stage,7_pdn,$(RESULTS)/6_taps.odb,pdn))
$(STAMPS)/7_pdn.inputs: $(ROOT)/flow/pdn_grid.tcl
$(eval $(call stage,8_place,$(RESULTS)/7_pdn.odb,place))
$(eval $(call stage,9_stitch,$(RESULTS)/8_place.odb,stitch))
$(eval $(call stage,10_detail,$(RESULTS)/9_stitch.odb,detail))
$(STAMPS)/10_detail.inputs: $(ROOT)/flow/gate_clone.tcl $(ROOT)/flow/scan_tree.tcl $(ROOT)/flow/padding.tcl \
	$(ROOT)/flow/port_path.tcl $(ROOT)/flow/series_buffers.tcl
$(eval $(call stage,11_cts,$(RESULTS)/10_detail.odb,cts))
$(STAMPS)/11_cts.inputs: $(ROOT)/flow/padding.tcl $(ROOT)/flow/crossing.tcl $(ROOT)/flow/hold_cells.tcl \
	$(ROOT)/flow/restitch.tcl $(ROOT)/flow/series_buffers.tcl
$(eval $(call stage,12_shift,$(RESULTS)/11_cts.odb,shift_hold))
$(STAMPS)/12_shift.inputs: $(ROOT)/flow/padding.tcl $(ROOT)/flow/hold_cells.tcl
# The global route stage draws its congestion map, which needs the GUI
$(eval $(call stage,13_groute,$(RESULTS)/12_shift.odb,groute,-gui -no_splash))
THREADS_14_droute = $(DROUTE_THREADS)
$(eval $(call stage,14_droute,$(RESULTS)/13_groute.odb,droute))
$(eval $(call stage,15_eco,$(RESULTS)/14_droute.odb,route_eco))
$(STAMPS)/15_eco.inputs: $(ROOT)/flow/eco_common.tcl $(ROOT)/flow/hold_cells.tcl
$(eval $(call stage,16_final,$(RESULTS)/15_eco.odb,final))
$(STAMPS)/16_final.inputs: $(ROOT)/flow/eco_common.tcl

# Stream the GDS from the final DEF
include $(ROOT)/flow/stream_gds.mk
$(RESULTS)/final.gds: $(RESULTS)/16_final.odb
	$(call stream_gds,$(RESULTS),$(BUILD)/klayout,$(BUILD)/logs/17_gds.log)
	cp $(RESULTS)/16_final.odb $(RESULTS)/final.odb

gds: $(RESULTS)/final.gds

# Hand-off views: abstract, timing models at both corners, netlist, parasitics at both corners, the constraints of
# each mode and GDS, from sign-off's extraction (HANDOFF_SPEF), so the revision's sign-off runs first
HANDOFF_SPEF ?= $(ROOT)/build/signoff/full/parasitics
HANDOFF_OUT ?= $(BUILD)/handoff
include $(ROOT)/flow/handoff.mk
handoff: $(RESULTS)/final.gds
	$(call handoff_views,$(RESULTS)/final.odb,$(HANDOFF_OUT),$(HANDOFF_SPEF),$(SDC_FILE),$(BUILD)/logs/18_handoff)

# Floorplan and scan targets
check:
	$(if $(PLACED_STAGE),PLACED_STAGE=$(PLACED_STAGE)) $(OPENROAD) -exit -no_init $(ROOT)/scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)
