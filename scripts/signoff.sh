#!/usr/bin/env bash
# Both levels from the sources to GDS and views, then both sign-off runs and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

MAKE="${MAKE:-make}"
DRY_RUN="${SIGNOFF_DRY_RUN:-}"
LOG_DIR="${SIGNOFF_LOG_DIR:-build/signoff/steps}"
results=()
passed=0
failed=0
skipped=0
stopped=""

# Under make -n every step only prints its commands, to the terminal
step() {
  local name="$1"
  shift
  local start=$SECONDS
  local status=0
  echo "== $name"
  if [ -n "$stopped" ]; then
    results+=("$name|not run|$stopped failed")
    skipped=$((skipped + 1))
    return 1
  fi
  if [ -n "$DRY_RUN" ]; then
    "$@" || status=$?
  else
    mkdir -p "$LOG_DIR"
    "$@" > "$LOG_DIR/$name.log" 2>&1 || status=$?
  fi
  local took=$((SECONDS - start))
  if [ "$status" -eq 0 ]; then
    results+=("$name|passed|${took} s")
    passed=$((passed + 1))
    return 0
  fi
  failed=$((failed + 1))
  results+=("$name|FAILED|${took} s, exit $status")
  if [ -z "$DRY_RUN" ]; then
    tail -15 "$LOG_DIR/$name.log" | sed 's/^/   | /'
  fi
  return 1
}

# Build steps: each needs the one before it, so the first failure stops them
build() {
  step "$@" || stopped="${stopped:-$1}"
}

build tech "$MAKE" tech
build synth-slice "$MAKE" synth-slice
build layout-slice "$MAKE" gds-slice
build views-slice "$MAKE" views-slice
build synth-top "$MAKE" synth-top SYNTH_TOP_FOLLOWS_VIEW=1
build layout-top "$MAKE" gds-top
build views-top "$MAKE" views-top
build views "$MAKE" views

# Checks: none runs on a build that stopped, and each runs whatever the others find
for check in signoff-slice signoff-top scan-sim xcheck vt-mix floorplan-figures size flat-timing \
  views-check views-check-test crosstalk; do
  step "$check" "$MAKE" "$check"
done

echo
echo "Sign-off summary${DRY_RUN:+ (make -n: commands printed, nothing run)}"
for result in "${results[@]}"; do
  IFS='|' read -r name verdict detail <<< "$result"
  printf '  %-18s %-8s %s\n' "$name" "$verdict" "$detail"
done
if [ -z "$DRY_RUN" ]; then
  echo "  logs in $LOG_DIR, sign-off reports in build/signoff/pbf_slice and build/signoff/pbf"
fi
echo "signoff: $passed passed, $failed failed, $skipped not run"
[ "$failed" -eq 0 ] && [ "$skipped" -eq 0 ]
