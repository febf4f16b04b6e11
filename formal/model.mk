MODEL_DIR := build/model
MODEL_NAMES := chunk_protocol scoreboard_pipeline
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16

# MODEL_PLANT names one option of the models (for example MOVE_DELAY) to
# flip before the run, so that the check can be seen to fail.
MODEL_PLANT :=

.PHONY: model
model:
	command -v rumur
	rm -rf $(MODEL_DIR)
	mkdir -p $(MODEL_DIR)
	for name in $(MODEL_NAMES); do \
	  sed -e '/^  $(if $(MODEL_PLANT),$(MODEL_PLANT),NO_OPTION):/{s/true/TRUE/;s/false/true/;s/TRUE/false/}' \
	    formal/$$name.m > $(MODEL_DIR)/$$name.m || exit 1; \
	done
	test -z "$(MODEL_PLANT)" || ! cmp -s formal/chunk_protocol.m $(MODEL_DIR)/chunk_protocol.m \
	  || ! cmp -s formal/scoreboard_pipeline.m $(MODEL_DIR)/scoreboard_pipeline.m
	for name in $(MODEL_NAMES); do \
	  rumur $(MODEL_DIR)/$$name.m --output $(MODEL_DIR)/$$name.c || exit 1; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	done
	status=0; \
	for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  echo "$$name: exit $$code, $$(( $$(date +%s) - start )) s"; \
	  grep -v '^	 thread' $(MODEL_DIR)/$$name.log | grep -E 'failed|deadlock|No error found|states,' ; \
	  if [ $$code -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "$$name: FAIL (log in $(MODEL_DIR)/$$name.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
