CHECKS_DIR ?= build/checks
CHECK_TIMEOUT ?= 600

# The RTL and macro models may be replaced on the command line, which is how
# a check is run on a copy with a fault in it.
CHECK_RTL ?= $(shell cat rtl/slice.f rtl/top.f | awk 'NF && !seen[$$0]++')
CHECK_MACROS ?= $(wildcard macros/*.v)

LATENCY_INGRESS_LIMIT ?= 12
LATENCY_READ_LIMIT ?= 5
BIST_CYCLE_LIMIT ?= 4000

.PHONY: checks check-xstate check-latency check-bist check-scan chain-map

checks: check-xstate check-latency check-bist check-scan

# Runs the command $(2) with its log in $(1) and prints the figure lines. A
# check passes on exit status 0 with at least one figure, no FAIL and a
# closing CHECK PASS, so a crash, a time-out or a cut log fails.
define check_run
	@mkdir -p $(dir $(1))
	@start=$$(date +%s); \
	timeout $(CHECK_TIMEOUT) $(2) > $(1) 2>&1; status=$$?; \
	grep -E '  (PASS|FAIL)' $(1); \
	echo "$(notdir $(basename $(1))): $$(( $$(date +%s) - start )) s, log $(1)"; \
	if [ $$status -ne 0 ]; then echo "exit status $$status"; tail -5 $(1); exit 1; fi; \
	if ! grep -q -E '  PASS' $(1); then echo "no figures in $(1)"; exit 1; fi; \
	if grep -q -E '  FAIL' $(1); then exit 1; fi; \
	if ! grep -q -x 'CHECK PASS' $(1); then echo "no verdict in $(1)"; exit 1; fi
endef

# Writes the file list $(1) of the RTL, the macro models and the testbench $(2).
define check_files
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(CHECK_RTL) $(CHECK_MACROS) $(2) > $(1)
endef

# FOUR-STATE RESET
check-xstate:
	$(call check_files,$(CHECKS_DIR)/xstate/files.f,checks/xstate_tb.sv)
	$(call check_run,$(CHECKS_DIR)/xstate/xstate.log,$(call check_sim_rtl,$(CHECKS_DIR)/xstate/files.f,xstate_tb))

# WORD PATH LATENCY
check-latency:
	$(call check_files,$(CHECKS_DIR)/latency/files.f,checks/latency_tb.sv)
	$(call check_run,$(CHECKS_DIR)/latency/latency.log,$(call check_sim_rtl,$(CHECKS_DIR)/latency/files.f,latency_tb,\
	  +ingress_limit=$(LATENCY_INGRESS_LIMIT) +read_limit=$(LATENCY_READ_LIMIT)))

# MEMORY BIST
check-bist:
	$(call check_files,$(CHECKS_DIR)/bist/files.f,checks/bist_tb.sv)
	$(call check_run,$(CHECKS_DIR)/bist/bist.log,$(call check_sim_rtl,$(CHECKS_DIR)/bist/files.f,bist_tb,\
	  +cycle_limit=$(BIST_CYCLE_LIMIT)))

# SCAN SHIFT
# Both levels run from their routed netlists, since the chains are stitched
# again by clock arrival once the tree stands, with the slice netlist in all
# eight slices of the top. The flow's netlist is taken when it is newer than
# the database and is written from the database otherwise. The kit has cell
# models for RVT only, so the others are derived from them.
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_SLICE_DB ?= $(SLICE_DIR)/final.odb
SCAN_TOP_DB ?= $(TOP_DIR)/final.odb
SCAN_SLICE_CHAINS ?= $(SLICE_DIR)/scan_chains.txt
SCAN_TOP_CHAINS ?= $(TOP_DIR)/scan_chains.txt
SCAN_SLICE_NETLIST ?= $(SCAN_DIR)/scb_slice.v
SCAN_TOP_NETLIST ?= $(SCAN_DIR)/scb_top.v

.PHONY: check-scan-slice check-scan-top

# Writes the netlist $(1) from the database $(2), or copies the flow's own $(3).
define scan_netlist
	@mkdir -p $(dir $(1))
	@test -f $(2) || { echo "no placed database $(2)"; exit 1; }
	@if [ $(3) -nt $(2) ]; then \
	  cp $(3) $(1); \
	else \
	  CHECK_DB=$(2) CHECK_NETLIST=$(1) $(PNR) checks/scan_netlist.tcl > $(1).log 2>&1 || \
	    { tail -5 $(1).log; exit 1; }; \
	fi
endef

$(SCAN_DIR)/scb_slice.v: FORCE
	$(call scan_netlist,$@,$(SCAN_SLICE_DB),$(SLICE_DIR)/final.v)

$(SCAN_DIR)/scb_top.v: FORCE
	$(call scan_netlist,$@,$(SCAN_TOP_DB),$(TOP_DIR)/final.v)

$(SCAN_DIR)/cells.v: checks/scan_cells.py
	@mkdir -p $(dir $@)
	python3 checks/scan_cells.py --models $(PLATFORM_DIR)/verilog/stdcell --out $@

SCAN_MODELS = $(SCAN_DIR)/cells.v macros/fakeram_256x64.v macros/fakeram7_128x64.v

check-scan: check-scan-slice check-scan-top

check-scan-slice: $(SCAN_SLICE_NETLIST) $(SCAN_DIR)/cells.v
	@test -f $(SCAN_SLICE_CHAINS) || { echo "no chain list $(SCAN_SLICE_CHAINS)"; exit 1; }
	@printf '%s\n' $(SCAN_MODELS) $(SCAN_SLICE_NETLIST) checks/scan_shifter.sv checks/scan_slice_tb.sv \
	  > $(SCAN_DIR)/slice_files.f
	$(call check_run,$(SCAN_DIR)/scan_slice.log,$(call check_sim_gates,$(SCAN_DIR)/slice_files.f,scan_slice_tb,\
	  +chains=$(SCAN_SLICE_CHAINS)))

check-scan-top: $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_DIR)/cells.v
	@test -f $(SCAN_SLICE_CHAINS) || { echo "no chain list $(SCAN_SLICE_CHAINS)"; exit 1; }
	@test -f $(SCAN_TOP_CHAINS) || { echo "no chain list $(SCAN_TOP_CHAINS)"; exit 1; }
	@printf '%s\n' $(SCAN_MODELS) $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) checks/scan_shifter.sv \
	  checks/scan_top_tb.sv > $(SCAN_DIR)/top_files.f
	$(call check_run,$(SCAN_DIR)/scan_top.log,$(call check_sim_gates,$(SCAN_DIR)/top_files.f,scan_top_tb,\
	  +chains=$(SCAN_TOP_CHAINS) +slice_chains=$(SCAN_SLICE_CHAINS)))

# CHAIN AND BIST MAP
chain-map:
	python3 checks/chain_map.py --slice-chains $(SLICE_DIR)/scan_chains.txt --top-chains $(TOP_DIR)/scan_chains.txt \
	  --top-netlist $(TOP_DIR)/final.v --slice-netlist $(SLICE_DIR)/final.v --package rtl/scb_pkg.sv \
	  --out doc/chain_map.rst

# LAYOUT CHECKS
# These read the routed layouts of both levels. Flat timing links the top
# netlist with the slice netlist in all eight slices and reads each level's
# SPEF, the slice's once per instance. Every mode and corner is a session of
# its own, as in sign-off.
LAYOUT_DIR = $(CHECKS_DIR)/layout
LAYOUT_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
LAYOUT_SLICE_SPEF ?= $(SLICE_DIR)/final.spef
LAYOUT_SLICE_DEF ?= $(SLICE_DIR)/final.def
LAYOUT_SLICE_LEF ?= $(SLICE_DIR)/scb_slice.lef
LAYOUT_TOP_NETLIST ?= $(TOP_DIR)/final.v
LAYOUT_TOP_SPEF ?= $(TOP_DIR)/final.spef
LAYOUT_TOP_DEF ?= $(TOP_DIR)/final.def

FLAT_MODES ?= func mbist shift
FLAT_CORNERS ?= SS FF
FLAT_SETUP_LIMIT ?= 0
FLAT_HOLD_LIMIT ?= 0
CLOCK_INSERTION_LIMIT ?= 650
CLOCK_SLICE_SKEW_LIMIT ?= 60
CLOCK_LEVEL_SKEW_LIMIT ?= 120
MACRO_SLACK_LIMIT ?= 0
MACRO_HOLD_LIMIT ?= 0
MACRO_TABLE ?= $(CHECKS_DIR)/macro_paths.txt
MACRO_RST ?= $(CHECKS_DIR)/macro_paths.rst
CHANNEL_LIMIT ?= 12
SLVT_LIMIT ?= 0.28
SLICE_UTILIZATION ?= 0.62 0.64

.PHONY: layout-checks check-flat flat-session check-clock check-macros check-layout

layout-checks: check-flat check-clock check-macros check-layout

# Environment of a flat session in mode $(1) at corner $(2).
flat_env = env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SDC_DIR=sdc CHECK_MODE=$(1) CHECK_CORNER=$(2) \
  CHECK_SLICE_NETLIST=$(LAYOUT_SLICE_NETLIST) CHECK_SLICE_SPEF=$(LAYOUT_SLICE_SPEF) \
  CHECK_TOP_NETLIST=$(LAYOUT_TOP_NETLIST) CHECK_TOP_SPEF=$(LAYOUT_TOP_SPEF)

# FLAT TIMING
# Every session runs, so that all figures are printed, and the target fails
# at the end if one of them failed.
check-flat:
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(MAKE) --no-print-directory flat-session FLAT_MODE=$$mode FLAT_CORNER=$$corner || failed=1; \
	  done; \
	done; \
	exit $$failed

flat-session:
	$(call check_run,$(LAYOUT_DIR)/flat_$(FLAT_MODE)_$(FLAT_CORNER).log,$(call flat_env,$(FLAT_MODE),$(FLAT_CORNER)) \
	  CHECK_SETUP_LIMIT=$(FLAT_SETUP_LIMIT) CHECK_HOLD_LIMIT=$(FLAT_HOLD_LIMIT) $(PNR) checks/flat_slack.tcl)

# CLOCK INSERTION AND SKEW
check-clock:
	$(call check_run,$(LAYOUT_DIR)/clock.log,$(call flat_env,func,SS) CHECK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	  CHECK_SLICE_SKEW_LIMIT=$(CLOCK_SLICE_SKEW_LIMIT) CHECK_LEVEL_SKEW_LIMIT=$(CLOCK_LEVEL_SKEW_LIMIT) \
	  $(PNR) checks/flat_clock.tcl)

# MACRO PATHS
# Setup at SS and hold at FF, each in func and mbist, are four sessions that
# run two at a time. The merge runs after all of them, also after a failed
# one, and fails on any missing session, row or figure.
MACRO_DIR = $(LAYOUT_DIR)/macros
MACRO_SESSIONS = func_SS_max mbist_SS_max func_FF_min mbist_FF_min
MACRO_JOBS ?= 2
macro_field = $(word $(2),$(subst _, ,$(1)))

.PHONY: $(addprefix macro-session-,$(MACRO_SESSIONS)) macro-table

$(addprefix macro-session-,$(MACRO_SESSIONS)): macro-session-%:
	$(call check_run,$(MACRO_DIR)/$*.log,$(call flat_env,$(call macro_field,$*,1),$(call macro_field,$*,2)) \
	  CHECK_DELAY=$(call macro_field,$*,3) CHECK_TABLE=$(MACRO_DIR)/$*.txt $(PNR) checks/flat_macros.tcl)

check-macros:
	@rm -rf $(MACRO_DIR) && mkdir -p $(MACRO_DIR)
	@$(MAKE) --no-print-directory -k -O -j $(MACRO_JOBS) $(addprefix macro-session-,$(MACRO_SESSIONS)); \
	  echo $$? > $(MACRO_DIR)/sessions.status
	$(call check_run,$(MACRO_DIR)/merge.log,python3 checks/macro_merge.py --status $(MACRO_DIR)/sessions.status \
	  $(foreach session,$(MACRO_SESSIONS),--session $(subst _, ,$(session)) $(MACRO_DIR)/$(session).txt \
	  $(MACRO_DIR)/$(session).log) --setup-limit $(MACRO_SLACK_LIMIT) --hold-limit $(MACRO_HOLD_LIMIT) \
	  --out $(MACRO_TABLE))

# The merged table as a list for a run record.
macro-table:
	python3 checks/macro_table_rst.py --table $(MACRO_TABLE) --out $(MACRO_RST)

# CHANNELS, THRESHOLDS AND UTILIZATION
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(LAYOUT_SLICE_LEF)

check-layout:
	$(call check_run,$(LAYOUT_DIR)/layout.log,python3 checks/layout_check.py --slice-def $(LAYOUT_SLICE_DEF) \
	  --top-def $(LAYOUT_TOP_DEF) --lef $(LAYOUT_LEFS) --channel-limit $(CHANNEL_LIMIT) --slvt-limit $(SLVT_LIMIT) \
	  --utilization $(SLICE_UTILIZATION))
