#!/usr/bin/env bash
# Rebuilds release 1.6 from the checkout, runs the sign-off command and the project's own checks on it.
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
# The patched copy, its synthesis and the whole flow in build/release_1_6. A failed build stops here: nothing
# after it could be judged.
release=build/release_1_6
step build make release-1-6
if [ "$failed" -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# SIGN-OFF COMMAND
# RELEASE=1 signs off with the release bars
step signoff signoff run signoff/siaya_cr_1_6.toml -j 6 ${RELEASE:+--release}

# OWN CHECKS
# On the final routed database. Lockstep against 1.1 does not apply, because 1.6 reads ID and STATUS, and ends
# runs whose input stops just after the last sample, differently on purpose.
step equiv-release make release-1-6-equiv-release
step equiv-release-selftest make equiv-release-selftest
step cells make release-1-6-check-cells CHECK_NETLISTS="$release/synth/siaya_cr.v $release/pnr/final.v"
step cells-selftest make release-1-6-check-cells-selftest
step equivalence make release-1-6-equiv-final
step floorplan make release-1-6-floorplan-check
step reset-paths make release-1-6-reset-paths release-1-6-reset-paths-selftest RESET_NETLIST=$release/pnr/final.v
step clocks make release-1-6-clock-report
step scan-shift make release-1-6-scan-shift NETLIST=$release/pnr/final.v
step reset-x make release-1-6-xcheck NETLIST=$release/pnr/final.v
step bench-sim make release-1-6-bench-sim
step rc-correlation make release-1-6-rc-correlation
step gap-crossings make release-1-6-gap-crossings
step gap-crossings-selftest make release-1-6-gap-crossings-selftest
step spare-reach make release-1-6-spare-reach
step spare-reach-selftest make release-1-6-spare-reach-selftest
step eco-spare-map-selftest make eco-spare-map-selftest
step stage-margins make release-1-6-stage-margins
step worst-paths make release-1-6-worst-paths
step pictures make release-1-6-layout-image
step handoff-check make release-1-6-handoff-check
step lib-arcs make release-1-6-lib-arcs
step handoff-selftest make release-1-6-handoff-check-selftest
step lef-pins make release-1-6-lef-pins
step lef-pins-selftest make release-1-6-lef-pins-selftest
# Power takes the nominal extraction that the margin step leaves behind
step idle-power make release-1-6-idle-power POWER_SPEF=$release/stage_margins/final_nominal.spef
step breakdown make release-1-6-breakdown

for name in "${failures[@]}"; do echo "failed: $name"; done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
