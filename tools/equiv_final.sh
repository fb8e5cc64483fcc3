#!/usr/bin/env bash
# Proves the routed netlist equal to the RTL in two steps: the RTL against the placed netlist, then the
# placed netlist against the routed one. The direct proof leaves points of the repaired cones undecided.
# Usage: tools/equiv_final.sh BUILD_DIR PLACED_NETLIST ROUTED_NETLIST RTL_FILES..
set -eu -o pipefail
build=$(realpath "$1")
placed=$2
routed=$3
shift 3

"$(dirname "$0")/equiv_place.sh" "$build" "$placed" "$@"

work=$build/equiv_chain
rm -rf "$work"
mkdir -p "$work/in"
python3 - "$placed" "$routed" "$work/in" <<'PY'
import re, sys
for source, name in ((sys.argv[1], "placed.v"), (sys.argv[2], "routed.v")):
    text = open(source).read()
    head, sep, body = text.partition(");")
    head = re.sub(r",\s*scan_out\b", "", head)
    head = re.sub(r"\bscan_out\s*,", "", head)
    body = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
    if "scan_out" in head:
        sys.exit(f"scan_out still in the port list of {source}")
    open(f"{sys.argv[3]}/{name}", "w").write(head + sep + body)
PY

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="'$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib'"
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
  libs="$libs, '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done
cat > "$work/in/equiv.yaml" <<YAML
input_paths:
  - ['equiv_chain/in/placed.v']
  - ['equiv_chain/in/routed.v']
verilog_design1_top: 'siaya_cr'
verilog_design2_top: 'siaya_cr'
liberty_files: [$libs]
mode: replace
golden_x: free
clock: ['clk', 'axil_clk']
control_rule: off
constants: {scan_en: 0}
threads: 4
budget_wall_s: 1200
YAML

cd "$build"
eqcheck --config equiv_chain/in/equiv.yaml
