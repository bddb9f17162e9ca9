#!/usr/bin/env bash
# ============================================================================
# check.sh  --  the project's test steps, run by make check
# ============================================================================

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/check
mkdir -p "$LOGS"

passed=0
failed=0

# step NAME COMMAND...: runs one step, logs it and counts the result
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $((SECONDS - start)) s  (log: $LOGS/$name.log)"
    tail -5 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

step model      python3 -m unittest discover -s model
step signoff    signoff run signoff/admiral.toml -j 4 --only lock,design,bench,mutants,coverage --out "$BUILD/signoff/admiral.check"
step flow       make BUILD="$BUILD" synth floorplan place
step equiv      make BUILD="$BUILD" equiv
step early      make BUILD="$BUILD" early
step floorplan  make BUILD="$BUILD" check-floorplan test-check-floorplan check-pad-order test-pad-order test-tm2-space
step netlist    make BUILD="$BUILD" scan-sim reset-sim bist-sim test-netlist-sim
step timeout    make BUILD="$BUILD" timeout-sim test-timeout-sim
step reports    make BUILD="$BUILD" test-reports test-hotspot-list
step seeds      make BUILD="$BUILD" reset-seeds test-reset-seeds
step handoff    make BUILD="$BUILD" test-check-handoff

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
