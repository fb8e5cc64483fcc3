#!/usr/bin/env bash
# Proves the placed, scan-stitched netlist equal to the RTL in functional mode.
# Usage: tools/equiv_place.sh BUILD_DIR PLACED_NETLIST RTL_FILES..
# BUILD_DIR holds synth/stages from the synthesis run of the same RTL.
set -eu -o pipefail
build=$(realpath "$1")
placed=$2
shift 2
work=$build/equiv_place
rm -rf "$work"
mkdir -p "$work/in"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
  libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# The chains exist only in the layout, so the scan outputs leave both sides
gatesyn ref --top siaya_cr "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" "$@"

# Same for a copy of the netlist: the port goes, its nets stay as wires
python3 - "$placed" "$work/in/placed.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if "scan_out" in head:
    sys.exit("scan_out still in the port list")
open(sys.argv[2], "w").write(head + sep + body)
PY

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/in/equiv.yaml" <<YAML
input_paths:
  - ['equiv_place/in/reference.v', 'equiv_place/in/reference.v.boxes']
  - ['equiv_place/in/placed.v', 'equiv_place/in/reference.v.boxes']
verilog_design1_top: 'siaya_cr'
verilog_design2_top: 'siaya_cr'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'axil_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['synth/stages']
threads: 4
budget_wall_s: 1800
report_json: 'equiv_place/in/report.json'
YAML

# The synthesis stages give the register pairs; eqcheck runs in the real build folder above its inputs
cd "$build"
eqcheck --config equiv_place/in/equiv.yaml
