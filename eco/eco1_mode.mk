# ECO 1 AS THE DESIGN
# Stands in for the base flow's includes when ECO_MODE=eco1, so that the
# project's own checks and the hand-off views read the ECO'd databases.
# It holds no rule that builds a stage: the databases come from eco/eco1.mk,
# run before in the main make.
PYTHON_EXE ?= python3
FORCE:

SLICE_SDC = sdc/scb_slice.sdc
TOP_SDC = sdc/scb_top.sdc
SLICE_SDC_DEPS = $(SLICE_SDC) $(wildcard sdc/scb_slice_common.sdc)
TOP_SDC_DEPS = $(TOP_SDC) $(wildcard sdc/scb_top_common.sdc)
SLICE_FILES = build/eco1/src/rtl/slice.f
TOP_FILES = build/eco1/src/rtl/slice.f build/eco1/src/rtl/top.f
SLICE_DIR = build/eco1/slice
TOP_DIR = build/eco1/top
ABSTRACT_CORNERS = SS FF TT

# The top's scripts take the slice's views from the ECO'd slice.
export FLOW_SLICE_BUILD = $(SLICE_DIR)
slice_env = FLOW_LEVEL=scb_slice FLOW_BUILD=$(SLICE_DIR) FLOW_SDC=$(SLICE_SDC) \
            FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR)
top_env = FLOW_LEVEL=scb_top FLOW_BUILD=$(TOP_DIR) FLOW_SDC=$(TOP_SDC) \
          FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

CHECKS_DIR = build/eco1/checks
VIEWS_DIR = build/eco1/views
CHECK_RTL = $(shell cat $(SLICE_FILES) build/eco1/src/rtl/top.f | awk 'NF && !seen[$$0]++')

# The chains are release 1.1's, copied beside each ECO'd database.
$(SLICE_DIR)/3_2_scan_stitch.odb $(TOP_DIR)/3_2_scan_stitch.odb: ;
