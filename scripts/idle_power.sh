#!/usr/bin/env bash
# Idle standard-cell power against the sustained workload, on one netlist with its layout.
# The bench's workload and idle runs play on the netlist in Verilator, a harness around the unchanged bench
# counts each window's activity, written as SAIF, and OpenROAD prices both windows at the typical corner.
# Usage: scripts/idle_power.sh NETLIST LAYOUT_DEF [SPEF]     (POWER_DIR: work folder, default build/power;
# POWER_BENCH: the bench, default tb/siaya_cr_tb.sv)
set -eu -o pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: scripts/idle_power.sh NETLIST LAYOUT_DEF [SPEF]"
netlist=$1
layout=$2
spef=${3:-}
for file in "$netlist" "$layout" $spef; do
  [ -f "$file" ] || fail "missing $file"
done
work=${POWER_DIR:-build/power}
mkdir -p "$work"

# CELL MODELS
# From the typical Liberty; it has no function for the clock gate, whose bench model stands in
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "cell models: see $work/cells.log"
python3 scripts/power_activity.py netlist "$netlist" "$work/netlist.v" "$work/nets.tsv" "$work/activity.sv"

cat > "$work/gate.f" <<EOF
-DFUNCTIONAL
$work/cells.v
tb/kit_models/sg13g2_slgcp_1.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$work/netlist.v
${POWER_BENCH:-tb/siaya_cr_tb.sv}
scripts/power_harness.sv
$work/activity.sv
scripts/power_activity.cpp
EOF

# SIMULATOR
# A build takes minutes, so it is kept while its inputs are unchanged. -fno-localize avoids an internal
# error of Verilator 5.046 on the bench. On one file of the release 1.6 bench the compiler had not ended after
# 90 minutes at its default -Os nor after an hour at -O1, and the whole run takes under half an hour at -O0.
options="--binary -j 4 --timing -fno-localize -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
  --x-initial unique --x-assign unique --top-module siaya_cr_power
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0"
digest=$( (echo "$options"; grep -v '^-' "$work/gate.f" | xargs cat) | sha256sum)
if [ ! -x "$work/sim/siaya_cr_power" ] || [ "$(cat "$work/sim/inputs.sha" 2>/dev/null)" != "$digest" ]; then
  rm -rf "$work/sim"
  echo "building the gate-level simulation of $netlist"
  verilator $options -Mdir "$work/sim" -o siaya_cr_power -f "$work/gate.f" \
    > "$work/build.log" 2>&1 || fail "simulator build: see $work/build.log"
  echo "$digest" > "$work/sim/inputs.sha"
fi

# RUNS
# Flops start from random values; one seed keeps the plain and the dumping run alike
run_bench() {
  local test=$1 log=$2
  shift 2
  "$work/sim/siaya_cr_power" +test="$test" +verilator+seed+7 +verilator+rand+reset+2 "$@" > "$log" 2>&1 || true
}

for test in workload idle; do
  run_bench $test "$work/$test.log"
  if ! grep -q '^BENCH PASS$' "$work/$test.log" || grep -q 'BENCH FAIL' "$work/$test.log"; then
    grep -m 5 -E 'ERROR|BENCH FAIL' "$work/$test.log" || true
    fail "the $test run fails on $netlist: see $work/$test.log"
  fi
done

figure() {
  sed -n "s/^$2 $3 \([0-9]*\)$/\1/p" "$work/$1.log" | tail -n 1
}
workload_from=$(figure workload WINDOW workload_from_ns)
workload_to=$(figure workload WINDOW workload_to_ns)
idle_from=$(figure idle FIGURE idle_from_ns)
idle_to=$(figure idle FIGURE idle_to_ns)
for value in "$workload_from" "$workload_to" "$idle_from" "$idle_to"; do
  [ -n "$value" ] || fail "a window's bounds are missing from the runs' logs"
done
echo "workload window $workload_from to $workload_to ns, idle window $idle_from to $idle_to ns"

# ACTIVITY
count_window() {
  local test=$1 from=$2 to=$3
  rm -f "$work/$test.counts"
  run_bench "$test" "$work/$test.count.log" +activity="$work/$test.counts" +from_ns="$from" +to_ns="$to"
  grep -q "^HARNESS activity from $from to $to ns" "$work/$test.count.log" ||
    fail "no $test activity from $from to $to ns: see $work/$test.count.log"
  python3 scripts/power_activity.py window "$work/nets.tsv" "$work/$test.counts" "$work/$test.saif"
}
rm -f "$work/windows.sha"
count_window workload "$workload_from" "$workload_to"
count_window idle "$idle_from" "$idle_to"
sha256sum < "$netlist" > "$work/windows.sha"

# POWER
POWER_LAYOUT=$layout POWER_SPEF=$spef WORKLOAD_SAIF=$work/workload.saif IDLE_SAIF=$work/idle.saif \
  POWER_SCOPE=siaya_cr_power/bench/dut POWER_REPORT=$work/idle_power.txt \
  openroad -no_init -exit scripts/idle_power.tcl 2>&1 | tee "$work/power.log" | grep -v '^\[INFO'
