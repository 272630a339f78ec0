#!/usr/bin/env bash
# ============================================================================
# check_lane_count.sh : partition elaborates at LANES = 5 only
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${LANE_CHECK_DIR:-$root/build/lane_count}
mkdir -p "$work"

sources=("$root"/tb/fex_bench_probe.sv "$rtl"/common/*.sv "$rtl"/stripe/*.sv
         "$root"/tb/models/ICGx1_ASAP7_75t_R.sv "$root"/tb/models/fakeram_256x64.sv)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "LANE COUNT FAIL missing source $file"
    exit 1
  fi
done

# ============================================================================
# Elaboration
# ============================================================================

# Verilator elaborates as the bench does. The built count must pass, and
# every other count that the parameter's range allows must stop on the
# describer's own message.
status=0
for lanes in 5 4 8; do
  log=$work/lanes_$lanes.log
  verilator --lint-only -Wno-lint -Wno-style --top-module fex_stripe -GLANES=$lanes "${sources[@]}" > "$log" 2>&1
  result=$?
  if [ "$lanes" -eq 5 ]; then
    if [ $result -eq 0 ]; then
      echo "lanes 5: elaborates"
    else
      echo "lanes 5: stops, log $log"
      status=1
    fi
  elif [ $result -ne 0 ] && grep -q "built for LANES = 5, not $lanes" "$log"; then
    echo "lanes $lanes: stops on the lane count"
  else
    echo "lanes $lanes: not stopped on the lane count (exit $result), log $log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "LANE COUNT PASS"
else
  echo "LANE COUNT FAIL"
fi
exit $status
