# Early sign-off of each level's constraints, and the size of each netlist

EARLY_SLICE ?= build/pbf_slice/synth/pbf_slice.v
EARLY_TOP ?= build/pbf/synth/pbf.v

.PHONY: early early-slice early-top size size-test

early: early-slice early-top

early-slice: $(EARLY_SLICE)
	signoff run signoff/pbf_slice.toml -j 4 --early $(EARLY_SLICE) --out build/signoff/pbf_slice.early

early-top: $(EARLY_TOP)
	signoff run signoff/pbf.toml -j 4 --early $(EARLY_TOP) --out build/signoff/pbf.early

# Cells and threshold-voltage mix against the estimates. Any SLVT cell, or an
# RVT share under the floor, fails.
size: build/pbf_slice/synth/pbf_slice.v build/pbf/synth/pbf.v
	python3 scripts/size_report.py build/pbf_slice/synth/pbf_slice.v --json build/pbf_slice/synth/size.json
	python3 scripts/size_report.py build/pbf/synth/pbf.v --json build/pbf/synth/size.json

# The size check must refuse a netlist that holds an SLVT cell
size-test:
	@if python3 scripts/size_report.py tests/cases/size_slvt.v > build/size_test.log 2>&1; then \
	  echo "size_report passed a netlist with an SLVT cell"; exit 1; \
	else grep -m2 -i slvt build/size_test.log; echo "size_report refused the SLVT cell, as it must"; fi
