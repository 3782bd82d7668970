# Murphi models of the protocol and the pipeline

MODEL_DIR := build/model
MODEL_NAMES := messages pipeline messages_final pipeline_final pipeline_final_one \
  messages_eco1 pipeline_eco1 pipeline_eco1_off
MODEL_TIMEOUT := 300
# 0 lets the verifier take every hardware thread
MODEL_THREADS ?= 0

.PHONY: model

# pipeline_final_one is pipeline_final with a single held-line record
$(MODEL_DIR)/pipeline_final_one.m: model/murphi/pipeline_final.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  RECORD_COUNT: 2;/  RECORD_COUNT: 1;/' $< > $@
	@grep -q '^  RECORD_COUNT: 1;' $@ || { echo "RECORD_COUNT not found in $<"; exit 1; }

# pipeline_eco1_off starts with merging off and writes CTRL[3] once to turn it on
$(MODEL_DIR)/pipeline_eco1_off.m: model/murphi/pipeline_eco1.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  MERGE_DISABLE_AT_START: false;/  MERGE_DISABLE_AT_START: true;/' $< > $@
	@grep -q '^  MERGE_DISABLE_AT_START: true;' $@ || { echo "MERGE_DISABLE_AT_START not found in $<"; exit 1; }

# every model runs, and the target fails at the end if any of them failed
model: $(MODEL_DIR)/pipeline_final_one.m $(MODEL_DIR)/pipeline_eco1_off.m
	@command -v rumur >/dev/null || { echo "rumur not found: apt-get install rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@failed=""; \
	for name in $(MODEL_NAMES); do \
	  source=model/murphi/$$name.m; \
	  [ -f $$source ] || source=$(MODEL_DIR)/$$name.m; \
	  rumur --pack-state off --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c $$source || exit 1; \
	  cc -O2 -mcx16 -pthread -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c || exit 1; \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "error|states, " $(MODEL_DIR)/$$name.log | grep -v "states explored" | tail -3; \
	  if [ $$status -eq 124 ]; then echo "model $$name: over $(MODEL_TIMEOUT) s"; failed="$$failed $$name"; \
	  elif [ $$status -ne 0 ]; then echo "model $$name: failed, trace in $(MODEL_DIR)/$$name.log"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "models failed:$$failed"; exit 1; fi
