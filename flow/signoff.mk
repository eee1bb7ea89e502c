# Sign-off of both levels from a clean checkout; see scripts/signoff.sh

SIGNOFF_DIR ?= build/signoff
# One sign-off run at a time, on every core, but no more jobs than 3 GB of
# free memory each can carry (the top's DRC and drop analysis are the largest)
SIGNOFF_CORES := $(shell nproc 2>/dev/null || echo 4)
SIGNOFF_MEM_JOBS := $(shell awk '/^MemAvailable:/ {j = int($$2 / 3145728); print (j < 1 ? 1 : j)}' /proc/meminfo 2>/dev/null || echo 4)
SIGNOFF_JOBS ?= $(shell echo $$(( $(SIGNOFF_CORES) < $(SIGNOFF_MEM_JOBS) ? $(SIGNOFF_CORES) : $(SIGNOFF_MEM_JOBS) )))
# --record writes the figures to runs/signoff.csv; --release applies the release
# bars and compares the figures with that record, so it cannot write it too
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-slice signoff-top signoff-jobs

signoff-jobs:
	@echo "$(SIGNOFF_JOBS) jobs ($(SIGNOFF_CORES) cores, $(SIGNOFF_MEM_JOBS) by memory)"

signoff-slice:
	signoff run signoff/pbf_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/pbf_slice

signoff-top:
	signoff run signoff/pbf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/pbf

# The line names $(MAKE), so make -n runs it as well, and every step then
# prints its commands without running them.
signoff:
	@MAKE="$(MAKE)" SIGNOFF_DRY_RUN=$(findstring n,$(firstword -$(MAKEFLAGS))) scripts/signoff.sh

# Review draws of the sign-off's DRC windows: other seeds than the sign-off
# run's own draw, each in its own folder, then the windows that they covered
# together and every judged marker (scripts/drc_windows.py)
DRC_SEEDS ?= 1 2 3 4
DRC_LEVELS ?= pbf_slice pbf
DRC_JOBS ?= $(SIGNOFF_JOBS)
DRC_DIE_pbf_slice = 129.6 116.64
DRC_DIE_pbf = 545.4 298.08

.PHONY: drc-draws

drc-draws:
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	for level in $(DRC_LEVELS); do \
	  for seed in $(DRC_SEEDS); do \
	    signoff run signoff/$$level.toml --only drc --seed $$seed -j $(DRC_JOBS) --out $(SIGNOFF_DIR)/drc_$${level}_seed_$$seed \
	      > $(SIGNOFF_DIR)/drc_$${level}_seed_$$seed.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL) +drc|windows" $(SIGNOFF_DIR)/drc_$${level}_seed_$$seed.log; \
	  done; \
	done; \
	$(foreach level,$(DRC_LEVELS),$(or $(PYTHON_EXE),python3) scripts/drc_windows.py --level $(level) --die $(DRC_DIE_$(level)) \
	  $(foreach seed,$(DRC_SEEDS),--draw seed_$(seed)=$(SIGNOFF_DIR)/drc_$(level)_seed_$(seed)) || status=1;) \
	exit $$status

# The judgement must fail a draw with one judged marker and a draw without
# its report
DRC_TEST_DIR := build/checks/drc_draws_test

.PHONY: drc-draws-test

drc-draws-test:
	@rm -rf $(DRC_TEST_DIR)
	@mkdir -p $(DRC_TEST_DIR)/marker/drc $(DRC_TEST_DIR)/empty/drc
	@$(or $(PYTHON_EXE),python3) -c 'import klayout.db as k; l = k.Layout(); l.dbu = 0.00025; t = l.create_cell("pbf_slice"); \
	  t.shapes(l.layer(21, 0)).insert(k.DBox(64.0, 24.0, 64.2, 24.2)); l.write("$(DRC_TEST_DIR)/marker/drc/window0.gds")'
	@printf '%s\n' '{"checks": [{"name": "drc", "status": "fail", "seconds": 1.0,' \
	  '"figures": {"drc_violations": {"value": 1}, "drc_stock_markers": {"value": 0}},' \
	  '"notes": ["the deck ran on 1 of the die'"'"'s 156 windows; --seed draws others"]}]}' > $(DRC_TEST_DIR)/marker/report.json
	@if $(or $(PYTHON_EXE),python3) scripts/drc_windows.py --level pbf_slice --die 129.546 116.64 \
	    --draw marker=$(DRC_TEST_DIR)/marker --draw empty=$(DRC_TEST_DIR)/empty > $(DRC_TEST_DIR)/check.log 2>&1; then \
	  echo "drc-draws passed a judged marker"; exit 1; \
	elif grep -q "^FAIL drc draws: marker: drc fail with 1 judged markers" $(DRC_TEST_DIR)/check.log \
	    && grep -q "^FAIL drc draws: .*empty/report.json" $(DRC_TEST_DIR)/check.log \
	    && grep -q "marker: 1 windows" $(DRC_TEST_DIR)/check.log; then \
	  grep "^FAIL" $(DRC_TEST_DIR)/check.log; echo "drc-draws failed the marker and the missing report, as it must"; \
	else cat $(DRC_TEST_DIR)/check.log; echo "drc-draws failed for another reason"; exit 1; fi
