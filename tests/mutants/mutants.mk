# MUTANT PROOFS BY MITER
# Top 3 is proved in SymbiYosys, because the equivalence checker found no
# relation between the registers of the combine boundary. The patched
# combine unit is renamed and placed beside the RTL in one miter, and
# tests/mutants/top_3.sby reads it from build/sby/top_3.
TOP_3_ROOT = $(BUILD)/sby/top_3
TOP_3_PATCH ?= tests/mutants/top_3.patch
TOP_3_TASK ?= induction
TOP_3_WALL ?= 1500

.PHONY: prove-top-3

prove-top-3:
	rm -rf $(TOP_3_ROOT) && mkdir -p $(TOP_3_ROOT)/copy
	cp -r rtl $(TOP_3_ROOT)/copy/rtl
	patch_path=$$(realpath -e $(TOP_3_PATCH)) && cd $(TOP_3_ROOT)/copy && patch -p1 --forward --silent < $$patch_path
	@changed=$$(diff -rq rtl $(TOP_3_ROOT)/copy/rtl | grep -v '\.orig' || true); \
	if [ "$$changed" != "Files rtl/scb_combine.sv and $(TOP_3_ROOT)/copy/rtl/scb_combine.sv differ" ]; then \
	  echo "prove-top-3: $(TOP_3_PATCH) must change rtl/scb_combine.sv alone  FAIL"; exit 1; fi
	sed 's/^module scb_combine (/module scb_combine_mutant (/' $(TOP_3_ROOT)/copy/rtl/scb_combine.sv > $(TOP_3_ROOT)/scb_combine_mutant.sv
	sed -e 's/^module scb_combine_banks /module scb_combine_banks_mutant /' -e 's/^  scb_combine u_combine (/  scb_combine_mutant u_combine (/' \
	  tests/mutants/scb_combine_banks.sv > $(TOP_3_ROOT)/scb_combine_banks_mutant.sv
	@grep -q '^module scb_combine_mutant (' $(TOP_3_ROOT)/scb_combine_mutant.sv \
	  && grep -q '^module scb_combine_banks_mutant ' $(TOP_3_ROOT)/scb_combine_banks_mutant.sv \
	  && grep -q '^  scb_combine_mutant u_combine (' $(TOP_3_ROOT)/scb_combine_banks_mutant.sv \
	  || { echo "prove-top-3: the mutant copy was not renamed  FAIL"; exit 1; }
	@start=$$(date +%s); \
	timeout $(TOP_3_WALL) sby -f -d $(TOP_3_ROOT)/$(TOP_3_TASK) tests/mutants/top_3.sby $(TOP_3_TASK) > $(TOP_3_ROOT)/sby.log 2>&1; \
	status=$$?; \
	grep -E 'summary:|DONE' $(TOP_3_ROOT)/sby.log | sed 's/^.*\] //'; \
	if [ $$status -eq 0 ] && [ "$$(head -1 $(TOP_3_ROOT)/$(TOP_3_TASK)/status 2>/dev/null | cut -d' ' -f1)" = PASS ]; then \
	  verdict=PASS; else verdict=FAIL; fi; \
	echo "prove-top-3 $(TOP_3_TASK) on $(TOP_3_PATCH): exit $$status in $$(( $$(date +%s) - start )) s  $$verdict"; \
	[ $$verdict = PASS ]
