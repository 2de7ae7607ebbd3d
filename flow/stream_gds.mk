# GDS streaming

# Stream the GDS of $@ from the final.def in folder $(1), with the kit's cell layouts, in a run-time layer file in
# folder $(2), logging to $(3)
# The layer file finds its LEFs relative to the DEF's folder, so it is generated for each folder. The fakeregfile
# macros have no layout, so their cells stay empty.
STREAM_PLATFORM := $(FLOW_HOME)/platforms/asap7
define stream_gds
	mkdir -p $(2)
	cp $(STREAM_PLATFORM)/lef/asap7_tech_1x_201209.lef $(2)/tech.lef
	cd $(2) && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(STREAM_PLATFORM)/KLayout/asap7.lyt --output $(2)/asap7.lyt \
		--lef-files $(2)/tech.lef $(wildcard $(STREAM_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
		$(STREAM_PLATFORM)/lef/fakeregfile_64x64.lef $(STREAM_PLATFORM)/lef/fakeregfile_32x46.lef \
		--reference-dir $(1) --map-files $(wildcard $(STREAM_PLATFORM)/*map)
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=tsunami_sre \
		-rd in_def=$(1)/final.def \
		-rd in_files="$(wildcard $(STREAM_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(2)/asap7.lyt \
		-rd layer_map=$(wildcard $(STREAM_PLATFORM)/*map) \
		-r $(FLOW_HOME)/util/def2stream.py > $(3) 2>&1 || { rm -f $@; tail -n 20 $(3); exit 1; }
endef
