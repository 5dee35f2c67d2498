SLICE_UNIT_DIR ?= build/slice_unit
SLICE_UNIT_SOURCES = $(shell cat rtl/slice.f) \
	macros/fakeram_256x64.v macros/fakeram7_128x64.v \
	$(BENCH_COPY)/tb/unit/slice_tb.sv

.PHONY: slice-unit

slice-unit: $(BENCH_COPY)/tb/unit/slice_tb.sv
	mkdir -p $(SLICE_UNIT_DIR)
	verilator --binary --timing --assert -j 4 -Wno-fatal --top-module slice_tb \
		-Mdir $(SLICE_UNIT_DIR)/obj $(SLICE_UNIT_SOURCES) > $(SLICE_UNIT_DIR)/build.log 2>&1
	$(SLICE_UNIT_DIR)/obj/Vslice_tb +period_ns=0.714 | tee $(SLICE_UNIT_DIR)/verilator.log
	grep -qx 'BENCH PASS' $(SLICE_UNIT_DIR)/verilator.log
	! grep -q 'BENCH FAIL' $(SLICE_UNIT_DIR)/verilator.log
