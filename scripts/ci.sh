#!/usr/bin/env bash
# Runs each CI step, goes on after a failure, and ends with the counts.
set -u -o pipefail
cd "$(dirname "$0")/.."

logs=build/ci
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

# A sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL; its exit code says so, and the verdict line must be there
signoff_step() {
  local config=$1 out=$2
  shift 2
  signoff run "$config" -j 4 --out "$out" "$@" || return 1
  grep -q '"verdict"' "$out/report.json"
}

step model python3 -m pytest -q model
# Release 1.6 stands as two patches of these sources: they must apply, and the copy's model tests pass
step release-1-6-patch bash -c 'make release-1-6-source && python3 -m pytest -q build/release_1_6/src/model'
# Every RTL file of the copy changed since release 1.1 against its 1.1 version
step equiv-release make release-1-6-equiv-release
step function signoff_step signoff/siaya_cr_1_6.toml build/signoff/ci_function --only lock,design,bench,mutants,coverage
step synthesis make release-1-6-synth
step cells bash -c 'make release-1-6-check-cells CHECK_NETLISTS=build/release_1_6/synth/siaya_cr.v && make release-1-6-check-cells-selftest'
step placement make release-1-6-floorplan release-1-6-place
step floorplan make release-1-6-floorplan-check
step spares bash -c 'make release-1-6-spare-reach release-1-6-spare-reach-selftest SPARE_DEF=build/release_1_6/pnr/2_place.def'
step spare-map make eco-spare-map-selftest
step resets bash -c 'make release-1-6-reset-paths && make release-1-6-reset-paths-selftest'
step equivalence make release-1-6-equiv-place
step early signoff_step signoff/siaya_cr_1_6.toml build/signoff/ci_early --early build/release_1_6/pnr/2_place.def

for name in "${failures[@]}"; do echo "failed: $name"; done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
