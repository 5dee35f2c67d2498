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

equiv_sources = $(shell sed -e 's/\#.*//' -e 's|//.*||' $(1) | awk 'NF && !seen[$$1]++ {print $$1}')
equiv_libraries = $$(cd $(1) && ls in/*.lib)

# SLICE
equiv-slice: place-slice
	$(call equiv_inputs,$(EQUIV_ROOT)/slice)
	EQUIV_DB=$(SLICE_DIR)/3_3_place_dp.odb EQUIV_NETLIST=$(SLICE_DIR)/3_3_place_dp.v \
	EQUIV_COPY=$(EQUIV_ROOT)/slice/in/netlist.v EQUIV_REMOVE=scan_out \
	$(PNR) tools/equiv_netlist.tcl > $(EQUIV_ROOT)/slice/netlist.log 2>&1 || (tail -20 $(EQUIV_ROOT)/slice/netlist.log; exit 1)
	$(EQUIV_REF) --top scb_slice --lib $(EQUIV_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  $(foreach macro,$(EQUIV_MACROS),--blackbox $(macro)) --remove-port scan_out \
	  --findings $(EQUIV_ROOT)/slice/ref.findings -o $(EQUIV_ROOT)/slice/in/ref.v \
	  $(EQUIV_MACRO_MODELS) $(call equiv_sources,$(SLICE_FILES)) > $(EQUIV_ROOT)/slice/ref.log 2>&1 || (tail -20 $(EQUIV_ROOT)/slice/ref.log; exit 1)
	EQUIV_WALL=$(EQUIV_WALL) EQUIV_THREADS=$(FLOW_THREADS) \
	tools/equiv_job.sh scb_slice in/netlist.v clk_core $(EQUIV_ROOT)/slice/ref.findings $(call equiv_libraries,$(EQUIV_ROOT)/slice) > $(EQUIV_ROOT)/slice/job.yaml
	cd $(EQUIV_ROOT)/slice && $(EQUIV) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "equiv scb_slice exit $$status, limit 0  $$verdict"; exit $$status

# TOP
# The slice is a black box on both sides and is compared at its pins.
equiv-top: place-top
	$(call equiv_inputs,$(EQUIV_ROOT)/top)
	EQUIV_DB=$(TOP_DIR)/3_3_place_dp.odb EQUIV_NETLIST=$(TOP_DIR)/3_3_place_dp.v \
	EQUIV_COPY=$(EQUIV_ROOT)/top/in/netlist.v EQUIV_REMOVE=scan_out EQUIV_CHAINS=$(TOP_DIR)/scan_chains.txt \
	$(PNR) tools/equiv_netlist.tcl > $(EQUIV_ROOT)/top/netlist.log 2>&1 || (tail -20 $(EQUIV_ROOT)/top/netlist.log; exit 1)
	$(EQUIV_REF) --top scb_top --lib $(EQUIV_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --blackbox scb_slice --remove-port scan_out \
	  --findings $(EQUIV_ROOT)/top/ref.findings -o $(EQUIV_ROOT)/top/in/ref.v \
	  $(call equiv_sources,$(TOP_FILES)) > $(EQUIV_ROOT)/top/ref.log 2>&1 || (tail -20 $(EQUIV_ROOT)/top/ref.log; exit 1)
	EQUIV_WALL=$(EQUIV_WALL) EQUIV_THREADS=$(FLOW_THREADS) \
	tools/equiv_job.sh scb_top in/netlist.v "clk_core clk_reg" $(EQUIV_ROOT)/top/ref.findings $(call equiv_libraries,$(EQUIV_ROOT)/top) > $(EQUIV_ROOT)/top/job.yaml
	cd $(EQUIV_ROOT)/top && $(EQUIV) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "equiv scb_top exit $$status, limit 0  $$verdict"; exit $$status
