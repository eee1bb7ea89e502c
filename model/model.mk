# Murphi models of the message protocol and the bank pipeline (outside CI)

MODEL_BUILD := build/model
MODEL_NAMES := pbf_messages pbf_bank_pipeline
MODEL_RUMUR_FLAGS := --deadlock-detection off --threads 4 --set-capacity 536870912
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_TIME_LIMIT := 300

.PHONY: model model-tool $(MODEL_NAMES:%=model-run-%)

model: $(MODEL_NAMES:%=model-run-%)

model-tool:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found (Debian package rumur)" >&2; exit 1; }

# The message model has no deadlock rule of its own because its liveness
# property covers every stuck state, and the pipeline model has a clock rule
# that is always enabled.
$(MODEL_BUILD)/%.c: model/murphi/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that finds an error, misses a cover or passes the time limit fails.
$(MODEL_NAMES:%=model-run-%): model-run-%: $(MODEL_BUILD)/%.bin
	@echo "model: running $*"
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -v -e 'states explored' -e 'liveness constraints proved' $(MODEL_BUILD)/$*.log | tail -n 25; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIME_LIMIT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* failed, see $(MODEL_BUILD)/$*.log" >&2; exit 1; fi; \
	echo "model: $* passed"
