SLICE_FILES ?= rtl/slice.f
SLICE_SDC ?= sdc/scb_slice.sdc
TOP_FILES ?= rtl/slice.f rtl/top.f
TOP_SDC ?= sdc/scb_top.sdc
SLICE_SDC_DEPS ?= $(SLICE_SDC) $(wildcard sdc/scb_slice_common.sdc)
TOP_SDC_DEPS ?= $(TOP_SDC) $(wildcard sdc/scb_top_common.sdc)

SLICE_DIR = build/slice
TOP_DIR = build/top
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
ABSTRACT_CORNERS = SS FF TT

.PHONY: synth-slice floorplan-slice place-slice abstract-slice \
        synth-top floorplan-top place-top check-floorplan check-floorplan-slice check-floorplan-top FORCE

FORCE:

# INPUT HASHES
# A stage runs again when the content of its inputs changes. Each .sha file is
# rewritten only when its hash differs, so make's time order follows content
# and not checkout times.
rtl_sources = $(shell sed -e 's/\#.*//' -e 's|//.*||' $(1) 2>/dev/null)
define refresh_hash
	@mkdir -p $(dir $@)
	@hash=$$(cat $(sort $(filter-out FORCE,$^)) | sha256sum | cut -c1-64); \
	 if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo $$hash > $@; fi
endef

slice_env = FLOW_LEVEL=scb_slice FLOW_BUILD=$(SLICE_DIR) FLOW_SDC=$(SLICE_SDC) \
            FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR)
top_env = FLOW_LEVEL=scb_top FLOW_BUILD=$(TOP_DIR) FLOW_SDC=$(TOP_SDC) \
          FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

# SLICE
synth-slice: $(SLICE_DIR)/1_synth.v
floorplan-slice: $(SLICE_DIR)/2_3_scan_swap.odb
place-slice: $(SLICE_DIR)/3_3_place_dp.odb $(SLICE_DIR)/place.png
abstract-slice: $(foreach corner,$(ABSTRACT_CORNERS),$(SLICE_DIR)/scb_slice_$(corner).lib)

$(SLICE_DIR)/1_synth.sha: $(SLICE_FILES) $(call rtl_sources,$(SLICE_FILES)) $(SLICE_SDC_DEPS) tools/synth.tcl FORCE
	$(refresh_hash)

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/1_synth.sha
	SYNTH_TOP=scb_slice SYNTH_FILES=$(SLICE_FILES) SYNTH_SDC=$(SLICE_SDC) SYNTH_OUT=$@ \
	SYNTH_REPORTS=$(SLICE_DIR)/reports/synth SYNTH_BLACKBOX= SYNTH_KEEP_MODULES="$(SLICE_KEEP_MODULES)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH) > $(SLICE_DIR)/1_synth.log 2>&1 || (tail -20 $(SLICE_DIR)/1_synth.log; exit 1)
	@cat $(SLICE_DIR)/reports/synth/counts.rpt

slice_common = flow/setup.tcl flow/scb_slice.tcl $(SLICE_SDC_DEPS) $(PNR_SETTINGS)

$(SLICE_DIR)/2_1_floorplan.sha: $(SLICE_DIR)/1_synth.sha flow/floorplan.tcl $(slice_common) FORCE
	$(refresh_hash)
$(SLICE_DIR)/2_2_pdn.sha: $(SLICE_DIR)/2_1_floorplan.sha flow/pdn.tcl $(slice_common) FORCE
	$(refresh_hash)
$(SLICE_DIR)/2_3_scan_swap.sha: $(SLICE_DIR)/2_2_pdn.sha flow/scan_swap.tcl $(slice_common) FORCE
	$(refresh_hash)
$(SLICE_DIR)/3_1_place_gp.sha: $(SLICE_DIR)/2_3_scan_swap.sha flow/place.tcl $(slice_common) FORCE
	$(refresh_hash)
$(SLICE_DIR)/3_2_scan_stitch.sha: $(SLICE_DIR)/3_1_place_gp.sha flow/scan_stitch.tcl $(slice_common) FORCE
	$(refresh_hash)
$(SLICE_DIR)/3_3_place_dp.sha: $(SLICE_DIR)/3_2_scan_stitch.sha flow/place_detail.tcl $(slice_common) FORCE
	$(refresh_hash)

