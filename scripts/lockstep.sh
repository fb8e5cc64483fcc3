#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

release=${LOCKSTEP_RELEASE:-8525cf3}
tree=${LOCKSTEP_TREE:-.}
work=${LOCKSTEP_DIR:-build/lockstep}
top=siaya_cr_tb
passed=0
failed=0

# RUN LIST
# Every plusargs entry of the bench in design.json, unless LOCKSTEP_RUNS names some
if [ -n "${LOCKSTEP_RUNS:-}" ]; then
  runs=$LOCKSTEP_RUNS
else
  runs=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$tree/design.json") || runs=""
fi
run_count=$(echo $runs | wc -w)
cannot_run() {
  echo "lockstep: cannot run: $*"
  echo "0 passed, $(( run_count > 0 ? run_count : 1 )) failed"
  exit 2
}
[ "$run_count" -gt 0 ] || cannot_run "no bench plusargs in design.json"
git cat-file -e "$release^{commit}" 2> /dev/null || cannot_run "commit $release is not in this repository"
command -v verilator > /dev/null || cannot_run "verilator is not on PATH"
[ -n "${PDK_ROOT:-}" ] || cannot_run "PDK_ROOT is not set"

# SOURCES
rm -rf "$work/prev" "$work/next" "$work/obj" "$work/logs" "$work/lockstep.f"
mkdir -p "$work/logs"
python3 scripts/lockstep_rtl.py --commit "$release" --tree "$tree" --file-list "$tree/tb/sim.f" --out "$work" \
  || cannot_run "the two RTL copies could not be made"

# BUILD
start=$(date +%s)
if ! verilator --binary --timing --assert -Wno-fatal -j 4 --top-module $top \
     -Mdir "$work/obj" -o $top -f "$work/lockstep.f" > "$work/build.log" 2>&1; then
  grep -m 20 '%Error' "$work/build.log"
  cannot_run "the build failed ($work/build.log)"
fi
echo "lockstep: built in $(( $(date +%s) - start )) s"

# RUNS
for plusarg in $runs; do
  name=${plusarg#+test=}
  log=$work/logs/${name//,/_}.log
  start=$(date +%s%N)
  "$work/obj/$top" $plusarg ${LOCKSTEP_PLUSARGS:-} > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  bench=$(grep -Em 1 '^BENCH (PASS|FAIL)' "$log")
  lockstep=$(grep -Em 1 '^LOCKSTEP (PASS|FAIL)' "$log")
  if [ $status -eq 0 ] && [ "$bench" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" \
     && [[ $lockstep == "LOCKSTEP PASS"* ]]; then
    passed=$((passed + 1))
    printf 'PASS  %-36s %7d ms  %s\n' "$name" "$milliseconds" "$lockstep"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-36s %7d ms  %s\n' "$name" "$milliseconds" "$log"
    echo "      exit $status, ${bench:-no bench verdict}, ${lockstep:-no lockstep verdict}"
    grep -m 5 -E '^(ERROR|LOCKSTEP DIFF)' "$log" | sed 's/^/      /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
