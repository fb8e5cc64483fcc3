#!/usr/bin/env bash
# Runs every testbench run on the RTL in the four-state simulator (poppy), as tb/run.sh does in Verilator.
# Usage: tools/bench_sim.sh [TESTS [GATE_TESTS]]
# BENCH_SOURCES=DIR runs from a patched copy of the sources, with the runs of its design.json unless TESTS is
# given; BENCH_SIM_DIR is the work folder (build/bench_sim).
set -u -o pipefail
cd "$(dirname "$0")/.."

cannot_run() { echo "bench_sim: cannot run: $*"; echo "0 passed, 1 failed"; exit 2; }
command -v poppy > /dev/null || cannot_run "poppy is not on PATH"
work=$(realpath -m "${BENCH_SIM_DIR:-build/bench_sim}")
sources=${BENCH_SOURCES:-}
default_tests="workload qpsk oqpsk gaps acquire lowsnr est_edges seedlock regs resets window idle pass_abort reset_edges reset_config passes"

# PATCHED COPY
# Each entry of the copy's bench plusargs is one run, such as +test=regs,reset_config,lock_lost
if [ -n "$sources" ]; then
  [ -s "$sources/design.json" ] || cannot_run "$sources/design.json is missing"
  [ -s "$sources/tb/sim.f" ] || cannot_run "$sources/tb/sim.f is missing"
  default_tests=$(python3 - "$sources/design.json" <<'PY'
import json, sys
runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
bad = [run for run in runs if not run.startswith("+test=") or " " in run]
if bad or not runs:
    sys.exit(f"bench plusargs not of the form +test=NAMES: {bad or 'none listed'}")
print(" ".join(run[len("+test="):] for run in runs))
PY
) || cannot_run "no runs read from $sources/design.json"
  cd "$sources"
fi

tests=${1:-$default_tests}
gate_tests=${2-"reset_open idle_traffic idle_run reload"}
mkdir -p "$work"
echo "bench_sim: $(pwd), runs: $tests"

passed=0
failed=0
run_bench() {
  local top=$1 list=$2 names=$3 folder=$4
  mkdir -p "$folder"
  for test in $names; do
    log=$folder/$test.log
    poppy sim -f "$list" --top "$top" --seed 1 +test=$test +period_ns=8.333 > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      passed=$((passed + 1))
      echo "PASS  $test"
    else
      failed=$((failed + 1))
      echo "FAIL  $test  $log"
      grep -m 3 -E 'ERROR|BENCH FAIL|rror' "$log" | sed 's/^/      /'
    fi
  done
}

run_bench siaya_cr_tb tb/sim.f "$tests" "$work"

# The gate bench reads two nets inside the design, and takes tb/sim.f with its own source
# in place of the main bench.
if [ -n "$gate_tests" ]; then
  mkdir -p "$work/gate"
  sed 's#^tb/siaya_cr_tb\.sv$#tb/siaya_cr_gate_tb.sv#' tb/sim.f > "$work/gate/sim.f"
  run_bench siaya_cr_gate_tb "$work/gate/sim.f" "$gate_tests" "$work/gate"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
