# Protocol models

MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := commit abort_window store_pipe
MODEL_LIMIT := 300

.PHONY: model model-as-written
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%_as_written.c)

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(@D)
	@echo "model: generating $*"
	rumur --threads 4 --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run each model, failing on an error, a time-out or a missing summary
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	    log=$(MODEL_BUILD)/$$name.log; \
	    echo "model: checking $$name (limit $(MODEL_LIMIT) s)"; \
	    status=0; \
	    timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1 || status=$$?; \
	    grep '^	cover' $$log | sed 's/^	/model:   /'; \
	    if [ $$status -eq 124 ]; then \
	        echo "model: $$name FAILED, time-out after $(MODEL_LIMIT) s, see $$log"; exit 1; \
	    fi; \
	    if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log \
	        || ! grep -q 'State Space Explored' $$log; then \
	        grep -m 1 -A 2 'error trace for the error' $$log | tail -n 1; \
	        grep -m 1 'liveness property' $$log; \
	        echo "model: $$name FAILED (exit $$status), see $$log"; exit 1; \
	    fi; \
	    echo "model: $$name passed, $$(grep -A 2 'State Space Explored' $$log | tail -n 1 | tr -d '\t')"; \
	done

# Check that the specification as written still fails, with each proposed
# fix switched off
$(MODEL_BUILD)/commit_as_written.m: model/murphi/commit.m
	@mkdir -p $(@D)
	sed 's/^  CANCEL_ENDS_WITH_DONE: true;/  CANCEL_ENDS_WITH_DONE: false;/' $< > $@
	grep -q 'CANCEL_ENDS_WITH_DONE: false' $@

$(MODEL_BUILD)/abort_window_as_written.m: model/murphi/abort_window.m
	@mkdir -p $(@D)
	sed 's/^  DISCARD_WINDOW: true;/  DISCARD_WINDOW: false;/' $< > $@
	grep -q 'DISCARD_WINDOW: false' $@

$(MODEL_BUILD)/store_pipe_as_written.m: model/murphi/store_pipe.m
	@mkdir -p $(@D)
	sed 's/^  MERGE_HISTORY_ALWAYS: true;/  MERGE_HISTORY_ALWAYS: false;/' $< > $@
	grep -q 'MERGE_HISTORY_ALWAYS: false' $@

$(MODEL_BUILD)/%_as_written.c: $(MODEL_BUILD)/%_as_written.m
	@echo "model: generating $*_as_written"
	rumur --threads 4 --output $@ $<

model-as-written: $(MODEL_NAMES:%=$(MODEL_BUILD)/%_as_written.verifier)
	@for name in $(MODEL_NAMES:%=%_as_written); do \
	    log=$(MODEL_BUILD)/$$name.log; \
	    echo "model: checking $$name, which must fail"; \
	    status=0; \
	    timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1 || status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q 'error trace for the error' $$log; then \
	        echo "model: $$name gave no counterexample (exit $$status), see $$log"; exit 1; \
	    fi; \
	    echo "model: $$name failed as expected, $$(grep -m 1 -A 2 'error trace for the error' $$log | tail -n 1 | tr -d '\t')"; \
	done
