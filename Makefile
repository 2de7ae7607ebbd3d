# Tsunami-SRE

SHELL := /bin/bash
CONFIG := signoff/tsunami_sre.toml
# Settings for the flow, for example FLOW_ARGS="CONTROL_SPINE=0 DROUTE_ON_OVERFLOW=1 DROUTE_END_ITER=0" for r13's first pass
FLOW_ARGS ?=
FLOW := $(MAKE) --no-print-directory -C flow $(FLOW_ARGS)
JOBS ?= 4
export TMPDIR := /tmp

.PHONY: ci test model-test vectors bench synth place gds handoff check-floorplan early signoff-function signoff \
	four-state scan-shift metrics b0-count own-checks clean

# Continuous integration: model, function checks, flow through placement, chain stitching and repair, early sign-off
ci: model-test four-state signoff-function place check-floorplan early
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

# Sign-off's function checks: lock, design, bench, coverage (from RTL freeze on) and mutants
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

# Physical flow stages
synth:
	$(FLOW) synth

place:
	$(FLOW) 10_detail

gds:
	$(FLOW) gds

handoff:
	$(FLOW) handoff

check-floorplan: place
	$(FLOW) check

early: place
	signoff run $(CONFIG) --early build/flow/results/10_detail.odb --out build/signoff/early -j $(JOBS)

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

# Everything from a clean checkout to GDS, the whole sign-off run, then the own checks
signoff: gds
	signoff run $(CONFIG) --out build/signoff/full -j $(JOBS)
	$(MAKE) -k own-checks

clean:
	rm -rf build/*
