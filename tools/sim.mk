# Testbench runs in the four-state simulator Poppy, beside the sign-off
# command's two-state Verilator runs

POPPY ?= poppy
SIM_THREADS ?= 2
SIM_DIR := build/sim
SIM_RUNS ?= tb/runs.txt

.PHONY: sim sim-test

# The file list follows design.json: the RTL, then the SRAM and clock-gate
# models, then the bench's own files.
$(SIM_DIR)/files.f: design.json
	@mkdir -p $(SIM_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); \
	  print("\n".join(d["files"] + ["tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"] + d["bench"]["files"]))' > $@

# Every run of $(SIM_RUNS) must print BENCH PASS and no BENCH FAIL; the
# simulator's own closing warnings may follow it. A run listed in
# $(SIM_MISSES) with its reason is a known miss: it must fail, and once it
# passes its row must go.
SIM_MISSES ?= tb/misses.txt

sim: $(SIM_DIR)/files.f
	@status=0; number=0; \
	while read -r line; do \
	  case "$$line" in ''|'#'*) continue ;; esac; \
	  number=$$((number + 1)); \
	  log=$(SIM_DIR)/run$$number.log; \
	  $(POPPY) sim -f $(SIM_DIR)/files.f --top pbf_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
	    $$line +period_ns=1.111 > $$log 2>&1; \
	  code=$$?; \
	  listed=$$(test -f $(SIM_MISSES) && grep -F -x -c -e "$$line" <(cut -d'|' -f1 $(SIM_MISSES) | sed 's/ *$$//')); \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    if [ "$$listed" = 1 ]; then echo "FAIL  $$line passes but is listed in $(SIM_MISSES)"; status=1; \
	    else echo "pass  $$line"; fi; \
	  elif [ "$$listed" = 1 ]; then \
	    echo "miss  $$line (listed in $(SIM_MISSES); see $$log)"; \
	  else \
	    echo "FAIL  $$line (see $$log)"; status=1; \
	  fi; \
	done < $(SIM_RUNS); \
	exit $$status

# The judgement must refuse a run that fails, and a listed miss that passes
sim-test: $(SIM_DIR)/files.f
	@printf '+test=no_such_test\n' > $(SIM_DIR)/bad_runs.txt
	@if $(MAKE) --no-print-directory sim SIM_RUNS=$(SIM_DIR)/bad_runs.txt > $(SIM_DIR)/bad_runs.log 2>&1; then \
	  echo "sim passed a failing run"; exit 1; \
	else grep FAIL $(SIM_DIR)/bad_runs.log | head -1; echo "sim refused the failing run, as it must"; fi
	@printf '+test=latency +seed=2\n' > $(SIM_DIR)/listed_runs.txt
	@printf '+test=latency +seed=2 | a run that passes\n' > $(SIM_DIR)/listed_misses.txt
	@if $(MAKE) --no-print-directory sim SIM_RUNS=$(SIM_DIR)/listed_runs.txt SIM_MISSES=$(SIM_DIR)/listed_misses.txt \
	    > $(SIM_DIR)/listed_runs.log 2>&1; then \
	  echo "sim passed a listed miss that passes"; exit 1; \
	else grep FAIL $(SIM_DIR)/listed_runs.log | head -1; echo "sim refused the listed miss that passes, as it must"; fi
