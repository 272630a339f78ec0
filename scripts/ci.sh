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

# ============================================================================
# Threads
# ============================================================================

# The layout stages to placement take four threads whatever make asks
# (flow/pnr/setup.tcl). The later ones get four too, so that CI stitches the
# chains as a default build does. The top's synthesis and early run use the
# flow's share while the partition's grid is built on one thread. One more
# thread is for the partition's early checks beside its chains, which also
# take the benches' threads once both benches are done. The benches share
# the rest, two parts to the top, whose mutants take longest, for one to
# the partition. Below seven threads the early checks run before the chains
# on the flow's share, and each bench still gets one, so CI takes six.
FLOW_THREADS=4
SIDE_THREADS=1
bench_threads=$(( THREADS - FLOW_THREADS - SIDE_THREADS ))
if (( bench_threads < 2 )); then
  SIDE_THREADS=0
  bench_threads=2
fi
TOP_JOBS=$(( (2 * bench_threads + 1) / 3 ))
STRIPE_JOBS=$(( bench_threads - TOP_JOBS ))

# ============================================================================
# Steps
# ============================================================================

# Run one step, keep its log, and write its verdict with its wall-clock and
# CPU seconds. A step that never writes a verdict counts as failed.
step() {
  local name=$1
  shift
  local TIMEFORMAT='%0R %0U %0S'
  local status real user system
  { time "$@" > "$LOGS/$name.log" 2>&1 ; } 2> "$LOGS/$name.time"
  status=$?
  read -r real user system < "$LOGS/$name.time" || true
  real=${real:-0} user=${user:-0} system=${system:-0}
  if [ $status -eq 0 ]; then
    echo "pass  $name ($real s, $(( user + system )) s CPU)" | tee "$LOGS/$name.result"
  else
    echo "FAIL  $name ($real s, $(( user + system )) s CPU), log $LOGS/$name.log" | tee "$LOGS/$name.result"
    return 1
  fi
}

# A signoff run passes on PASS, OPEN or PARTIAL, which exit 0
signoff_run() {
  local config=$1
  shift
  signoff run "$config" "$@"
}

make_flow() {
  make --no-print-directory THREADS=$FLOW_THREADS SCAN_JOBS=$FLOW_THREADS "$@"
}

# ============================================================================
# Lanes
# ============================================================================

# Lanes run beside each other, each step after those it needs. A step left
# out after a failure has no verdict, and counts as failed.
bench_lane() {
  step "bench-$1" signoff_run "signoff/fex_$1.toml" -j "$2" \
    --only lock,design,bench,coverage,mutants --out "build/signoff/ci_$1"
}

# Synthesis runs take turns (the Makefile's lock), so the top starts once
# the partition's netlist stands.
top_lane() {
  step synth-top make_flow synth-top &&
  step early-top signoff_run signoff/fex_top.toml -j 2 --early build/synth/fex_top.v --out build/signoff/ci_top_early
}

stripe_checks_lane() {
  local status=0
  step early-stripe signoff_run signoff/fex_stripe.toml -j "$1" --early build/stripe/4_1_global.odb --out build/signoff/ci_stripe_early || status=1
  step floorplan-stripe make --no-print-directory check-floorplan-stripe-global || status=1
  return $status
}

# The partition through global placement, then its early checks and its
# chains, which are stitched after the tree and shifted through
stripe_lane() {
  step synth-stripe make_flow synth-stripe || return 1
  top_lane &
  local top=$!
  local status=0
  if ! step place-stripe make_flow ci-place; then
    status=1
  elif (( SIDE_THREADS )); then
    local jobs=$SIDE_THREADS
    if [ -f "$LOGS/bench-top.result" ] && [ -f "$LOGS/bench-stripe.result" ]; then
      jobs=$(( SIDE_THREADS + bench_threads ))
    fi
    stripe_checks_lane $jobs &
    local checks=$!
    step scan-stripe make_flow ci-scan || status=1
    wait $checks || status=1
  else
    stripe_checks_lane $FLOW_THREADS || status=1
    step scan-stripe make_flow ci-scan || status=1
  fi
  wait $top || status=1
  step no-256x128 python3 scripts/check_no_256x128.py build/synth/fex_stripe.v build/stripe/5_2_stitch.v build/synth/fex_top.v || status=1
  return $status
}

# ============================================================================
# Run
# ============================================================================

start=$SECONDS
echo "threads: $THREADS (flow $FLOW_THREADS, benches $TOP_JOBS for the top and $STRIPE_JOBS for the partition)"

bench_lane top "$TOP_JOBS" &
bench_lane stripe "$STRIPE_JOBS" &
stripe_lane &

step design-json python3 scripts/write_design_json.py --check
step shape-filter make --no-print-directory test-shapes
step four-state bash scripts/four_state.sh
step lane-count bash scripts/check_lane_count.sh

wait

# ============================================================================
# Results
# ============================================================================

steps=(design-json shape-filter four-state lane-count synth-stripe place-stripe scan-stripe
       early-stripe floorplan-stripe synth-top early-top no-256x128 bench-stripe bench-top)
failed=()
echo
for name in "${steps[@]}"; do
  if [ ! -f "$LOGS/$name.result" ]; then
    echo "FAIL  $name (not run, after an earlier step of its lane failed)"
    failed+=("$name")
  elif ! grep -q "^pass" "$LOGS/$name.result"; then
    cat "$LOGS/$name.result"
    tail -25 "$LOGS/$name.log"
    failed+=("$name")
  else
    cat "$LOGS/$name.result"
  fi
done
echo "total: $(( SECONDS - start )) s"

if [ ${#failed[@]} -ne 0 ]; then
  echo "CI FAIL: ${failed[*]}"
  exit 1
fi
echo "CI PASS"
