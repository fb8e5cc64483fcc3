#!/usr/bin/env bash
# Rebuilds every result from the checkout, runs the sign-off command and the project's own checks, for release
# 1.4 and then for release 1.5, its metal-only ECO.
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

# RELEASE 1.5
# The metal-only ECO of eco/release_1_5.patch on the 1.4 database, in build/release_1_5. A failed build stops
# this part alone. Lockstep against 1.1 is left out, because 1.5 reads ID and STATUS differently on purpose.
# The self-tests whose bad inputs are fixed files (cells, release proofs, spare mapping) run in the 1.4 part
# alone.
before=$failed
step 1.5-build make release-1-5
if [ "$failed" -eq "$before" ]; then
  step 1.5-signoff signoff run signoff/siaya_cr_1_5.toml -j 6 ${RELEASE:+--release}
  step 1.5-equiv-release make release-1-5-equiv-release
  step 1.5-cells make release-1-5-cells
  step 1.5-equivalence make release-1-5-equivalence
  step 1.5-floorplan make release-1-5-floorplan
  step 1.5-reset-paths make release-1-5-reset-paths
  step 1.5-clocks make release-1-5-clocks
  step 1.5-scan-shift make release-1-5-scan-shift
  step 1.5-reset-x make release-1-5-reset-x
  step 1.5-bench-sim make release-1-5-bench-sim
  step 1.5-rc-correlation make release-1-5-rc-correlation
  step 1.5-guides-selftest make release-1-5-guides-selftest
  step 1.5-gap-crossings make release-1-5-gap-crossings
  step 1.5-gap-crossings-selftest make release-1-5-gap-crossings-selftest
  step 1.5-spare-reach make release-1-5-spare-reach
  step 1.5-spare-reach-selftest make release-1-5-spare-reach-selftest
  step 1.5-spares make release-1-5-spares
  step 1.5-spares-selftest make release-1-5-spares-selftest
  step 1.5-stage-margins make release-1-5-stage-margins
  step 1.5-worst-paths make release-1-5-worst-paths
  step 1.5-pictures make release-1-5-pictures
  step 1.5-handoff-check make release-1-5-handoff-check
  step 1.5-lib-arcs make release-1-5-lib-arcs
  step 1.5-handoff-selftest make release-1-5-handoff-selftest
  step 1.5-lef-pins make release-1-5-lef-pins
  step 1.5-lef-pins-selftest make release-1-5-lef-pins-selftest
  step 1.5-masks make release-1-5-masks
  step 1.5-masks-selftest make release-1-5-masks-selftest
  # Power takes the nominal extraction of the margin step, as for 1.4
  step 1.5-idle-power make release-1-5-idle-power
  step 1.5-breakdown make release-1-5-breakdown
else
  echo "release 1.5 was not built: its sign-off and checks did not run"
fi

for name in "${failures[@]}"; do echo "failed: $name"; done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
