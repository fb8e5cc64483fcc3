#!/usr/bin/env bash
# Scan shift check of a netlist: traces the chains, then shifts a pattern through all of them in Icarus.
# Usage: scripts/scan_shift.sh NETLIST [FLOW_REPORT]
# Exit 0: every chain shifts intact. 1: the check found a fault. 2: the check could not run.
set -u -o pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
report=${2:-}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cannot_run() { echo "scan-shift: cannot run: $*"; exit 2; }

[ -n "$netlist" ] || cannot_run "no netlist given"
[ -s "$netlist" ] || cannot_run "$netlist is missing or empty"
[ -z "$report" ] || [ -s "$report" ] || cannot_run "$report is missing or empty"
for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || cannot_run "$tool is not on PATH"
done
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
for file in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v; do
  [ -s "$file" ] || cannot_run "$file is missing"
done

work=${SCAN_SHIFT_DIR:-build/scan_shift/$(basename "$netlist" .v)}
rm -rf "$work"
mkdir -p "$work"

# CHAINS
echo "scan-shift: tracing the chains of $netlist"
status=0
python3 scripts/scan_chains.py "$netlist" ${report:+--report "$report"} --plusargs "$work/chains.args" \
  > "$work/trace.log" 2>&1 || status=$?
cat "$work/trace.log"
if [ $status -eq 1 ] && grep -q '^FAULT' "$work/trace.log"; then
  echo "scan-shift: FAIL, the chains do not trace cleanly"
  exit 1
elif [ $status -ne 0 ]; then
  cannot_run "tracing ended with $status"
fi
[ -n "$report" ] || echo "scan-shift: no flow report given, the lengths come from tracing alone"

# CELL MODELS
# The kit's models take their inputs through the timing checks' delayed copies, which
# not every Icarus connects; the copy here reads the pins and has no specify blocks.
# The kit's flops and latches also switch Q in the same step as their clock. Behind a
# clock tree of zero-delay buffers a flop then takes the value that its neighbour
# has just launched and the chain loses bits, so Q gets 100 ps here.
sed -E -e '/^\s*specify/,/^\s*endspecify/d' -e '/^\s*wire delayed_/d' -e 's/delayed_//g' \
  -e 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
  $cells/sg13g2_stdcell.v > "$work/cells.v"
delayed=$(grep -c 'buf #(0.1) (Q' "$work/cells.v")
[ "$delayed" -gt 0 ] || cannot_run "no flop output found to delay in $cells/sg13g2_stdcell.v"
! grep -q 'specify' "$work/cells.v" || cannot_run "specify blocks left in $work/cells.v"

# The SRAM macros run from the kit's functional models; their data is unused in shift
cat > "$work/files.f" << EOF
+define+FUNCTIONAL
tb/scan_shift_tb.sv
$netlist
$cells/sg13g2_udp.v
$work/cells.v
$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v
EOF

# SIMULATION
echo "scan-shift: building, $delayed flop and latch outputs delayed"
if ! iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" -f "$work/files.f" > "$work/build.log" 2>&1; then
  head -n 20 "$work/build.log"
  cannot_run "the build failed, see $work/build.log"
fi
echo "scan-shift: shifting at 40 ns"
start=$SECONDS
timeout 600 vvp -n "$work/scan_shift.vvp" $(cat "$work/chains.args") > "$work/sim.log" 2>&1
status=$?
grep -v '\$finish called' "$work/sim.log" | tail -n 40
echo "scan-shift: simulation took $((SECONDS - start)) s, log in $work/sim.log"
if grep -q '^SCAN SHIFT PASS' "$work/sim.log" && [ $status -eq 0 ]; then
  echo "scan-shift: PASS on $netlist"
  exit 0
elif grep -q '^SCAN SHIFT FAIL' "$work/sim.log"; then
  echo "scan-shift: FAIL on $netlist"
  exit 1
fi
cannot_run "the simulation ended with $status and no verdict"