$(SLICE_DIR)/2_1_floorplan.odb: $(SLICE_DIR)/2_1_floorplan.sha $(SLICE_DIR)/1_synth.v
	$(slice_env) $(PNR) flow/floorplan.tcl > $(SLICE_DIR)/2_1_floorplan.log 2>&1 || (tail -20 $(SLICE_DIR)/2_1_floorplan.log; exit 1)
$(SLICE_DIR)/2_2_pdn.odb: $(SLICE_DIR)/2_2_pdn.sha $(SLICE_DIR)/2_1_floorplan.odb
	$(slice_env) $(PNR) flow/pdn.tcl > $(SLICE_DIR)/2_2_pdn.log 2>&1 || (tail -20 $(SLICE_DIR)/2_2_pdn.log; exit 1)
$(SLICE_DIR)/2_3_scan_swap.odb: $(SLICE_DIR)/2_3_scan_swap.sha $(SLICE_DIR)/2_2_pdn.odb
	$(slice_env) $(PNR) flow/scan_swap.tcl > $(SLICE_DIR)/2_3_scan_swap.log 2>&1 || (tail -20 $(SLICE_DIR)/2_3_scan_swap.log; exit 1)
$(SLICE_DIR)/3_1_place_gp.odb: $(SLICE_DIR)/3_1_place_gp.sha $(SLICE_DIR)/2_3_scan_swap.odb
	$(slice_env) $(PNR) flow/place.tcl > $(SLICE_DIR)/3_1_place_gp.log 2>&1 || (tail -20 $(SLICE_DIR)/3_1_place_gp.log; exit 1)
$(SLICE_DIR)/3_2_scan_stitch.odb: $(SLICE_DIR)/3_2_scan_stitch.sha $(SLICE_DIR)/3_1_place_gp.odb
	$(slice_env) $(PNR) flow/scan_stitch.tcl > $(SLICE_DIR)/3_2_scan_stitch.log 2>&1 || (tail -20 $(SLICE_DIR)/3_2_scan_stitch.log; exit 1)
$(SLICE_DIR)/3_3_place_dp.odb: $(SLICE_DIR)/3_3_place_dp.sha $(SLICE_DIR)/3_2_scan_stitch.odb
	$(slice_env) $(PNR) flow/place_detail.tcl > $(SLICE_DIR)/3_3_place_dp.log 2>&1 || (tail -20 $(SLICE_DIR)/3_3_place_dp.log; exit 1)
	@tail -4 $(SLICE_DIR)/reports/place.rpt

# The views come from the routed slice. ABSTRACT_STAGE may name an earlier
# checkpoint so that the top can start from the floorplan, but views from
# before the slice's clock tree carry no insertion delay.
ABSTRACT_STAGE ?= final
SLICE_VIEW_SDC ?= sdc/scb_slice_views.sdc

$(SLICE_DIR)/scb_slice_%.lib: $(SLICE_DIR)/$(ABSTRACT_STAGE).odb $(SLICE_VIEW_SDC) flow/abstract.tcl
	$(slice_env) FLOW_SDC=$(SLICE_VIEW_SDC) FLOW_CORNER=$* FLOW_ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	$(PNR) flow/abstract.tcl > $(SLICE_DIR)/abstract_$*.log 2>&1 || (tail -20 $(SLICE_DIR)/abstract_$*.log; exit 1)

$(SLICE_DIR)/scb_slice.lef: $(SLICE_DIR)/scb_slice_SS.lib

# TOP
synth-top: $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_3_scan_swap.odb
place-top: $(TOP_DIR)/3_3_place_dp.odb $(TOP_DIR)/place.png

slice_views = $(SLICE_DIR)/scb_slice.lef $(foreach corner,$(ABSTRACT_CORNERS),$(SLICE_DIR)/scb_slice_$(corner).lib)

$(TOP_DIR)/1_synth.sha: $(TOP_FILES) $(call rtl_sources,$(TOP_FILES)) $(TOP_SDC_DEPS) tools/synth.tcl $(slice_views) FORCE
	$(refresh_hash)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.sha
	SYNTH_TOP=scb_top SYNTH_FILES="$(TOP_FILES)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$@ \
	SYNTH_REPORTS=$(TOP_DIR)/reports/synth SYNTH_BLACKBOX=scb_slice SYNTH_KEEP_MODULES="$(TOP_KEEP_MODULES)" \
	SYNTH_MACRO_LIBS="$(SLICE_DIR)/scb_slice_SS.lib" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH) > $(TOP_DIR)/1_synth.log 2>&1 || (tail -20 $(TOP_DIR)/1_synth.log; exit 1)
	@cat $(TOP_DIR)/reports/synth/counts.rpt

