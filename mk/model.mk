# Murphi models of the protocol and the pipeline

MODEL_DIR := build/model
MODEL_NAMES := messages pipeline
MODEL_TIMEOUT := 300

.PHONY: model

model:
	@command -v rumur >/dev/null || { echo "rumur not found: apt-get install rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@for name in $(MODEL_NAMES); do \
	  rumur --pack-state off --output $(MODEL_DIR)/$$name.c model/murphi/$$name.m || exit 1; \
	  cc -O2 -mcx16 -pthread -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c || exit 1; \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "error|states, " $(MODEL_DIR)/$$name.log | grep -v "states explored" | tail -3; \
	  if [ $$status -eq 124 ]; then echo "model $$name: over $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "model $$name: failed, trace in $(MODEL_DIR)/$$name.log"; exit 1; fi; \
	done
