SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

ROOT := $(CURDIR)
BUILD := build
THREADS ?= 4


include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include tb/bench.mk
include tb/unit/wordpath.mk
include tb/unit/slice.mk
include model/model.mk
include checks/checks.mk
include flow/handoff.mk
include checks/views.mk
include tests/mutants/mutants.mk
include runs/classes.mk

.PHONY: help ci handoff design-check docs vectors-check unit signoff-function signoff-early signoff clean

help:
	@echo "make ci               everything that CI runs (the README's test command)"
	@echo "make bench            the top-level testbench, every run"
	@echo "make unit             the unit testbenches"
	@echo "make model            the protocol models (outside CI)"
	@echo "make place-slice      the slice flow through detailed placement"
	@echo "make final-slice      the slice through clock tree, routing, fill and GDS"
	@echo "make views-slice      the routed slice's LEF and Liberty for the top"
	@echo "make place-top        the top flow through detailed placement"
	@echo "make handoff          the hand-off views of both levels, checked by check-views"
	@echo "make check-views      the hand-off timing views against the routed levels, and their pin sets"
	@echo "make bench-sources    the project's bench: the locked bench with tests/patches applied, in build/bench"
	@echo "make signoff          both levels from their sources through sign-off (SIGNOFF_FLAGS=--release for the release bars)"

# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one fails, and the last line counts them.
# A failing step of the project's own checks is open, not failed, while
# signoff/pending lists it under its own name with the figure that misses,
# and only if the step printed a failing figure and no error. The sign-off
# command's function groups need no layout, so they run beside the flow from
# the start, and their log is printed once the other steps are done. The
# bench copy is written first, since steps on both sides read it.
CI_BACKGROUND := signoff-function
CI_STEPS := design-check docs model-test vectors-check unit prove-top-3 place-slice final-slice views-slice place-top final-top check-floorplan check-xstate check-latency check-bist check-scan equiv-slice equiv-top check-flat check-clock check-macros check-layout check-views signoff-early

define ci_judge
if [ $$status -eq 0 ]; then \
  passed=$$((passed + 1)); echo "PASS $$step"; \
elif grep -q "^$$step " signoff/pending && grep -q ' FAIL$$' $$log && ! grep -qi -e 'cannot' -e 'error:' $$log; then \
  open=$$((open + 1)); echo "OPEN $$step: $$(grep "^$$step " signoff/pending)"; \
else \
  failed=$$((failed + 1)); echo "FAIL $$step"; \
fi
endef

ci:
	@mkdir -p $(BUILD)/ci; \
	$(MAKE) --no-print-directory bench-sources > $(BUILD)/ci/bench-sources.log 2>&1 || cat $(BUILD)/ci/bench-sources.log; \
	for step in $(CI_BACKGROUND); do \
	  ( $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; echo $$? > $(BUILD)/ci/$$step.status ) & \
	done; \
	passed=0; failed=0; open=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  log=$(BUILD)/ci/$$step.log; \
	  $(MAKE) --no-print-directory $$step 2>&1 | tee $$log; status=$${PIPESTATUS[0]}; \
	  $(ci_judge); \
	done; \
	wait; \
	for step in $(CI_BACKGROUND); do \
	  echo "=== $$step"; \
	  log=$(BUILD)/ci/$$step.log; \
	  cat $$log; status=$$(cat $(BUILD)/ci/$$step.status 2>/dev/null || echo 1); \
	  $(ci_judge); \
	done; \
	echo "open: $$open"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

docs:
	mkdir -p $(BUILD)/doc
	for page in doc/*.rst model/README.rst tools/README.rst; do \
	  python3 -m docutils --halt=2 --report=2 $$page $(BUILD)/doc/$$(basename $$page .rst).html || exit 1; \
	done

# design.json and designs/scb_slice.json follow the RTL file lists.
design-check:
	python3 designs/make_design_json.py --check

# The committed vectors must be what their generator writes today.
vectors-check:
	mkdir -p $(BUILD)/vectors
	python3 model/gen_vectors.py --out $(BUILD)/vectors
	diff -r -q $(BUILD)/vectors tests/cases

unit: wordpath-unit slice-unit

# SIGN-OFF GROUPS USED WHILE WORKING
# The two levels run side by side, each in a folder of its own.
signoff-function: bench-sources
	@mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/scb_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_slice \
	  > $(BUILD)/signoff/function_slice.log 2>&1 & slice=$$!; \
	signoff run signoff/scb_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_top \
	  > $(BUILD)/signoff/function_top.log 2>&1 & top=$$!; \
	wait $$slice || status=1; \
	wait $$top || status=1; \
	cat $(BUILD)/signoff/function_slice.log $(BUILD)/signoff/function_top.log; \
	exit $$status

signoff-early: place-slice place-top bench-sources
	signoff run signoff/scb_slice.toml --early $(BUILD)/slice/3_3_place_dp.def --out $(BUILD)/signoff/early_slice
	signoff run signoff/scb_top.toml --early $(BUILD)/top/3_3_place_dp.def --out $(BUILD)/signoff/early_top

# HAND-OFF VIEWS
# The rules are in flow/handoff.mk. A view that is missing, or that a step
# left empty, fails the target before the README lists the files.
.PHONY: handoff-views

handoff-views: $(HANDOFF_VIEWS) flow/handoff_readme.py
	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ ! -s $$view ]; then echo "handoff: $$view is missing or empty"; status=1; fi; \
	done; \
	exit $$status
	$(MAKE) --no-print-directory check-views
	python3 flow/handoff_readme.py --folder $(HANDOFF) --tt-note "$(TT_NOTE)" --out $(HANDOFF)/README.rst $(HANDOFF_VIEWS)

handoff: handoff-views

# WHOLE SIGN-OFF
# Every level from its sources to GDS, then the command on each level, slice
# first, and the project's own checks. Every part runs, and the exit code
# tells whether all passed. SIGNOFF_FLAGS=--release applies the command's
# release bars in the same run.
SIGNOFF_FLAGS ?=
signoff: final-slice views-slice final-top bench-sources
	status=0; \
	signoff run signoff/scb_slice.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/scb_top.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks layout-checks check-views || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
