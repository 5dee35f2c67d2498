MODEL_DIR ?= model
MODEL_BUILD ?= build/model
CASES_DIR ?= tests/cases
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
PYTHON ?= python3

MODELS := lifecycle pipeline

# The pipeline model proves that it always empties with a liveness property.
# The lifecycle model is larger and marks its allowed end states instead.
lifecycle_DEADLOCK := stuck
pipeline_DEADLOCK := off

.PHONY: model model-test vectors

model:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MODELS); do \
	  case $$name in lifecycle) mode=$(lifecycle_DEADLOCK);; *) mode=$(pipeline_DEADLOCK);; esac; \
	  $(RUMUR) --quiet --deadlock-detection $$mode --threads $(MODEL_THREADS) --pack-state off \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m; \
	  $(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' $(MODEL_BUILD)/$$name.log | tr -s ' \t' ' '); \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "$$name: FAIL (exit $$status, see $(MODEL_BUILD)/$$name.log)"; \
	    grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | tail -1; \
	    exit 1; \
	  fi; \
	  echo "$$name: pass,$$summary"; \
	done

model-test:
	cd $(MODEL_DIR) && $(PYTHON) -m unittest -v test_scb_ref

vectors:
	$(PYTHON) $(MODEL_DIR)/gen_vectors.py --out $(CASES_DIR)
