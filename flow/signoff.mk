# Sign-off of both levels from a clean checkout; see scripts/signoff.sh

SIGNOFF_DIR ?= build/signoff
# One sign-off run at a time, on every core, but no more jobs than 3 GB of
# free memory each can carry (the top's DRC and drop analysis are the largest)
SIGNOFF_CORES := $(shell nproc 2>/dev/null || echo 4)
SIGNOFF_MEM_JOBS := $(shell awk '/^MemAvailable:/ {j = int($$2 / 3145728); print (j < 1 ? 1 : j)}' /proc/meminfo 2>/dev/null || echo 4)
SIGNOFF_JOBS ?= $(shell echo $$(( $(SIGNOFF_CORES) < $(SIGNOFF_MEM_JOBS) ? $(SIGNOFF_CORES) : $(SIGNOFF_MEM_JOBS) )))
# --record writes the figures to runs/signoff.csv; --release applies the release bars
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
