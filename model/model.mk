# Murphi models of the ordering pipeline and the buffer hand-over

MODEL_DIR := build/model
MODEL_NAMES := ordering handover
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c)

# Generate each checker in C
$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	@echo "model: generating the $* checker"
	rumur --threads $(MODEL_THREADS) --output $@ $<

# Compile it; rumur's atomics need -mcx16
$(MODEL_DIR)/%_checker: $(MODEL_DIR)/%.c
	@echo "model: compiling the $* checker"
	gcc -std=c11 -O2 -mcx16 -pthread -o $@ $<

# Run the checkers one after the other, so that at most MODEL_THREADS threads
# run. A time-out, a crash or a missing "No error found" fails the target.
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%_checker)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name ($(MODEL_THREADS) threads, at most $(MODEL_TIME_LIMIT) s)"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$${name}_checker > $(MODEL_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E "^[[:space:]]+[0-9]+ states, " $(MODEL_DIR)/$$name.log | sed 's/^[[:space:]]*/model: /'; \
	  if [ $$code -eq 0 ] && grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name passed in $$seconds s"; \
	  else \
	    sed -n '/error trace/,$$p' $(MODEL_DIR)/$$name.log | head -n 200; \
	    echo "model: $$name FAILED (exit $$code after $$seconds s), see $(MODEL_DIR)/$$name.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
