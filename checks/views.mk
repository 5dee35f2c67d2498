# TIMING VIEWS AGAINST THE LAYOUT
# Every port path of each level is timed on the routed level and on its
# hand-off Liberty view in a one-instance wrapper, under the same hand-off
# constraints, once with their driving cells (driven) and once without
# (pins). VIEWS_HANDOFF and VIEWS_DIR let a faulty copy of the views be
# checked in a folder of its own.
VIEWS_HANDOFF ?= $(HANDOFF)
VIEWS_DIR ?= $(BUILD)/views
VIEW_LEVELS := scb_slice scb_top
VIEW_MODES := func mbist shift
VIEW_CORNERS := SS FF TT
VIEW_VARIANTS := driven pins
VIEW_TOLERANCE := 1.0
VIEW_LIMITS := checks/view_limits.txt

.PHONY: check-views

view_build = $(if $(filter scb_slice,$(1)),$(SLICE_DIR),$(TOP_DIR))
view_drivers = $(if $(filter driven,$(1)),1,0)
view_case = $(VIEWS_DIR)/$(1)/$(2)_$(3)_$(4)
view_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(call view_build,$(1)) FLOW_THREADS=$$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_CORNER=$(3) VIEW_MODE=$(2) VIEW_DRIVERS=$(call view_drivers,$(4)) \
  VIEW_SDC=$(VIEWS_HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc VIEW_SPEF=$(VIEWS_HANDOFF)/$(1)/$(1)_$(3).spef \
  VIEW_LIB=$(VIEWS_HANDOFF)/$(1)/$(1)_$(3).lib VIEW_LEF=$(VIEWS_HANDOFF)/$(1)/$(1).lef \
  VIEW_WRAPPER=$(VIEWS_DIR)/$(1)/wrapper.v VIEW_INTEGRATION=$(VIEWS_HANDOFF)/$(1)/integration/$(1)_$(2)_$(3).sdc

VIEW_REPORTS := $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(foreach variant,$(VIEW_VARIANTS),$(call view_case,$(level),$(mode),$(corner),$(variant)).rpt))))
VIEW_PIN_REPORTS := $(foreach level,$(VIEW_LEVELS),$(VIEWS_DIR)/$(level)/pins.rpt)

# Each session runs on one thread, so that many run side by side.
$(VIEW_REPORTS:.rpt=.layout) $(VIEW_REPORTS:.rpt=.view): private FLOW_THREADS = 1

# WRAPPER
define view_wrapper
$(VIEWS_DIR)/$(1)/wrapper.v: $(VIEWS_HANDOFF)/$(1)/$(1)_SS.lib checks/view_check.py
	@mkdir -p $$(dir $$@)
	python3 checks/view_check.py wrapper --lib $$< --cell $(1) --out $$@
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_wrapper,$(level))))

# CASES
# The compare step keeps a report that holds faults and fails only on an
# input that it cannot read; the summary judges the reports.
define view_rules
$(call view_case,$(1),$(2),$(3),$(4)).layout: $(call view_build,$(1))/final.odb $(VIEWS_HANDOFF)/$(1)/$(1)_$(3).spef \
    $(VIEWS_HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc checks/view_timing.tcl
	@mkdir -p $$(dir $$@)
	$(call view_env,$(1),$(2),$(3),$(4)) VIEW_SIDE=layout VIEW_OUT=$$@ \
	$$(PNR) checks/view_timing.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)

$(call view_case,$(1),$(2),$(3),$(4)).view: $(VIEWS_HANDOFF)/$(1)/$(1)_$(3).lib $(VIEWS_HANDOFF)/$(1)/$(1).lef \
    $(VIEWS_DIR)/$(1)/wrapper.v $(VIEWS_HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
    $(VIEWS_HANDOFF)/$(1)/integration/$(1)_$(2)_$(3).sdc checks/view_timing.tcl
	@mkdir -p $$(dir $$@)
	$(call view_env,$(1),$(2),$(3),$(4)) VIEW_SIDE=view VIEW_OUT=$$@ \
	$$(PNR) checks/view_timing.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)

$(call view_case,$(1),$(2),$(3),$(4)).rpt: $(call view_case,$(1),$(2),$(3),$(4)).layout \
    $(call view_case,$(1),$(2),$(3),$(4)).view $(VIEWS_HANDOFF)/$(1)/$(1)_$(3).lib checks/view_check.py $(VIEW_LIMITS)
	python3 checks/view_check.py compare --lib $(VIEWS_HANDOFF)/$(1)/$(1)_$(3).lib --limits $(VIEW_LIMITS) \
	  --tolerance $(VIEW_TOLERANCE) --layout $$(word 1,$$^) --view $$(word 2,$$^) --report $$@ --keep > /dev/null
endef
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(foreach variant,$(VIEW_VARIANTS),$(eval $(call view_rules,$(level),$(mode),$(corner),$(variant)))))))

# PIN SETS
view_pin_sdcs = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))
view_pin_libs = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_HANDOFF)/$(1)/$(1)_$(corner).lib)
define view_pins
$(VIEWS_DIR)/$(1)/pins.rpt: $(VIEWS_HANDOFF)/$(1)/$(1).lef $(call view_pin_libs,$(1)) $(VIEWS_HANDOFF)/$(1)/$(1).v \
    $(VIEWS_HANDOFF)/$(1)/$(1)_pins.txt $(call view_pin_sdcs,$(1)) checks/view_check.py
	@mkdir -p $$(dir $$@)
	python3 checks/view_check.py pins --cell $(1) --lef $(VIEWS_HANDOFF)/$(1)/$(1).lef --lib $(call view_pin_libs,$(1)) \
	  --netlist $(VIEWS_HANDOFF)/$(1)/$(1).v --pin-order $(VIEWS_HANDOFF)/$(1)/$(1)_pins.txt \
	  --sdc $(call view_pin_sdcs,$(1)) --report $$@ --keep > /dev/null
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_pins,$(level))))

# SUMMARY
check-views: $(VIEW_REPORTS) $(VIEW_PIN_REPORTS)
	python3 checks/view_check.py summary --out $(VIEWS_DIR)/summary.txt $(VIEW_REPORTS) $(VIEW_PIN_REPORTS)
