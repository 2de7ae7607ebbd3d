# Tsunami-SRE

SHELL := /bin/bash
CONFIG := signoff/tsunami_sre.toml
# Settings for the flow, for example FLOW_ARGS="CONTROL_SPINE=0 DROUTE_ON_OVERFLOW=1 DROUTE_END_ITER=0" for r13's first pass
FLOW_ARGS ?=
FLOW = $(MAKE) --no-print-directory -C flow $(FLOW_ARGS)
# The stage whose database the floorplan check and the early sign-off read
PLACED_STAGE ?= 10_detail
JOBS ?= 4
export TMPDIR := /tmp

.PHONY: ci test model-test vectors bench synth unit-size place gds handoff check-floorplan early signoff-function signoff signoff-a0 signoff-b0-after-a0 \
	four-state scan-shift metrics b0-count own-checks b0-scan-shift b0-metrics b0-own-checks sweep clean

# Continuous integration: model, function checks, both window settings of the bench, flow through global placement
# and chain stitching, early sign-off
# CI judges constraints, macros, supplies and the floorplan, not slack, so it places without the timing-driven mode
# and stops before detailed placement and repair, which take most of an hour. The function checks and the flow run
# side by side (make -j 2).
ci: FLOW_ARGS += PLACE_TIMING_DRIVEN=0
ci: PLACED_STAGE = 9_stitch
ci: model-test four-state bench signoff-function place check-floorplan early
	@echo "ci: all steps passed"

test: ci

# Reference model self-tests
model-test:
	python3 -m pytest -q tests

# Regenerate the committed test vectors from the model
vectors:
	python3 model/tsunami_model.py generate --out tests/cases

# Own bench runner (Verilator)
bench:
	bash tests/run_bench.sh

# Throughput sweep over short-row and short-column arrangements in both window builds (minutes, outside CI)
sweep:
	bash tests/run_sweep.sh

# Sign-off's function checks: lock, design, bench, coverage (from RTL freeze on) and mutants
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

# Physical flow stages
synth:
	$(FLOW) synth

# Cells, flops and clock gates by unit, from a synthesis that keeps the hierarchy (the flow's own is flat)
unit-size:
	$(FLOW) synth BUILD=$(CURDIR)/build/unit_size SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
	python3 scripts/unit_size.py build/unit_size/reports/1_synth_stat.txt

place:
	$(FLOW) $(PLACED_STAGE)

gds:
	$(FLOW) gds

# Hand-off views of both revisions, from each revision's sign-off parasitics (make signoff first)
handoff:
	$(FLOW) handoff
	$(MAKE) b0-handoff

check-floorplan: place
	$(FLOW) check PLACED_STAGE=$(PLACED_STAGE)

early: place
	signoff run $(CONFIG) --early build/flow/results/$(PLACED_STAGE).odb --out build/signoff/early -j $(JOBS)

# Own checks: reset values on the RTL, then chains, shares and the B0 count on the layout
CHECK_TIMEOUT := timeout 3600

four-state:
	python3 scripts/four_state

scan-shift: gds
	$(CHECK_TIMEOUT) python3 scripts/scan_shift --netlist build/flow/results/final.v --chains build/flow/reports/9_stitch.txt

metrics: gds
	$(CHECK_TIMEOUT) openroad -exit -no_init -threads 4 scripts/metrics.tcl

b0-count: gds
	B0_DB=build/flow/results/13_groute.odb $(CHECK_TIMEOUT) openroad -exit -no_init -threads 4 scripts/b0_count.tcl

own-checks: four-state scan-shift metrics b0-count

# B0's own checks: its chains after the shift-mode hold repair, and its hold-buffer share with the other metrics
b0-scan-shift: b0
	$(CHECK_TIMEOUT) python3 scripts/scan_shift --netlist $(ECO_BUILD)/final.v --chains build/flow/reports/9_stitch.txt \
		--work build/scan_shift_b0

b0-metrics: b0
	METRICS_DB=$(ECO_BUILD)/final.odb METRICS_SPEF=$(ECO_BUILD)/slow.spef SDC_FILE=sdc/tsunami_sre_b0.sdc \
		$(CHECK_TIMEOUT) openroad -exit -no_init -threads 4 scripts/metrics.tcl

b0-own-checks: b0-scan-shift b0-metrics

# B0 ECO on the routed A0 database: b0, b0-gds, signoff-b0
include eco/eco.mk

# Everything from a clean checkout to GDS for both revisions, the whole sign-off run of each, and the own checks
# Run as make -k -j 3 signoff: A0's sign-off, the B0 ECO with its sign-off, and the own checks then run side by side
# once A0's GDS is built, and each runs to its end where another fails.
signoff-a0: gds
	signoff run $(CONFIG) --out build/signoff/full -j $(JOBS)

# The B0 ECO starts from A0's routed database, so it waits for A0's GDS. B0's own checks run in the same make as
# its sign-off, so that the ECO is built once.
signoff-b0-after-a0: gds
	$(MAKE) signoff-b0 b0-own-checks

signoff: signoff-a0 signoff-b0-after-a0 own-checks

clean:
	rm -rf build/*
