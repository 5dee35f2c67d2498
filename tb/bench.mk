BENCH_DIR ?= build/sim
BENCH_TOP := scb_tb
BENCH_PERIOD_NS := 0.714
BENCH_JOBS ?= 4
BENCH_TIMEOUT ?= 300

# THE PROJECT'S BENCH
# The files in tb/ are the locked bench. The project's tests go in as patches,
# applied in this order to a copy under build/bench, and every run of the
# bench, the unit bench and the sign-off command reads that copy.
BENCH_COPY := build/bench
BENCH_PATCHES := tests/patches/counter_clear.patch tests/patches/identity.patch \
                 tests/patches/reset_regport.patch tests/patches/row_state.patch

$(BENCH_COPY)/sources.sha: $(sort $(wildcard tb/*.sv tb/unit/*.sv)) $(BENCH_PATCHES) tests/bench_sources.py FORCE
	$(refresh_hash)

$(BENCH_COPY)/done: $(BENCH_COPY)/sources.sha
	python3 tests/bench_sources.py --out $(BENCH_COPY) --patch $(BENCH_PATCHES)

BENCH_FILES := $(addprefix $(BENCH_COPY)/tb/,scb_tb_pkg.sv scb_tb_ingress.sv scb_tb_decoder.sv scb_tb_regport.sv \
               scb_tb_protocol.sv scb_tb.sv)
$(BENCH_FILES) $(BENCH_COPY)/tb/unit/slice_tb.sv: $(BENCH_COPY)/done ;

.PHONY: bench-sources
bench-sources: $(BENCH_COPY)/done
BENCH_RTL = $(shell cat rtl/slice.f rtl/top.f | awk 'NF && !seen[$$0]++') $(wildcard macros/*.v)

# Runs are named as the sign-off names them, with commas between plusargs.
BENCH_RUNS := test=workload test=random,seed=1 test=random,seed=2 test=timeout test=events \
              test=backpressure test=regport test=reset_core test=reset_reg test=bist test=vectors \
              test=sweep

# The slot counter wrap takes 1,019 strobes, too long for the sign-off budget.
BENCH_LONG_RUNS := test=slot_wrap

# Runs each plusargs entry of $(1) with the command $(2), logs into $(3), and prints a summary line.
define bench_loop
	@passed=0; failed=0; \
	for run in $(1); do \
	  log=$(3)/$$run.log; \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT) $(2) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | sed '/^[[:space:]]*$$/d' | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $$log; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-4s %-24s %6.1f s  %s\n' $$result $$run $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench bench-long bench-build bench-files

$(BENCH_DIR)/files.f: rtl/slice.f rtl/top.f tb/bench.mk
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_RTL) $(BENCH_FILES) > $@

bench-files: $(BENCH_DIR)/files.f

$(BENCH_DIR)/$(BENCH_TOP): $(BENCH_DIR)/files.f $(BENCH_FILES) $(BENCH_RTL)
	verilator --binary --timing --timescale 1ns/1ps --top-module $(BENCH_TOP) -Wno-fatal -Wno-lint -Wno-style \
	  -j $(BENCH_JOBS) --Mdir $(BENCH_DIR)/obj -o ../$(BENCH_TOP) -f $(BENCH_DIR)/files.f

bench-build: $(BENCH_DIR)/$(BENCH_TOP)

bench: $(BENCH_DIR)/$(BENCH_TOP)
	$(call bench_loop,$(BENCH_RUNS),$(BENCH_DIR)/$(BENCH_TOP),$(BENCH_DIR))

bench-long: $(BENCH_DIR)/$(BENCH_TOP)
	$(call bench_loop,$(BENCH_LONG_RUNS),$(BENCH_DIR)/$(BENCH_TOP),$(BENCH_DIR))
