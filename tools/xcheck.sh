#!/usr/bin/env bash
# Reset X check: a four-state poppy run of a netlist through reset (tb/reset_x_tb.sv).
# Usage: tools/xcheck.sh NETLIST
# Exit 0: every control output known. 1: an output was X or Z. 2: the check could not run.
set -u -o pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
seed=${XCHECK_SEED:-1}
sim=${SIM:-poppy sim}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cannot_run() { echo "xcheck: cannot run: $*"; exit 2; }

[ -n "$netlist" ] || cannot_run "no netlist given"
[ -s "$netlist" ] || cannot_run "$netlist is missing or empty"
command -v ${sim%% *} > /dev/null || cannot_run "${sim%% *} is not on PATH"
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
for file in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -s "$file" ] || cannot_run "$file is missing"
done

work=${XCHECK_DIR:-build/xcheck/$(basename "$netlist" .v)}
rm -rf "$work"
mkdir -p "$work"

# The kit's cell models unchanged; registers and SRAM contents start at X
cat > "$work/files.f" << EOF
tb/reset_x_tb.sv
$netlist
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v
EOF

echo "xcheck: $netlist, seed $seed"
start=$SECONDS
$sim -f "$work/files.f" --top reset_x_tb --seed "$seed" -nospecify -DFUNCTIONAL \
  --threads 4 --build-threads 4 > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
echo "xcheck: took $((SECONDS - start)) s, log in $work/sim.log"
if grep -q '^RESET X PASS' "$work/sim.log" && [ $status -eq 0 ]; then
  echo "xcheck: PASS on $netlist"
  exit 0
elif grep -q 'RESET X FAIL' "$work/sim.log" && [ $status -eq 1 ]; then
  echo "xcheck: FAIL on $netlist"
  exit 1
fi
cannot_run "the simulation ended with $status and no verdict"
