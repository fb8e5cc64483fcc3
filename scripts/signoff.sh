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
# A failed build stops here: nothing after it could be judged.
step build make tech synth floorplan place cts route finish gds handoff
if [ "$failed" -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# SIGN-OFF COMMAND
# RELEASE=1 signs off with the release bars
step signoff signoff run signoff/siaya_cr.toml -j 6 ${RELEASE:+--release}

# OWN CHECKS
# On the final routed database
step lockstep make lockstep
step equiv-release make equiv-release
step equiv-release-selftest make equiv-release-selftest
step cells make check-cells CHECK_NETLISTS="build/synth/siaya_cr.v build/pnr/final.v"
step cells-selftest make check-cells-selftest
step equivalence make equiv-final
step floorplan make floorplan-check
step reset-paths bash -c "make reset-paths RESET_NETLIST=build/pnr/final.v && make reset-paths-selftest RESET_NETLIST=build/pnr/final.v"
step clocks make clock-report
step scan-shift make scan-shift NETLIST=build/pnr/final.v
step reset-x make xcheck NETLIST=build/pnr/final.v
step rc-correlation make rc-correlation
step gap-crossings make gap-crossings
step gap-crossings-selftest make gap-crossings-selftest
step spare-reach make spare-reach
step spare-reach-selftest make spare-reach-selftest
step eco-spare-map-selftest make eco-spare-map-selftest
step stage-margins make stage-margins
step worst-paths make worst-paths
step pictures make layout-image
step handoff-check make handoff-check
step lib-arcs make lib-arcs
step handoff-selftest make handoff-check-selftest
step lef-pins make lef-pins
step lef-pins-selftest make lef-pins-selftest
# Power takes the nominal extraction that the margin step leaves behind
step idle-power make idle-power POWER_SPEF=build/stage_margins/final_nominal.spef
step breakdown make breakdown

for name in "${failures[@]}"; do echo "failed: $name"; done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
