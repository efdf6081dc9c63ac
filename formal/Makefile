FORMAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_BUILD := $(abspath $(FORMAL_DIR)/../build/formal)
FORMAL_MODELS := pairing lastvalue
FORMAL_TIMEOUT := 300

# RUN BOTH MODELS
.PHONY: model model-planted formal-tools

model: formal-tools
	mkdir -p $(FORMAL_BUILD)
	set -e; for name in $(FORMAL_MODELS); do \
	  rumur --deadlock-detection stuck --pack-state off -o $(FORMAL_BUILD)/$$name.c $(FORMAL_DIR)/$$name.m; \
	  gcc -O2 -mcx16 -o $(FORMAL_BUILD)/$$name $(FORMAL_BUILD)/$$name.c -lpthread; \
	  echo "$$name: checking"; \
	  timeout $(FORMAL_TIMEOUT) $(FORMAL_BUILD)/$$name > $(FORMAL_BUILD)/$$name.log 2>&1 \
	    || { tail -n 40 $(FORMAL_BUILD)/$$name.log; echo "$$name: FAILED"; exit 1; }; \
	  grep -q "No error found" $(FORMAL_BUILD)/$$name.log \
	    || { echo "$$name: no verdict in the log"; exit 1; }; \
	  grep -A 2 "State Space Explored" $(FORMAL_BUILD)/$$name.log | tail -n 1; \
	done

formal-tools:
	@command -v rumur > /dev/null || { echo "rumur is not installed"; exit 1; }
	@command -v gcc > /dev/null || { echo "gcc is not installed"; exit 1; }
	@command -v timeout > /dev/null || { echo "timeout is not installed"; exit 1; }

# PLANTED BUGS
# Each line of planted.txt names a model, a bug and a sed expression. The
# copy must differ from the model and its check must report an error.
model-planted: formal-tools
	mkdir -p $(FORMAL_BUILD)/planted
	set -e; while IFS='|' read -r name bug expression; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  copy=$(FORMAL_BUILD)/planted/$$name-$$bug; \
	  sed -e "$$expression" $(FORMAL_DIR)/$$name.m > $$copy.m; \
	  if cmp -s $(FORMAL_DIR)/$$name.m $$copy.m; then echo "$$bug: expression did not apply"; exit 1; fi; \
	  rumur -q --deadlock-detection stuck --pack-state off -o $$copy.c $$copy.m; \
	  gcc -O2 -mcx16 -o $$copy $$copy.c -lpthread; \
	  if timeout $(FORMAL_TIMEOUT) $$copy > $$copy.log 2>&1; then echo "$$bug: NOT caught"; exit 1; fi; \
	  grep -q "error trace for the error" $$copy.log || { echo "$$bug: no error trace"; exit 1; }; \
	  echo "$$bug: caught, $$(grep -A 2 'error trace for the error' $$copy.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done < $(FORMAL_DIR)/planted.txt
