# HAND-OFF VIEWS
# Every view is built from the routed databases of both levels. Parasitics,
# constraints and timing views come one session a corner.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func mbist shift
HANDOFF_LEVELS := scb_slice scb_top

handoff_slice = $(HANDOFF)/scb_slice
handoff_top = $(HANDOFF)/scb_top

# Header line of the TT views of both levels
TT_NOTE = TT view: the SRAM macros (fakeram_256x64, fakeram7_128x64) have typical-only models, so its times through them are estimates.

handoff_log = $(HANDOFF_WORK)/$(notdir $@).log
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

HANDOFF_VIEWS := \
  $(foreach level,$(HANDOFF_LEVELS), \
    $(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib $(HANDOFF)/$(level)/$(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc \
      $(HANDOFF)/$(level)/integration/$(level)_$(mode)_$(corner).sdc)) \
    $(HANDOFF)/$(level)/$(level)_pins.txt) \
  $(HANDOFF)/chain_map.rst

# LAYOUT AND NETLISTS
$(handoff_slice)/scb_slice.gds: $(SLICE_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(handoff_top)/scb_top.gds: $(TOP_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(handoff_slice)/scb_slice.v: $(SLICE_DIR)/final.v
	@mkdir -p $(dir $@)
	cp $< $@
$(handoff_top)/scb_top.v: $(TOP_DIR)/final.v
	@mkdir -p $(dir $@)
	cp $< $@

# PARASITICS
# ASAP7 has one set of extraction rules, so the three corners hold the same
# wires, each written in a session of its corner.
$(handoff_slice)/scb_slice_%.spef: $(SLICE_DIR)/final.odb flow/handoff_extract.tcl
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	$(slice_env) FLOW_CORNER=$* HANDOFF_SPEF=$@ \
	$(PNR) flow/handoff_extract.tcl > $(handoff_log) 2>&1 || (tail -20 $(handoff_log); exit 1)

$(handoff_top)/scb_top_%.spef: $(TOP_DIR)/final.odb flow/handoff_extract.tcl
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	$(top_env) FLOW_CORNER=$* HANDOFF_SPEF=$@ \
	$(PNR) flow/handoff_extract.tcl > $(handoff_log) 2>&1 || (tail -20 $(handoff_log); exit 1)

# CONSTRAINTS
# One file a mode and corner (func_SS and so on), with the port budgets
# written as numbers from the mean clock arrival of the routed level there.
$(handoff_slice)/scb_slice_%.sdc $(handoff_slice)/integration/scb_slice_%.sdc: $(SLICE_DIR)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(handoff_slice)/scb_slice_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),sdc/scb_slice_$(mode).sdc) sdc/scb_slice_common.sdc flow/handoff_sdc.tcl
	@mkdir -p $(handoff_slice)/integration
	$(slice_env) FLOW_SDC=sdc/scb_slice_$(call mode_of,$*).sdc FLOW_CORNER=$(call corner_of,$*) \
	HANDOFF_SPEF=$(handoff_slice)/scb_slice_$(call corner_of,$*).spef HANDOFF_SDC=$(handoff_slice)/scb_slice_$*.sdc \
	HANDOFF_INTEGRATION=$(handoff_slice)/integration/scb_slice_$*.sdc \
	$(PNR) flow/handoff_sdc.tcl > $(handoff_log) 2>&1 || (tail -20 $(handoff_log); exit 1)

$(handoff_top)/scb_top_%.sdc $(handoff_top)/integration/scb_top_%.sdc: $(TOP_DIR)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(handoff_top)/scb_top_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),sdc/scb_top_$(mode).sdc) sdc/scb_top_common.sdc flow/handoff_sdc.tcl
	@mkdir -p $(handoff_top)/integration
	$(top_env) FLOW_SDC=sdc/scb_top_$(call mode_of,$*).sdc FLOW_CORNER=$(call corner_of,$*) \
	HANDOFF_SPEF=$(handoff_top)/scb_top_$(call corner_of,$*).spef HANDOFF_SDC=$(handoff_top)/scb_top_$*.sdc \
	HANDOFF_INTEGRATION=$(handoff_top)/integration/scb_top_$*.sdc \
	$(PNR) flow/handoff_sdc.tcl > $(handoff_log) 2>&1 || (tail -20 $(handoff_log); exit 1)

