#!/usr/bin/env bash
# The idle power check must reject a run whose idle and workload windows are swapped, with a ratio far over
# its limit. The windows come from the last make idle-power on the same netlist, which runs first when missing.
# Usage: scripts/idle_power_selftest.sh NETLIST LAYOUT_DEF [SPEF]     (POWER_DIR: as make idle-power)
set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "idle-power-selftest: FAIL, $*"
  exit 1
}

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: scripts/idle_power_selftest.sh NETLIST LAYOUT_DEF [SPEF]"
netlist=$1
layout=$2
spef=${3:-}
work=${POWER_DIR:-build/power}
selftest=$work/selftest
mkdir -p "$selftest"

# WINDOWS
# The check stamps its windows with the netlist's digest; windows of another netlist are counted again
fresh() {
  [ -s "$work/workload.saif" ] && [ -s "$work/idle.saif" ] &&
    [ "$(cat "$work/windows.sha" 2>/dev/null)" = "$(sha256sum < "$netlist")" ]
}
[ -s "$netlist" ] || fail "missing $netlist"
if ! fresh; then
  echo "idle-power-selftest: no windows of $netlist yet, running the check first"
  scripts/idle_power.sh "$netlist" "$layout" $spef > "$selftest/check.log" 2>&1 || true
  fresh || fail "the check counted no windows of $netlist, see $selftest/check.log"
fi

# SWAPPED WINDOWS
status=0
POWER_LAYOUT=$layout POWER_SPEF=$spef WORKLOAD_SAIF=$work/idle.saif IDLE_SAIF=$work/workload.saif \
  POWER_SCOPE=siaya_cr_power/bench/dut POWER_REPORT=$selftest/idle_power.txt \
  openroad -no_init -exit scripts/idle_power.tcl > "$selftest/swapped.log" 2>&1 || status=$?
verdict=$(grep -m 1 '^POWER FAIL: idle standard-cell power is' "$selftest/swapped.log")
ratio=$(echo "$verdict" | sed -n 's/.* is \([0-9.]*\)% of the workload.*/\1/p')
# A swap that only just fails would not show the check telling the windows apart
if [ $status -ne 0 ] && [ -n "$ratio" ] && awk -v ratio="$ratio" 'BEGIN { exit !(ratio > 100) }'; then
  echo "idle-power-selftest: PASS, the check rejected the swapped windows: ${verdict#POWER FAIL: }"
else
  fail "the check ended with $status on the swapped windows, not a ratio over 100% ($selftest/swapped.log)"
fi
