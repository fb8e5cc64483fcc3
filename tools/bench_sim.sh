#!/usr/bin/env bash
# Runs every testbench run on the RTL in the four-state simulator (poppy), as tb/run.sh does in Verilator.
# Usage: tools/bench_sim.sh [TESTS [GATE_TESTS]]
set -u -o pipefail
cd "$(dirname "$0")/.."

tests=${1:-"workload qpsk oqpsk gaps acquire lowsnr est_edges seedlock regs resets window idle pass_abort reset_edges reset_config passes"}
gate_tests=${2-"reset_open idle_traffic idle_run reload"}
work=build/bench_sim
mkdir -p "$work"
command -v poppy > /dev/null || { echo "bench_sim: cannot run: poppy is not on PATH"; echo "0 passed, 1 failed"; exit 2; }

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
