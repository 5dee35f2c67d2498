# EQUIVALENCE
# The checker refuses a path through a link and inputs in its own folder, so
# each level runs in the real build folder with its inputs in in/ below.
EQUIV_ROOT = $(realpath build)/equiv
EQUIV_REF = gatesyn ref --threads $(FLOW_THREADS)
EQUIV_WALL ?= 600
EQUIV_NLDM = $(PLATFORM_DIR)/lib/NLDM

.PHONY: equiv equiv-slice equiv-top

equiv: equiv-slice equiv-top

# Cell libraries are unpacked beside the job, one file for each group and
# threshold, the same set that place and route reads.
define equiv_inputs
	rm -rf $(1) && mkdir -p $(1)/in
	for vt in LVT RVT SLVT; do \
	  cp $(EQUIV_NLDM)/asap7sc7p5t_SEQ_$${vt}_SS_nldm_220123.lib $(1)/in/; \
	  for group in INVBUF SIMPLE AO OA; do \
	    file=$$(ls $(EQUIV_NLDM)/asap7sc7p5t_$${group}_$${vt}_SS_nldm_2*.lib.gz | sort | head -1); \
	    gunzip -c $$file > $(1)/in/$$(basename $$file .gz); \
	  done; \
	done
endef

# The macros are read from their models and kept as black boxes, so that
# they are compared at their pins.
EQUIV_MACROS = fakeram_256x64 fakeram7_128x64
EQUIV_MACRO_MODELS = $(foreach macro,$(EQUIV_MACROS),macros/$(macro).v)

