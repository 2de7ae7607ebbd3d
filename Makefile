# Tsunami-SRE

SHELL := /bin/bash
CONFIG := signoff/tsunami_sre.toml
FLOW := $(MAKE) --no-print-directory -C flow
JOBS ?= 4
export TMPDIR := /tmp

.PHONY: ci test model-test vectors bench synth place route check-floorplan early signoff-function clean

# Continuous integration: model, function checks, flow through placement, chain stitching and repair, early sign-off
ci: model-test signoff-function place check-floorplan early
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

# Sign-off's function checks: lock, design, bench and mutants
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(JOBS)

# Physical flow stages
synth:
	$(FLOW) synth

place:
	$(FLOW) 10_detail

route:
	$(FLOW) 11_route

check-floorplan: place
	$(FLOW) check

early: place
	signoff run $(CONFIG) --early build/flow/results/10_detail.odb --out build/signoff/early -j $(JOBS)

clean:
	rm -rf build/*
