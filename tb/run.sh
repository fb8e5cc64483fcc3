#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${TB_BUILD:-/var/cache/siaya_cr/tb_build}
period=${PERIOD_NS:-8.333}
tests=${TESTS:-"workload qpsk oqpsk gaps acquire lowsnr est_edges seedlock regs resets window idle pass_abort reset_edges reset_config passes"}
mkdir -p "$build/logs"

if ! verilator --binary --timing -Wno-fatal -j 4 --top-module siaya_cr_tb \
     -Mdir "$build" -o siaya_cr_tb -f tb/sim.f > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "0 passed, $(echo $tests | wc -w) failed"
  exit 1
fi

passed=0
failed=0
for test in $tests; do
  log="$build/logs/$test.log"
  start=$(date +%s%N)
  "$build/siaya_cr_tb" +test=$test +period_ns=$period > "$log" 2>&1
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-12s %6d ms\n' "$test" "$milliseconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-12s %6d ms  %s\n' "$test" "$milliseconds" "$log"
    grep -m 5 -E 'ERROR|BENCH FAIL' "$log" | sed 's/^/      /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