top_common = flow/setup.tcl flow/scb_top.tcl $(TOP_SDC_DEPS) $(PNR_SETTINGS) $(slice_views)

$(TOP_DIR)/2_1_floorplan.sha: $(TOP_DIR)/1_synth.sha flow/floorplan_top.tcl $(top_common) FORCE
	$(refresh_hash)
$(TOP_DIR)/2_2_pdn.sha: $(TOP_DIR)/2_1_floorplan.sha flow/pdn.tcl $(top_common) FORCE
	$(refresh_hash)
$(TOP_DIR)/2_3_scan_swap.sha: $(TOP_DIR)/2_2_pdn.sha flow/scan_swap.tcl $(top_common) FORCE
	$(refresh_hash)
$(TOP_DIR)/3_1_place_gp.sha: $(TOP_DIR)/2_3_scan_swap.sha flow/place.tcl $(top_common) FORCE
	$(refresh_hash)
$(TOP_DIR)/3_2_scan_stitch.sha: $(TOP_DIR)/3_1_place_gp.sha flow/scan_stitch_top.tcl $(top_common) FORCE
	$(refresh_hash)
$(TOP_DIR)/3_3_place_dp.sha: $(TOP_DIR)/3_2_scan_stitch.sha flow/place_detail.tcl $(top_common) FORCE
	$(refresh_hash)

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/2_1_floorplan.sha $(TOP_DIR)/1_synth.v
	$(top_env) $(PNR) flow/floorplan_top.tcl > $(TOP_DIR)/2_1_floorplan.log 2>&1 || (tail -20 $(TOP_DIR)/2_1_floorplan.log; exit 1)
$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/2_2_pdn.sha $(TOP_DIR)/2_1_floorplan.odb
	$(top_env) $(PNR) flow/pdn.tcl > $(TOP_DIR)/2_2_pdn.log 2>&1 || (tail -20 $(TOP_DIR)/2_2_pdn.log; exit 1)
$(TOP_DIR)/2_3_scan_swap.odb: $(TOP_DIR)/2_3_scan_swap.sha $(TOP_DIR)/2_2_pdn.odb
	$(top_env) $(PNR) flow/scan_swap.tcl > $(TOP_DIR)/2_3_scan_swap.log 2>&1 || (tail -20 $(TOP_DIR)/2_3_scan_swap.log; exit 1)
$(TOP_DIR)/3_1_place_gp.odb: $(TOP_DIR)/3_1_place_gp.sha $(TOP_DIR)/2_3_scan_swap.odb
	$(top_env) $(PNR) flow/place.tcl > $(TOP_DIR)/3_1_place_gp.log 2>&1 || (tail -20 $(TOP_DIR)/3_1_place_gp.log; exit 1)

$(TOP_DIR)/3_2_scan_stitch.odb: $(TOP_DIR)/3_2_scan_stitch.sha $(TOP_DIR)/3_1_place_gp.odb
	$(top_env) $(PNR) flow/scan_stitch_top.tcl > $(TOP_DIR)/3_2_scan_stitch.log 2>&1 || (tail -20 $(TOP_DIR)/3_2_scan_stitch.log; exit 1)
$(TOP_DIR)/3_3_place_dp.odb: $(TOP_DIR)/3_3_place_dp.sha $(TOP_DIR)/3_2_scan_stitch.odb
	$(top_env) $(PNR) flow/place_detail.tcl > $(TOP_DIR)/3_3_place_dp.log 2>&1 || (tail -20 $(TOP_DIR)/3_3_place_dp.log; exit 1)
	@tail -4 $(TOP_DIR)/reports/place.rpt

# PICTURES
%/place.png: %/3_3_place_dp.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$* FLOW_STAGE=3_3_place_dp PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_splash -exit flow/picture.tcl > $*/picture.log 2>&1 || (tail -20 $*/picture.log; exit 1)

# CHECKS
check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(SLICE_DIR)/3_3_place_dp.odb
	FLOW_LEVEL=scb_slice FLOW_DEF=$(SLICE_DIR)/3_3_place_dp.def FLOW_BUILD=$(SLICE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_splash -exit checks/floorplan_check.tcl

check-floorplan-top: $(TOP_DIR)/3_3_place_dp.odb
	FLOW_LEVEL=scb_top FLOW_DEF=$(TOP_DIR)/3_3_place_dp.def FLOW_BUILD=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_splash -exit checks/floorplan_check.tcl
