CLASSES_DIR_SLICE ?= build/slice
CLASSES_DIR_TOP ?= build/top
CLASSES_OUT ?= $(BUILD)/classes
CLASSES_POWER_SLICE ?= $(BUILD)/signoff/power_slice
CLASSES_POWER_TOP ?= $(BUILD)/signoff/power_top
CLASSES_RUN ?= $(CLASSES_DIR_SLICE) and $(CLASSES_DIR_TOP)
CLASSES_SUMMARY ?= $(CLASSES_OUT)/cell-classes.rst

.PHONY: cell-classes

# ADDED CELLS BY CAUSE
# The top is timed with the slice views of CLASSES_DIR_SLICE. A power folder
# that does not exist leaves the power columns out of the summary.
cell-classes:
	mkdir -p $(CLASSES_OUT)/slice $(CLASSES_OUT)/top
	env PLATFORM_DIR=$(PLATFORM_DIR) CLASSES_LEVEL=scb_slice CLASSES_DIR=$(CLASSES_DIR_SLICE) \
	  CLASSES_OUT=$(CLASSES_OUT)/slice $(PNR) runs/cell_classes.tcl \
	  > $(CLASSES_OUT)/slice/classes.log 2>&1 || (tail -20 $(CLASSES_OUT)/slice/classes.log; exit 1)
	env PLATFORM_DIR=$(PLATFORM_DIR) CLASSES_LEVEL=scb_top CLASSES_DIR=$(CLASSES_DIR_TOP) \
	  CLASSES_SLICE_DIR=$(CLASSES_DIR_SLICE) CLASSES_OUT=$(CLASSES_OUT)/top $(PNR) runs/cell_classes.tcl \
	  > $(CLASSES_OUT)/top/classes.log 2>&1 || (tail -20 $(CLASSES_OUT)/top/classes.log; exit 1)
	python3 runs/cell_classes.py --run "$(CLASSES_RUN)" --out $(CLASSES_SUMMARY) \
	  --level scb_slice $(CLASSES_OUT)/slice $(CLASSES_DIR_SLICE) $(CLASSES_POWER_SLICE) \
	  --level scb_top $(CLASSES_OUT)/top $(CLASSES_DIR_TOP) $(CLASSES_POWER_TOP)
	@echo "summary in $(CLASSES_SUMMARY)"
