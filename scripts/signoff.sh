#!/usr/bin/env bash
# Rebuilds every result from the checkout, runs the sign-off command and the project's own checks.
set -u -o pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_steps
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# LAYOUT TO GDS
# Release 1.0 first, then the ECO of release 1.1 on its routed database. A failed build stops here: nothing
# after it could be judged.
step build make tech synth floorplan place cts route finish gds handoff
step eco make eco-source eco-synth eco-edits eco eco-gds eco-handoff
if [ "$failed" -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# SIGN-OFF COMMAND
step signoff signoff run signoff/siaya_cr.toml -j 6
# RELEASE=1 signs off the ECO, the final routed database, with the release bars
step signoff-eco signoff run signoff/siaya_cr_eco.toml -j 6 ${RELEASE:+--release}

# OWN CHECKS
# On the ECO's database, the final routed database of release 1.1. The committed frozen exceptions must be
# the ones that this ECO run reports.
eco=build/eco/pnr
step frozen-list bash -c "python3 scripts/eco_frozen.py $eco/reports/eco_changes.rpt build/eco/frozen.toml \
  && diff signoff/siaya_cr_eco_frozen.toml build/eco/frozen.toml"
step cells make check-cells CHECK_NETLISTS="build/synth/siaya_cr.v build/pnr/final.v build/eco/synth/siaya_cr.v $eco/final.v"
step cells-selftest make check-cells-selftest
step equivalence make eco-equiv
step floorplan bash -c "make floorplan-check && make eco-floorplan-check"
step reset-paths bash -c "make reset-paths RESET_NETLIST=$eco/final.v && make reset-paths-selftest RESET_NETLIST=$eco/final.v"
step clocks make eco-clock-report
step scan-shift make scan-shift NETLIST=$eco/final.v
step reset-x make xcheck NETLIST=$eco/final.v
step rc-correlation make rc-correlation ROUTED_DATABASE=$eco/final.odb ROUTED_DEF=$eco/final.def
step stage-margins make stage-margins FINAL_DEF=$eco/final.def
step worst-paths make eco-worst-paths
step pictures bash -c "make layout-image && make eco-layout-image"
step handoff-check make eco-handoff-check
step handoff-selftest make eco-handoff-check-selftest
# Power takes the nominal extraction that the margin step leaves behind, and the patched bench
step idle-power make idle-power POWER_NETLIST=$eco/final.v POWER_LAYOUT=$eco/final.def \
  POWER_SPEF=build/stage_margins/final_nominal.spef POWER_BENCH=build/eco/src/tb/siaya_cr_tb.sv

for name in "${failures[@]}"; do echo "failed: $name"; done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
