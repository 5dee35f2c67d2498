# ECO 1
# Counters that clear on a write, and ID 0x5CB0_0101. The revision starts
# from the release 1.1 databases that the base flow rebuilds, and every
# result lies under build/eco1. The patched RTL and bench are a copy there.
ECO1_DIR = build/eco1
ECO1_SOURCES = $(ECO1_DIR)/src
ECO1_SLICE = $(ECO1_DIR)/slice
ECO1_TOP = $(ECO1_DIR)/top
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_tests.patch
ECO1_SLICE_FILES = $(ECO1_SOURCES)/rtl/slice.f
ECO1_TOP_FILES = $(ECO1_SOURCES)/rtl/slice.f $(ECO1_SOURCES)/rtl/top.f

.PHONY: eco1-sources eco1-synth eco1-slice eco1-views eco1-top eco1

eco1: eco1-slice eco1-views eco1-top eco1-synth

# PATCHED COPY
eco1_copied = $(sort $(wildcard rtl/* tb/*.sv tb/unit/* tests/cases/*))

$(ECO1_DIR)/sources.sha: $(eco1_copied) design.json designs/scb_slice.json $(ECO1_PATCHES) eco/eco1_sources.py FORCE
	$(refresh_hash)

$(ECO1_SOURCES)/design.json: $(ECO1_DIR)/sources.sha
	python3 eco/eco1_sources.py --out $(ECO1_SOURCES) --patch $(ECO1_PATCHES)

eco1-sources: $(ECO1_SOURCES)/design.json

# SYNTHESIS OF THE PATCHED RTL
# The same script as the base flow's, on the copy. Its netlists are the
# references of the equivalence proofs and of the sign-off configurations.
$(ECO1_SLICE)/1_synth.sha: $(ECO1_DIR)/sources.sha $(SLICE_SDC_DEPS) tools/synth.tcl FORCE
	$(refresh_hash)

$(ECO1_SLICE)/1_synth.v: $(ECO1_SLICE)/1_synth.sha $(ECO1_SOURCES)/design.json
	SYNTH_TOP=scb_slice SYNTH_FILES=$(ECO1_SLICE_FILES) SYNTH_SDC=$(SLICE_SDC) SYNTH_OUT=$@ \
	SYNTH_REPORTS=$(ECO1_SLICE)/reports/synth SYNTH_BLACKBOX= SYNTH_KEEP_MODULES="$(SLICE_KEEP_MODULES)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH) > $(ECO1_SLICE)/1_synth.log 2>&1 || (tail -20 $(ECO1_SLICE)/1_synth.log; exit 1)

eco1_slice_views = $(ECO1_SLICE)/scb_slice.lef $(foreach corner,$(ABSTRACT_CORNERS),$(ECO1_SLICE)/scb_slice_$(corner).lib)

$(ECO1_TOP)/1_synth.sha: $(ECO1_DIR)/sources.sha $(TOP_SDC_DEPS) tools/synth.tcl $(eco1_slice_views) FORCE
	$(refresh_hash)

$(ECO1_TOP)/1_synth.v: $(ECO1_TOP)/1_synth.sha $(ECO1_SOURCES)/design.json
	SYNTH_TOP=scb_top SYNTH_FILES="$(ECO1_TOP_FILES)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$@ \
	SYNTH_REPORTS=$(ECO1_TOP)/reports/synth SYNTH_BLACKBOX=scb_slice SYNTH_KEEP_MODULES="$(TOP_KEEP_MODULES)" \
	SYNTH_MACRO_LIBS="$(ECO1_SLICE)/scb_slice_SS.lib" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH) > $(ECO1_TOP)/1_synth.log 2>&1 || (tail -20 $(ECO1_TOP)/1_synth.log; exit 1)

eco1-synth: $(ECO1_SLICE)/1_synth.v $(ECO1_TOP)/1_synth.v

# SLICE
# The chains are those of release 1.1, since no register is added. A stage
# with router violations, negative slack or a moved cell fails.
$(ECO1_SLICE)/eco.sha: $(SLICE_DIR)/6_final.sha eco/slice_eco1.tcl eco/eco_lib.tcl $(slice_backend_common) FORCE
	$(refresh_hash)

$(ECO1_SLICE)/final.odb: $(ECO1_SLICE)/eco.sha $(SLICE_DIR)/final.odb
	@mkdir -p $(dir $@)
	$(slice_backend_env) FLOW_BUILD=$(ECO1_SLICE) ECO_START=$(SLICE_DIR)/final.odb \
	$(PNR_BACKEND) eco/slice_eco1.tcl > $(ECO1_SLICE)/eco.log 2>&1 || (tail -20 $(ECO1_SLICE)/eco.log; exit 1)
	cp $(SLICE_DIR)/scan_chains.txt $(ECO1_SLICE)/scan_chains.txt
	@grep -E '^(ECO|\[ERROR)' $(ECO1_SLICE)/eco.log
	python3 eco/eco_judge.py $(ECO1_SLICE)/reports/final.rpt || { mv $@ $@.failed; exit 1; }
$(ECO1_SLICE)/final.def $(ECO1_SLICE)/final.v $(ECO1_SLICE)/final.spef $(ECO1_SLICE)/scan_chains.txt: $(ECO1_SLICE)/final.odb ;

$(ECO1_SLICE)/final.gds: $(ECO1_SLICE)/final.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $< --lef $(slice_lefs) --gds $(slice_gds_cells) --allow-empty 'fakeram.*' \
	  --out $@ > $(ECO1_SLICE)/gds_merge.log 2>&1 || (tail -20 $(ECO1_SLICE)/gds_merge.log; exit 1)

eco1-slice: $(ECO1_SLICE)/final.odb $(ECO1_SLICE)/final.gds

# SLICE VIEWS
# One session a corner, from the ECO'd slice, as for the base slice.
$(ECO1_SLICE)/scb_slice_%.lib: $(ECO1_SLICE)/final.odb $(SLICE_VIEW_SDC) flow/abstract.tcl
	$(slice_env) FLOW_BUILD=$(ECO1_SLICE) FLOW_SDC=$(SLICE_VIEW_SDC) FLOW_CORNER=$* FLOW_ABSTRACT_STAGE=final \
	$(PNR) flow/abstract.tcl > $(ECO1_SLICE)/abstract_$*.log 2>&1 || (tail -20 $(ECO1_SLICE)/abstract_$*.log; exit 1)

$(ECO1_SLICE)/scb_slice.lef: $(ECO1_SLICE)/scb_slice_SS.lib

eco1-views: $(eco1_slice_views)

# TOP
# The top's ECO reads the ECO'd slice's views, and its GDS holds the ECO'd
# slice in all eight places.
$(ECO1_TOP)/eco.sha: $(TOP_DIR)/6_final.sha eco/top_eco1.tcl eco/eco_lib.tcl $(top_backend_common) $(eco1_slice_views) FORCE
	$(refresh_hash)

$(ECO1_TOP)/final.odb: $(ECO1_TOP)/eco.sha $(TOP_DIR)/final.odb $(eco1_slice_views)
	@mkdir -p $(dir $@)
	$(top_backend_env) FLOW_BUILD=$(ECO1_TOP) FLOW_SLICE_BUILD=$(ECO1_SLICE) ECO_START=$(TOP_DIR)/final.odb \
	$(PNR_BACKEND) eco/top_eco1.tcl > $(ECO1_TOP)/eco.log 2>&1 || (tail -20 $(ECO1_TOP)/eco.log; exit 1)
	cp $(TOP_DIR)/scan_chains.txt $(ECO1_TOP)/scan_chains.txt
	@grep -E '^(ECO|\[ERROR)' $(ECO1_TOP)/eco.log
	python3 eco/eco_judge.py $(ECO1_TOP)/reports/final.rpt || { mv $@ $@.failed; exit 1; }
$(ECO1_TOP)/final.def $(ECO1_TOP)/final.v $(ECO1_TOP)/final.spef $(ECO1_TOP)/scan_chains.txt: $(ECO1_TOP)/final.odb ;

eco1_top_lefs = $(slice_lefs) $(abspath $(ECO1_SLICE)/scb_slice.lef)

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/final.def $(ECO1_SLICE)/final.gds flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $< --lef $(eco1_top_lefs) --gds $(slice_gds_cells) --blocks $(ECO1_SLICE)/final.gds \
	  --allow-empty 'fakeram.*' --out $@ > $(ECO1_TOP)/gds_merge.log 2>&1 || (tail -20 $(ECO1_TOP)/gds_merge.log; exit 1)

$(ECO1_TOP)/route.png: $(ECO1_TOP)/final.def flow/picture.tcl
	rm -rf $(ECO1_TOP)/picture_route && mkdir -p $(ECO1_TOP)/picture_route
	ln -s ../final.def $(ECO1_TOP)/picture_route/final.def
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(ECO1_TOP)/picture_route FLOW_STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_splash -exit flow/picture.tcl > $(ECO1_TOP)/picture_route.log 2>&1 || (tail -20 $(ECO1_TOP)/picture_route.log; exit 1)
	mv $(ECO1_TOP)/picture_route/place.png $@

eco1-top: $(ECO1_TOP)/final.odb $(ECO1_TOP)/final.gds

# SLICE UNIT BENCH OF THE REVISION
# The patched unit bench on the patched slice RTL. It checks the clear against
# an event one cycle before, in and one cycle after the clear's own cycle.
ECO1_UNIT_DIR = $(ECO1_DIR)/slice_unit

.PHONY: eco1-unit

eco1-unit: $(ECO1_SOURCES)/design.json
	mkdir -p $(ECO1_UNIT_DIR)
	verilator --binary --timing --assert -j 4 -Wno-fatal --top-module slice_tb -Mdir $(ECO1_UNIT_DIR)/obj \
	  $$(cat $(ECO1_SLICE_FILES)) macros/fakeram_256x64.v macros/fakeram7_128x64.v \
	  $(ECO1_SOURCES)/tb/unit/slice_tb.sv > $(ECO1_UNIT_DIR)/build.log 2>&1 || (tail -20 $(ECO1_UNIT_DIR)/build.log; exit 1)
	$(ECO1_UNIT_DIR)/obj/Vslice_tb +period_ns=0.714 | tee $(ECO1_UNIT_DIR)/verilator.log
	grep -qx 'BENCH PASS' $(ECO1_UNIT_DIR)/verilator.log
	! grep -q 'BENCH FAIL' $(ECO1_UNIT_DIR)/verilator.log