# TIMING VIEWS AND ABSTRACTS
# The slice's are those that the top was built with. The top's come from its
# flow constraints without the driving cells, as the slice's do.
$(HANDOFF_WORK)/scb_top_views_%.sdc: $(TOP_DIR)/final.odb $(handoff_top)/scb_top_%.spef $(TOP_SDC_DEPS) flow/handoff_sdc.tcl
	@mkdir -p $(dir $@)
	$(top_env) FLOW_CORNER=$* HANDOFF_SPEF=$(handoff_top)/scb_top_$*.spef HANDOFF_SDC=$@ HANDOFF_DRIVERS=0 \
	$(PNR) flow/handoff_sdc.tcl > $(handoff_log) 2>&1 || (tail -20 $(handoff_log); exit 1)

$(HANDOFF_WORK)/scb_top_%.lib: $(TOP_DIR)/final.odb $(handoff_top)/scb_top_%.spef $(HANDOFF_WORK)/scb_top_views_%.sdc flow/handoff_views.tcl
	$(top_env) FLOW_CORNER=$* HANDOFF_SPEF=$(handoff_top)/scb_top_$*.spef HANDOFF_SDC=$(HANDOFF_WORK)/scb_top_views_$*.sdc \
	HANDOFF_LIB=$@ $(PNR) flow/handoff_views.tcl > $(handoff_log) 2>&1 || (tail -20 $(handoff_log); exit 1)

$(HANDOFF_WORK)/scb_top.lef: $(TOP_DIR)/final.odb flow/handoff_abstract.tcl
	@mkdir -p $(dir $@)
	$(top_env) HANDOFF_LEF=$@ $(PNR) flow/handoff_abstract.tcl > $(handoff_log) 2>&1 || (tail -20 $(handoff_log); exit 1)

.SECONDARY: $(HANDOFF_WORK)/scb_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/scb_top_views_$(corner).sdc $(HANDOFF_WORK)/scb_top_$(corner).lib)

$(handoff_top)/scb_top.lef: $(HANDOFF_WORK)/scb_top.lef
	@mkdir -p $(dir $@)
	cp $< $@
$(handoff_slice)/scb_slice.lef: $(SLICE_DIR)/scb_slice.lef
	@mkdir -p $(dir $@)
	cp $< $@

# The writer leaves the delay arcs underated while the check arcs carry the
# derate, so the delay arcs are derated here with the factors of the corner's
# constraints, and every arc of a hand-off view carries the derate.
$(handoff_top)/scb_top_%.lib: $(HANDOFF_WORK)/scb_top_%.lib $(handoff_top)/scb_top_func_%.sdc flow/view_derate.py
	@mkdir -p $(dir $@)
	python3 flow/view_derate.py --lib $< --sdc $(handoff_top)/scb_top_func_$*.sdc --out $@.derated
	if [ $* = TT ]; then sed '1a /* $(TT_NOTE) */' $@.derated > $@; else cp $@.derated $@; fi
	rm $@.derated
$(handoff_slice)/scb_slice_%.lib: $(SLICE_DIR)/scb_slice_%.lib $(handoff_slice)/scb_slice_func_%.sdc flow/view_derate.py
	@mkdir -p $(dir $@)
	python3 flow/view_derate.py --lib $< --sdc $(handoff_slice)/scb_slice_func_$*.sdc --out $@.derated
	if [ $* = TT ]; then sed '1a /* $(TT_NOTE) */' $@.derated > $@; else cp $@.derated $@; fi
	rm $@.derated

# PIN ORDER AND TEST MAP
# The chain lists come from the scan stitching stage of each level.
$(SLICE_DIR)/scan_chains.txt: $(SLICE_DIR)/3_2_scan_stitch.odb ;
$(TOP_DIR)/scan_chains.txt: $(TOP_DIR)/3_2_scan_stitch.odb ;

$(handoff_top)/scb_top_pins.txt: $(TOP_DIR)/final.def flow/pin_order.py
	@mkdir -p $(dir $@)
	python3 flow/pin_order.py --def $< --out $@
$(handoff_slice)/scb_slice_pins.txt: $(SLICE_DIR)/final.def flow/pin_order.py
	@mkdir -p $(dir $@)
	python3 flow/pin_order.py --def $< --out $@

$(HANDOFF)/chain_map.rst: $(TOP_DIR)/final.v $(SLICE_DIR)/final.v $(SLICE_DIR)/scan_chains.txt $(TOP_DIR)/scan_chains.txt \
    rtl/scb_pkg.sv checks/chain_map.py
	@mkdir -p $(dir $@)
	python3 checks/chain_map.py --slice-chains $(SLICE_DIR)/scan_chains.txt --top-chains $(TOP_DIR)/scan_chains.txt \
	  --top-netlist $(TOP_DIR)/final.v --slice-netlist $(SLICE_DIR)/final.v --package rtl/scb_pkg.sv --out $@
