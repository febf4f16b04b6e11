MODEL_DIR := build/model
MODEL_NAMES := chunk_protocol scoreboard_pipeline fetch_pipeline host_path
MODEL_TIMEOUT := 300
MODEL_THREADS := 0
MODEL_JOBS := 1
MODEL_CFLAGS := -O2 -mcx16

# Planted faults, each an option of one model that must give a counterexample.
MODEL_PLANTS := scoreboard_pipeline:MOVE_DELAY \
                fetch_pipeline:PASSED_SHORT \
                fetch_pipeline:COMPARE_LIVE_POINTER \
                fetch_pipeline:LINK_WHILE_CURRENT \
                fetch_pipeline:PASSED_NO_COUNT \
                fetch_pipeline:PARTIAL_UNCOMMITTED \
                fetch_pipeline:PASSED_DUPLICATE \
                fetch_pipeline:CLOSING_UNPASSED \
                host_path:HOST_DESCRIPTOR_EARLY \
                host_path:FOLLOWER_DATA_FIRST \
                host_path:FOLLOWER_WAITS_FOR_RING

# MODEL_PLANT names one option (for example MOVE_DELAY) to flip in every
# model that has it, so that the models themselves can be seen to fail.
MODEL_PLANT :=
MODEL_RUN_PLANTS = $(if $(MODEL_PLANT),,$(MODEL_PLANTS))

.PHONY: model
model:
	command -v rumur
	rm -rf $(MODEL_DIR)
	mkdir -p $(MODEL_DIR)
	printf '%s\n' $(MODEL_NAMES) $(MODEL_RUN_PLANTS) \
	  | MODEL_PLANT=$(MODEL_PLANT) MODEL_CFLAGS='$(MODEL_CFLAGS)' \
	    xargs -P $(MODEL_JOBS) -I{} sh formal/run_model.sh $(MODEL_DIR) {} $(MODEL_THREADS) $(MODEL_TIMEOUT)
	status=0; \
	for name in $(MODEL_NAMES); do \
	  label=$$name; \
	  test -n "$(MODEL_PLANT)" && test -e $(MODEL_DIR)/$$name.$(MODEL_PLANT).result && label=$$name.$(MODEL_PLANT); \
	  read code seconds < $(MODEL_DIR)/$$label.result; \
	  echo "$$label: exit $$code, $$seconds s"; \
	  grep -v '^	 thread' $(MODEL_DIR)/$$label.log | grep -E 'failed|deadlock|No error found|states,|: error:' || true; \
	  if [ "$$code" != 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$label.log; then \
	    echo "$$label: FAIL (log in $(MODEL_DIR)/$$label.log)"; status=1; \
	  fi; \
	done; \
	if [ -n "$(MODEL_PLANT)" ] && ! ls $(MODEL_DIR)/*.$(MODEL_PLANT).result > /dev/null 2>&1; then \
	  echo "MODEL_PLANT=$(MODEL_PLANT): no model has this option"; status=1; \
	fi; \
	for plant in $(MODEL_RUN_PLANTS); do \
	  label=$$(echo $$plant | tr : .); \
	  read code seconds < $(MODEL_DIR)/$$label.result; \
	  echo "$$label (planted): exit $$code, $$seconds s"; \
	  grep -v '^	 thread' $(MODEL_DIR)/$$label.log | grep -E 'failed|deadlock|No error found|states,|: error:' || true; \
	  case $$code in \
	    0|124|build|no-option) echo "$$label: FAIL, the planted fault was not caught"; status=1 ;; \
	    *) grep -qE 'failed|deadlock' $(MODEL_DIR)/$$label.log \
	         || { echo "$$label: FAIL, no counterexample in the log"; status=1; } ;; \
	  esac; \
	done; \
	exit $$status
