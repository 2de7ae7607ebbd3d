# B0 ECO targets

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_A0 ?= $(ECO_ROOT)/build/flow/results
ECO_BUILD ?= $(ECO_ROOT)/build/eco
FLOW_HOME ?= /opt/orfs/flow
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
# The flow's thread count, at which runs repeat exactly
NUM_CORES ?= 7

# Parasitics of the A0 database at each corner: the flow's extraction, or sign-off's parasitics/SS.spef and FF.spef
ECO_SPEF_SLOW ?= $(ECO_A0)/final.spef
ECO_SPEF_FAST ?= $(ECO_A0)/final.spef

# Route as the A0 flow does
ECO_LAYER = $(shell sed -n 's/^export $(1) *= *//p' $(ECO_ROOT)/flow/config.mk)
GROUTE_ITERATIONS ?= 10
GROUTE_RESERVE_LOW ?= 0.25
# Hold repair's delay cells, as in the A0 flow (flow/hold_cells.tcl)
HOLD_DELAY_CELLS ?= 1

.PHONY: b0 b0-gds signoff-b0 b0-handoff

$(ECO_A0)/final.odb $(ECO_A0)/final.spef:
	@echo "b0: $@ is missing: build the A0 layout first (make gds)"
	@exit 1

# Run the ECO stage on the routed A0 database
$(ECO_BUILD)/final.odb: $(ECO_A0)/final.odb $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) $(ECO_ROOT)/eco/b0_eco.tcl \
		$(ECO_ROOT)/sdc/tsunami_sre_b0.sdc $(ECO_ROOT)/sdc/tsunami_sre.sdc $(ECO_ROOT)/flow/setup.tcl \
		$(ECO_ROOT)/flow/supplies.tcl $(ECO_ROOT)/flow/eco_common.tcl $(ECO_ROOT)/flow/hold_cells.tcl
	mkdir -p $(ECO_BUILD)/logs
	cp $(ECO_A0)/1_synth.v $(ECO_BUILD)/1_synth.v
	@echo "== b0 ECO on $(ECO_A0)/final.odb"
	@cd $(ECO_BUILD) && ECO_IN=$(ECO_A0)/final.odb ECO_OUT=$(ECO_BUILD) \
		ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
		PLATFORM_DIR=$(ECO_PLATFORM) SDC_FILE=$(ECO_ROOT)/sdc/tsunami_sre_b0.sdc \
		MIN_ROUTING_LAYER=$(call ECO_LAYER,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call ECO_LAYER,MAX_ROUTING_LAYER) \
		GROUTE_ITERATIONS=$(GROUTE_ITERATIONS) GROUTE_RESERVE_LOW=$(GROUTE_RESERVE_LOW) HOLD_DELAY_CELLS=$(HOLD_DELAY_CELLS) \
		openroad -exit -no_init -threads $(NUM_CORES) $(ECO_ROOT)/eco/b0_eco.tcl > $(ECO_BUILD)/logs/b0_eco.log 2>&1 || \
		{ rm -f $@; tail -n 20 $(ECO_BUILD)/logs/b0_eco.log; exit 1; }
	@cat $(ECO_BUILD)/b0_eco.txt

b0: $(ECO_BUILD)/final.odb

# Stream the GDS from the ECO's DEF
include $(ECO_ROOT)/flow/stream_gds.mk
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	$(call stream_gds,$(ECO_BUILD),$(ECO_BUILD)/klayout,$(ECO_BUILD)/logs/b0_gds.log)

b0-gds: $(ECO_BUILD)/final.gds

# Sign off B0
signoff-b0: b0-gds
	signoff run signoff/tsunami_sre_b0.toml --out build/signoff/b0 -j 4

# Hand-off views of B0, from B0's sign-off parasitics and constraints
OPENROAD ?= openroad
include $(ECO_ROOT)/flow/handoff.mk
b0-handoff: export ROOT = $(ECO_ROOT)
b0-handoff: export PLATFORM_DIR = $(ECO_PLATFORM)
b0-handoff: b0-gds
	$(call handoff_views,$(ECO_BUILD)/final.odb,$(ECO_BUILD)/handoff,$(ECO_ROOT)/build/signoff/b0/parasitics,$(ECO_ROOT)/sdc/tsunami_sre_b0.sdc,$(ECO_BUILD)/logs/b0_handoff)
