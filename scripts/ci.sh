#!/usr/bin/env bash
# Checks run on every landing; the last line counts the steps that passed and failed
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS="${JOBS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -15 "$log" | sed 's/^/   | /'
  fi
}

mkdir -p build/ci

# Libraries without SLVT
step tech make tech tech-test

# Testbench on the RTL, coverage and mutants
step function signoff run signoff/pbf.toml -j "$JOBS" --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# The same runs in the four-state simulator, and its refusal of a failing run
step sim make sim sim-test

# Slice through global placement, with the flow's own stops on unmatched
# constraints, unconstrained endpoints, illegal macros and open supplies
step synth-slice make synth-slice
step global-slice make -f tools/pnr.mk global-slice
step eq-slice make eq-slice EQ_SCAN=1 EQ_SLICE_NETLIST=build/pbf_slice/4_2_scan.v
step floorplan-slice make -f tools/pnr.mk check-floorplan-slice check-floorplan-test CHECK_SLICE_DEF=build/pbf_slice/4_2_scan.def
step early-slice make early-slice EARLY_SLICE=build/pbf_slice/4_2_scan.def

# Slice views, so that the top's early run judges paths into the slices
step views-slice make views-slice
step synth-top make synth-top
step early-top make early-top

# Ports of both synthesized netlists against the interface's tables, and the
# check's refusal of faulty ports
step ports make ports ports-test

# The project's own checks on the RTL and the placed slice, each with its
# refusal of a faulty input
step xcheck make xcheck xcheck-test
step scan-slice make scan-sim-slice scan-sim-test
step vt-mix make vt-mix vt-mix-test
step figures-slice make floorplan-figures floorplan-figures-test-slice FIGURES_TOP_DEF=
step flat-timing-test make flat-timing-test
step crosstalk-test make crosstalk-test
step drc-draws-test make drc-draws-test

# Cells and Vt mix of both levels, and the check's own refusal of an SLVT cell
step size make size size-test

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
