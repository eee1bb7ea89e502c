# Sign-off of both levels from a clean checkout; see scripts/signoff.sh

SIGNOFF_DIR ?= build/signoff
SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff-slice signoff-top

signoff-slice:
	signoff run signoff/pbf_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/pbf_slice

signoff-top:
	signoff run signoff/pbf.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/pbf

# The line names $(MAKE), so make -n runs it as well, and every step then
# prints its commands without running them.
signoff:
	@MAKE="$(MAKE)" SIGNOFF_DRY_RUN=$(findstring n,$(firstword -$(MAKEFLAGS))) scripts/signoff.sh
