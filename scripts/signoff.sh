#!/usr/bin/env bash
# ============================================================================
# signoff.sh  --  full rebuild, sign-off and own checks, run by make signoff
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# The sign-off configuration reads its layout from build/
BUILD=${BUILD:-build}
if [ "$BUILD" != build ]; then
  echo "signoff/admiral.toml reads build/, so run make signoff with BUILD=build"
  exit 1
fi

# ============================================================================
# Rebuild
# ============================================================================

# A stage reruns where its inputs changed, so a clean checkout builds all
if ! make BUILD="$BUILD" synth floorplan place cts global-route route repair gds handoff; then
  echo "FAIL  rebuild"
  exit 1
fi

# ============================================================================
# Checks
# ============================================================================

LOGS=$BUILD/signoff/steps
mkdir -p "$LOGS"

passed=0
failed=0

# step NAME COMMAND...: runs one check, logs it and counts the result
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

# The committed pad-order document must equal the one of this layout
pad_order() {
  cp doc/pad_order.rst "$LOGS/pad_order_committed.rst"
  make BUILD="$BUILD" pad-order || return 1
  if ! cmp doc/pad_order.rst "$LOGS/pad_order_committed.rst"; then
    echo "doc/pad_order.rst was out of date with the layout and is now rewritten: commit it"
    return 1
  fi
}

# Netlist simulations on the routed database, in a folder of their own
SIMULATION="NETLIST_DB=$BUILD/final/admiral.odb SIM_DIR=$BUILD/sim_final"

# A release run by default; SIGNOFF_ARGS=--record renews runs/signoff.csv
# instead, since a release compares its figures with that record
step signoff          signoff run signoff/admiral.toml -j ${SIGNOFF_JOBS:-4} ${SIGNOFF_ARGS:---release}
grep -h '^SIGNOFF ' "$LOGS/signoff.log" | tail -1
step equiv-final      make BUILD="$BUILD" equiv-final test-equiv-final
step check-floorplan  make BUILD="$BUILD" check-floorplan-final
step scan-sim         make BUILD="$BUILD" $SIMULATION scan-sim
step reset-sim        make BUILD="$BUILD" $SIMULATION reset-sim
step bist-sim         make BUILD="$BUILD" $SIMULATION bist-sim
step timeout-sim      make BUILD="$BUILD" timeout-sim
step ir-hotspots      make BUILD="$BUILD" ir-hotspots
step power-compare    make BUILD="$BUILD" power-compare
step timing-report    make BUILD="$BUILD" timing-report
step ir-report        make BUILD="$BUILD" ir-report
step fill-coupling    make BUILD="$BUILD" fill-coupling
step tm2-space        make BUILD="$BUILD" tm2-space
step pad-order        pad_order

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
