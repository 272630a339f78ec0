#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift simulation through every scan chain of a netlist
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON:-python3}
work=/var/cache/fex-scan/run
timeout_seconds=${SCAN_TIMEOUT:-900}
jobs=${SCAN_JOBS:-$(nproc)}
prepare=()

fail() {
  echo "scan: $*"
  echo "SCAN FAIL"
  exit 1
}

while [ "$#" -gt 0 ]; do
  case $1 in
    --netlist)
      [ -n "${2:-}" ] || fail "$1 needs a file"
      [ -f "$2" ] || fail "netlist $2 missing"
      prepare+=(--netlist "$2"); shift 2 ;;
    --chains|--partition-chains)
      if [ -n "${2:-}" ]; then
        [ -f "$2" ] || fail "chain file $2 missing"
        prepare+=("$1" "$2")
      fi
      shift 2 ;;
    --top)
      prepare+=(--top "$2"); shift 2 ;;
    --work)
      work=$2; shift 2 ;;
    *)
      fail "unknown option $1" ;;
  esac
done

for tool in "$python" iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ "${#prepare[@]}" -gt 0 ] || fail "no netlist given"

# ============================================================================
# Trace and shift views
# ============================================================================

start=$(date +%s)
mkdir -p "$work"
rm -rf "$work"/chain_* "$work"/cells.v "$work"/pattern.mem "$work"/plan.json "$work"/report.txt
"$python" "$root/scripts/scan_shift.py" prepare "${prepare[@]}" \
  --liberty-dir "$flow_home/platforms/asap7/lib/NLDM" --work "$work" \
  || fail "trace or shift view failed"

# ============================================================================
# Simulation
# ============================================================================

# Each chain is simulated alone on its own cone, all chains at once. Every
# run writes its exit status to sim.rc, 124 on a time-out.
simulate() {
  local folder=$1
  cd "$folder" || exit 1
  if ! iverilog -g2005 -o shift.vvp -s scan_shift_tb scan_shift_tb.v shift_netlist.v ../cells.v \
       > compile.log 2>&1; then
    echo "compile" > sim.rc
    return
  fi
  timeout "$timeout_seconds" vvp -n shift.vvp > sim.log 2>&1
  echo $? > sim.rc
}
export -f simulate
export timeout_seconds

ls -d "$work"/chain_* | xargs -P "$jobs" -I {} bash -c 'simulate {}'
echo "scan: trace and simulation took $(( $(date +%s) - start )) s"

# ============================================================================
# Result
# ============================================================================

"$python" "$root/scripts/scan_shift.py" check --work "$work" | tee "$work/report.txt"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -qx "SCAN PASS" "$work/report.txt"; then
  grep -qx "SCAN FAIL" "$work/report.txt" || echo "SCAN FAIL"
  exit 1
fi
