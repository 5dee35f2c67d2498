SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

ROOT := $(CURDIR)
BUILD := build
THREADS ?= 4


include tools/tools.mk
ifeq ($(ECO_MODE),eco1)
include eco/eco1_mode.mk
else
include flow/flow.mk
include flow/backend.mk
include eco/eco1.mk
endif
include tb/bench.mk
include tb/unit/wordpath.mk
include tb/unit/slice.mk
include model/model.mk
include checks/checks.mk
include flow/handoff.mk
include checks/views.mk
include tests/mutants/mutants.mk
include runs/classes.mk

.PHONY: help ci handoff design-check docs vectors-check unit signoff-function signoff-function-eco1 signoff-early signoff clean

help:
	@echo "make ci               everything that CI runs (the README's test command)"
	@echo "make bench            the top-level testbench, every run"
	@echo "make unit             the unit testbenches"
	@echo "make model            the protocol models (outside CI)"
	@echo "make place-slice      the slice flow through detailed placement"
	@echo "make final-slice      the slice through clock tree, routing, fill and GDS"
	@echo "make views-slice      the routed slice's LEF and Liberty for the top"
	@echo "make place-top        the top flow through detailed placement"
	@echo "make handoff          the hand-off views of both levels of release 1.2, checked by check-views"
	@echo "make check-views      the hand-off timing views against the routed levels, and their pin sets"
	@echo "make eco1             ECO 1 on the release 1.1 databases of both levels (release 1.2)"
	@echo "make handoff-base     the hand-off views of release 1.1"
	@echo "make signoff          release 1.2 at both levels through sign-off (SIGNOFF_FLAGS=--release for the release bars)"
	@echo "make signoff-base     release 1.1 at both levels through sign-off"

# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one fails, and the last line counts them.
# A failing step of the project's own checks is open, not failed, while
# signoff/pending lists it under its own name with the figure that misses,
# and only if the step printed a failing figure and no error. The sign-off
# command's function groups need no layout, so they run beside the flow from
# the start, and their log is printed once the other steps are done. The
# ECO's patched copy is written first, since steps on both sides read it.
CI_BACKGROUND := signoff-function signoff-function-eco1
CI_STEPS := design-check docs model-test vectors-check unit eco1-unit prove-top-3 place-slice final-slice views-slice place-top final-top eco1 check-floorplan check-xstate check-latency check-bist check-scan equiv-slice equiv-top equiv-slice-eco1 equiv-top-eco1 check-flat check-clock check-macros check-layout check-views signoff-early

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
	$(MAKE) --no-print-directory eco1-sources > $(BUILD)/ci/eco1-sources.log 2>&1 || cat $(BUILD)/ci/eco1-sources.log; \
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
signoff-function:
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

# The ECO's configurations with the patched copy as design and bench.
signoff-function-eco1: eco1-sources
	@mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/scb_slice_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/function_slice_eco1 \
	  > $(BUILD)/signoff/function_slice_eco1.log 2>&1 & slice=$$!; \
	signoff run signoff/scb_top_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/function_top_eco1 \
	  > $(BUILD)/signoff/function_top_eco1.log 2>&1 & top=$$!; \
	wait $$slice || status=1; \
	wait $$top || status=1; \
	cat $(BUILD)/signoff/function_slice_eco1.log $(BUILD)/signoff/function_top_eco1.log; \
	exit $$status

signoff-early: place-slice place-top
	signoff run signoff/scb_slice.toml --early $(BUILD)/slice/3_3_place_dp.def --out $(BUILD)/signoff/early_slice
	signoff run signoff/scb_top.toml --early $(BUILD)/top/3_3_place_dp.def --out $(BUILD)/signoff/early_top

# HAND-OFF VIEWS
# The rules are in flow/handoff.mk. A view that is missing, or that a step
# left empty, fails the target before the README lists the files. make
# handoff gives the views of the current revision, release 1.2, which are
# ECO 1 of release 1.1; make handoff-base gives release 1.1's.
ECO1_MODE = $(MAKE) --no-print-directory ECO_MODE=eco1 HANDOFF=build/eco1/handoff HANDOFF_WORK=build/eco1/handoff_work

.PHONY: handoff-views handoff-base check-views-eco1 signoff-base

handoff-views: $(HANDOFF_VIEWS) flow/handoff_readme.py
	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ ! -s $$view ]; then echo "handoff: $$view is missing or empty"; status=1; fi; \
	done; \
	exit $$status
	$(MAKE) --no-print-directory check-views
	python3 flow/handoff_readme.py --folder $(HANDOFF) --tt-note "$(TT_NOTE)" --out $(HANDOFF)/README.rst $(HANDOFF_VIEWS)

ifeq ($(ECO_MODE),eco1)
handoff: handoff-views
else
handoff: eco1
	$(ECO1_MODE) handoff-views

handoff-base: handoff-views

check-views-eco1: eco1
	$(ECO1_MODE) check-views
endif

# WHOLE SIGN-OFF
# Every level from its sources to GDS, then the command on each level, slice
# first, and the project's own checks. Every part runs, and the exit code
# tells whether all passed. make signoff builds release 1.1, applies ECO 1
# and signs off release 1.2, whose own checks read the ECO'd databases.
# make signoff-base signs off release 1.1 alone.
# SIGNOFF_FLAGS=--release applies the command's release bars in the same run.
SIGNOFF_FLAGS ?=
signoff: final-slice views-slice final-top eco1
	status=0; \
	signoff run signoff/scb_slice_eco1.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/scb_top_eco1.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(ECO1_MODE) -k checks layout-checks check-views || status=1; \
	exit $$status

signoff-base: final-slice views-slice final-top
	status=0; \
	signoff run signoff/scb_slice.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/scb_top.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks layout-checks check-views || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