# The first job proves the RTL against the netlist of synthesis, both with
# the scan outputs that the RTL ties low; the second proves that netlist
# against the routed one, where they become an inner wire since the routed
# copy has no such port. Only exit 0 of both passes.
define equiv_proofs
	sed -e '1,/);/ s/, scan_out);/);/' -e 's/^  output \(\[[0-9]*:0\] \)\?scan_out;/  wire \1scan_out;/' \
	  $(1)/in/synth.v > $(1)/in/synth_core.v
	@if grep -q -E '^ +output .*scan_out;' $(1)/in/synth_core.v || ! grep -q -E '^  wire .*scan_out;' $(1)/in/synth_core.v; then \
	  echo "equiv: scan_out was not taken off the netlist of synthesis"; exit 1; fi
	EQUIV_WALL=$(EQUIV_WALL) EQUIV_THREADS=$(FLOW_THREADS) EQUIV_NAME=rtl \
	tools/equiv_job.sh $(2) in/ref.v in/synth.v "$(3)" $(1)/ref.findings $(call equiv_libraries,$(1)) > $(1)/job_rtl.yaml
	EQUIV_WALL=$(EQUIV_WALL) EQUIV_THREADS=$(FLOW_THREADS) EQUIV_NAME=layout \
	tools/equiv_job.sh $(2) in/synth_core.v in/netlist.v "$(3)" $(1)/ref.findings $(call equiv_libraries,$(1)) > $(1)/job_layout.yaml
	cd $(1) && $(EQUIV) job_rtl.yaml > run_rtl.log 2>&1; rtl=$$?; tail -3 run_rtl.log; \
	$(EQUIV) job_layout.yaml > run_layout.log 2>&1; layout=$$?; tail -3 run_layout.log; \
	if [ $$rtl -eq 0 ] && [ $$layout -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "equiv $(2) RTL to synthesis exit $$rtl, synthesis to layout exit $$layout, limit 0  $$verdict"; \
	[ $$verdict = PASS ]
endef

equiv_sources = $(shell sed -e 's/\#.*//' -e 's|//.*||' $(1) | awk 'NF && !seen[$$1]++ {print $$1}')
equiv_libraries = $$(cd $(1) && ls in/*.lib)

# SLICE
# Two proofs: the RTL against the netlist of synthesis, then that netlist
# against the routed one, whose scan flops, buffers, clock trees, clock
# gates and sizes the layout has changed. In one step from the RTL to a
# placed netlist the checker gave no answer on the inferred clock gates.
equiv-slice: final-slice
	$(call equiv_inputs,$(EQUIV_ROOT)/slice)
	cp $(SLICE_DIR)/1_synth.v $(EQUIV_ROOT)/slice/in/synth.v
	EQUIV_DB=$(SLICE_DIR)/final.odb EQUIV_NETLIST=$(SLICE_DIR)/final_equiv.v \
	EQUIV_COPY=$(EQUIV_ROOT)/slice/in/netlist.v EQUIV_REMOVE=scan_out \
	$(PNR) tools/equiv_netlist.tcl > $(EQUIV_ROOT)/slice/netlist.log 2>&1 || (tail -20 $(EQUIV_ROOT)/slice/netlist.log; exit 1)
	$(EQUIV_REF) --top scb_slice --lib $(EQUIV_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  $(foreach macro,$(EQUIV_MACROS),--blackbox $(macro)) --findings $(EQUIV_ROOT)/slice/ref.findings -o $(EQUIV_ROOT)/slice/in/ref.v \
	  $(EQUIV_MACRO_MODELS) $(call equiv_sources,$(SLICE_FILES)) > $(EQUIV_ROOT)/slice/ref.log 2>&1 || (tail -20 $(EQUIV_ROOT)/slice/ref.log; exit 1)
	$(call equiv_proofs,$(EQUIV_ROOT)/slice,scb_slice,clk_core)

# TOP
# The slice is a black box on both sides and is compared at its pins.
equiv-top: final-top
	$(call equiv_inputs,$(EQUIV_ROOT)/top)
	cp $(TOP_DIR)/1_synth.v $(EQUIV_ROOT)/top/in/synth.v
	EQUIV_DB=$(TOP_DIR)/final.odb EQUIV_NETLIST=$(TOP_DIR)/final_equiv.v \
	EQUIV_COPY=$(EQUIV_ROOT)/top/in/netlist.v EQUIV_REMOVE=scan_out EQUIV_CHAINS=$(TOP_DIR)/scan_chains.txt \
	$(PNR) tools/equiv_netlist.tcl > $(EQUIV_ROOT)/top/netlist.log 2>&1 || (tail -20 $(EQUIV_ROOT)/top/netlist.log; exit 1)
	$(EQUIV_REF) --top scb_top --lib $(EQUIV_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --blackbox scb_slice --findings $(EQUIV_ROOT)/top/ref.findings -o $(EQUIV_ROOT)/top/in/ref.v \
	  $(call equiv_sources,$(TOP_FILES)) > $(EQUIV_ROOT)/top/ref.log 2>&1 || (tail -20 $(EQUIV_ROOT)/top/ref.log; exit 1)
	$(call equiv_proofs,$(EQUIV_ROOT)/top,scb_top,clk_core clk_reg)

# MUTANT PROOFS
# Each surviving mutant of the sign-off draw is a patch in tests/mutants/,
# applied to a copy of the RTL under build/mutants and proved equal to the
# RTL from a reset of MUTANT_RESET ticks. A mutant is proved on the smallest
# module that holds all it can reach up to that module's outputs.
MUTANT_ROOT = $(realpath build)/mutants
MUTANT_WALL ?= 600
MUTANT_RESET ?= 16
# Top 3 gave no answer here within 1,800 s on the boundary below and is
# proved by a miter instead (make prove-top-3); name it to try it again.
MUTANTS ?= slice_104 top_97 top_107
MUTANT_PATCHES ?= tests/mutants

mutant_module_slice_104 = scb_march
mutant_clock_slice_104 = clk
mutant_module_top_3 = scb_combine_banks
mutant_clock_top_3 = clk_core
mutant_sources_top_3 = tests/mutants/scb_combine_banks.sv
mutant_module_top_97 = scb_top
mutant_clock_top_97 = clk_core clk_reg
mutant_reset_top_97 = rst_core_n rst_reg_n
mutant_module_top_107 = scb_timeline_regs
mutant_sources_top_107 = tests/mutants/scb_timeline_regs.sv
mutant_clock_top_107 = clk

.PHONY: equiv-mutants

equiv-mutants:
	@mkdir -p $(MUTANT_ROOT)
	@failed=0; \
	export MUTANT_ROOT=$(MUTANT_ROOT) MUTANT_WALL=$(MUTANT_WALL) MUTANT_THREADS=$(FLOW_THREADS) MUTANT_NLDM=$(EQUIV_NLDM); \
	$(foreach name,$(MUTANTS),tools/equiv_mutant.sh $(name) $(MUTANT_PATCHES)/$(name).patch $(mutant_module_$(name)) "$(mutant_clock_$(name))" "$(or $(mutant_reset_$(name)),rst_n)" $(MUTANT_RESET) $(mutant_sources_$(name)) || failed=$$((failed + 1));) \
	echo "equiv-mutants: $$failed of $(words $(MUTANTS)) not proved, limit 0"; \
	[ $$failed -eq 0 ]
