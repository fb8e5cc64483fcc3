#!/usr/bin/env bash
# Proves the ECO's routed netlist equal to the patched RTL in two steps: the patched RTL against its own
# synthesis, then that netlist against the routed one, with scan held off and the scan outputs on neither side.
# Usage: tools/equiv_eco.sh ECO_DIR ROUTED_NETLIST
set -eu -o pipefail
eco=$(realpath "$1")
routed=$(realpath "$2")

# PATCHED RTL AGAINST ITS SYNTHESIS
# The job file that synthesis wrote names its inputs from the ECO folder
(cd "$eco" && eqcheck --config synth/equiv.yaml)

# SYNTHESIS AGAINST THE ROUTED NETLIST
work=$eco/equiv_routed
rm -rf "$work"
mkdir -p "$work/in"
python3 - "$eco/synth/siaya_cr.v" "$routed" "$work/in" <<'PY'
import re, sys
for source, name in ((sys.argv[1], "synth.v"), (sys.argv[2], "routed.v")):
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
  - ['equiv_routed/in/synth.v']
  - ['equiv_routed/in/routed.v']
verilog_design1_top: 'siaya_cr'
verilog_design2_top: 'siaya_cr'
liberty_files: [$libs]
mode: replace
golden_x: free
clock: ['clk', 'axil_clk']
control_rule: off
constants: {scan_en: 0}
threads: 4
budget_wall_s: 1800
YAML

cd "$eco"
eqcheck --config equiv_routed/in/equiv.yaml
