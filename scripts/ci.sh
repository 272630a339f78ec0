#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration checks of both levels
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

failed=()

# Run one step, keep its log, and remember a failure without stopping the rest
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "pass  $name ($(( $(date +%s) - start )) s)"
  else
    echo "FAIL  $name ($(( $(date +%s) - start )) s), log $LOGS/$name.log"
    tail -25 "$LOGS/$name.log"
    failed+=("$name")
  fi
}

# A signoff run passes on PASS, OPEN or PARTIAL, which exit 0
signoff_run() {
  local config=$1
  shift
  signoff run "$config" "$@"
}

# ============================================================================
# Sources
# ============================================================================

step design-json python3 scripts/write_design_json.py --check
step shape-filter make --no-print-directory test-shapes
step four-state bash scripts/four_state.sh

# ============================================================================
# Function, in the background while the flow runs
# ============================================================================

step_background() {
  local name=$1
  shift
  ( step "$name" "$@" ) > "$LOGS/$name.summary" 2>&1 &
  echo $! > "$LOGS/$name.pid"
}

step_background bench-stripe signoff_run signoff/fex_stripe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_stripe
step_background bench-top signoff_run signoff/fex_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top

# ============================================================================
# Flow through global placement of the partition, its stitched chains, and
# the top's netlist
# ============================================================================

step place-stripe make --no-print-directory THREADS="$THREADS" ci-place
step scan-stripe make --no-print-directory THREADS="$THREADS" ci-scan
step synth-top make --no-print-directory THREADS="$THREADS" synth-top
step early-stripe signoff_run signoff/fex_stripe.toml --early build/stripe/4_1_global.odb --out build/signoff/ci_stripe_early
step floorplan-stripe make --no-print-directory check-floorplan-stripe-global
step early-top signoff_run signoff/fex_top.toml --early build/synth/fex_top.v --out build/signoff/ci_top_early

# ============================================================================
# Results
# ============================================================================

for name in bench-stripe bench-top; do
  wait "$(cat "$LOGS/$name.pid")" || true
  cat "$LOGS/$name.summary"
  grep -q "^pass" "$LOGS/$name.summary" || failed+=("$name")
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "CI FAIL: ${failed[*]}"
  exit 1
fi
echo "CI PASS"
