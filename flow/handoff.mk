# Hand-off views

# Write the views of the routed database $(1) into folder $(2), from sign-off's parasitics in folder $(3) and the
# constraints $(4), logging to $(5)_STEP.log: the timing models of the slow and the fast corner, each in a session of
# its own, with the abstract, netlist, parasitics and GDS, then the constraints of the func and shift modes
HANDOFF_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/handoff.tcl
define handoff_views
	mkdir -p $(2) $(dir $(5))
	for step in slow fast func shift; do \
		HANDOFF_STEP=$$step HANDOFF_IN=$(1) HANDOFF_OUT=$(2) HANDOFF_SPEF=$(3) SDC_FILE=$(4) \
			$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(HANDOFF_TCL) > $(5)_$$step.log 2>&1 || \
			{ tail -n 20 $(5)_$$step.log; exit 1; }; \
	done
	ls -l $(2)
endef
