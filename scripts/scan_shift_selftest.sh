#!/usr/bin/env bash
# The scan shift check must reject three faulty copies of a good netlist, each for its own fault.
# Usage: scripts/scan_shift_selftest.sh NETLIST [FLOW_REPORT]
set -u -o pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
report=${2:-}
work=build/scan_shift/selftest
[ -s "$netlist" ] || { echo "scan-shift-selftest: FAIL, no netlist '$netlist'"; exit 2; }
mkdir -p "$work"

# fault, and the line that the check must print for it
faults=(
  "swap-links|^FAULT chain 1:"
  "tie-scd|^FAULT chain 4: no scan stage"
  "tie-sce|^chain 3: .* [1-9][0-9]* wrong$"
)

failed=0
for entry in "${faults[@]}"; do
  fault=${entry%%|*}
  expected=${entry#*|}
  copy=$work/$fault.v
  log=$work/$fault.log
  if ! python3 scripts/netlist_fault.py "$netlist" "$copy" "$fault" > "$log" 2>&1; then
    echo "scan-shift-selftest: FAIL, no $fault copy could be made"
    sed 's/^/      /' "$log"
    failed=1
    continue
  fi
  status=0
  SCAN_SHIFT_DIR=$work/$fault scripts/scan_shift.sh "$copy" $report >> "$log" 2>&1 || status=$?
  if [ $status -eq 1 ] && grep -Eq "$expected" "$log"; then
    echo "scan-shift-selftest: PASS, the check rejected $fault: $(grep -Em 1 "$expected" "$log")"
  else
    echo "scan-shift-selftest: FAIL, the check ended with $status on $fault, not 1 with '$expected' ($log)"
    failed=1
  fi
done
exit $failed
