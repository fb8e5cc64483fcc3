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
# Release 1.5 stands as a patch of these sources: it must apply, and its model tests pass
step release-1-5-patch bash -c 'make eco-source ECO_PATCH=eco/release_1_5.patch ECO_DIR=build/ci_release_1_5 && python3 -m pytest -q build/ci_release_1_5/src/model'
# Every RTL file changed since release 1.1 against its 1.1 version
step equiv-release scripts/equiv_release.sh
step function signoff_step signoff/siaya_cr.toml build/signoff/ci_function --only lock,design,bench,mutants,coverage
step synthesis make synth
step cells bash -c 'make check-cells && make check-cells-selftest'
step placement make floorplan place
step floorplan make floorplan-check
step spares bash -c 'make spare-reach spare-reach-selftest SPARE_DEF=build/pnr/2_place.def'
step spare-map make eco-spare-map-selftest
step resets bash -c 'make reset-paths && make reset-paths-selftest'
step equivalence make equiv-place
step early signoff_step signoff/siaya_cr.toml build/signoff/ci_early --early build/pnr/2_place.def

for name in "${failures[@]}"; do echo "failed: $name"; done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
