#!/usr/bin/env bash
# Runs every testbench run on the RTL in the four-state simulator (poppy), as tb/run.sh does in Verilator.
# Usage: tools/bench_sim.sh [TESTS]
set -u -o pipefail
cd "$(dirname "$0")/.."

tests=${1:-"workload qpsk oqpsk gaps acquire lowsnr est_edges seedlock regs resets window idle pass_abort reset_edges reset_config passes"}
work=build/bench_sim
mkdir -p "$work"
command -v poppy > /dev/null || { echo "bench_sim: cannot run: poppy is not on PATH"; echo "0 passed, 1 failed"; exit 2; }

passed=0
failed=0
for test in $tests; do
  log=$work/$test.log
  poppy sim -f tb/sim.f --top siaya_cr_tb --seed 1 +test=$test +period_ns=8.333 > "$log" 2>&1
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
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
