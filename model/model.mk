# Murphi models of the miss and replay protocol

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_NAMES := erc_messages erc_pipeline
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# Generate the verifier
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

# Compile the verifier
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	cc -O2 -mcx16 -pthread -o $@ $<

# Run every verifier
# The verifier exits non-zero on a failed assertion, invariant, liveness property or deadlock, and
# timeout exits 124, so a run cut short fails as well.
.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .verifier,$(MODEL_NAMES)))
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name (limit $(MODEL_TIME_LIMIT) s)"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; status=$$?; \
	  end=$$(date +%s); \
	  grep -A2 "^State Space Explored" $(MODEL_BUILD)/$$name.log | grep "states" | sed 's/^[[:space:]]*/model: /'; \
	  echo "model: $$name took $$((end - start)) s, exit status $$status"; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name FAILED, time limit reached"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -A3 "error trace for" $(MODEL_BUILD)/$$name.log; \
	    echo "model: $$name FAILED, see $(MODEL_BUILD)/$$name.log"; failed=1; \
	  else \
	    echo "model: $$name passed"; \
	  fi; \
	done; \
	exit $$failed
