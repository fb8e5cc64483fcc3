#!/usr/bin/env bash
# The spare map must reject a mapped network with one wrong gate or connection, refuse spare types that
# hold no inverting gate, and still map a cone whose constants need a tie cell.
# Usage: scripts/eco_spare_map_selftest.sh EDITS_JSON WORK_DIR
set -u -o pipefail
repo=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 2 ]; then
  echo "usage: $0 EDITS_JSON WORK_DIR"
  exit 1
fi
edits=$1
work=$2
lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# The types of the ECO stage, from flow/eco.mk through make
spares=${SPARE_LOGIC_TYPES:?give the spare logic types as SPARE_LOGIC_TYPES}
for input in "$edits" "$lib"; do
  if [ ! -f "$input" ]; then
    echo "SELFTEST FAIL: missing $input"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
failed=0

spare_map() {
  local name=$1 cone=$2 types=$3
  shift 3
  python3 "$repo/scripts/eco_spare_map.py" --edits "$cone" --lib "$lib" --types "$types" \
    --out "$work/$name.json" --tcl "$work/$name.tcl" "$@" > "$work/$name.txt" 2>&1
}

# A refusal counts only with exit 1, its own message and no edits left behind
expect_refusal() {
  local name=$1 status=$2 message=$3
  if [ "$status" -ne 1 ] || ! grep -q "$message" "$work/$name.txt" || [ -e "$work/$name.json" ]; then
    echo "SELFTEST FAIL: $name was not refused with '$message' (exit $status, $work/$name.txt)"
    failed=1
  else
    echo "refused: $name: $(grep -m 1 "spare map FAIL" "$work/$name.txt")"
  fi
}

# BASELINE
# Without a clean mapping of the same cone the refusals below would prove nothing
spare_map baseline "$edits" "$spares"
status=$?
if [ $status -ne 0 ] || ! grep -q "SAT on the miter: equal" "$work/baseline.txt"; then
  echo "SELFTEST FAIL: the cone did not map and prove with the spare types (exit $status, $work/baseline.txt)"
  exit 1
fi
echo "mapped: $(grep "^gates" "$work/baseline.txt")"

# WRONG MAPPINGS
spare_map wrong_type "$edits" "$spares" --corrupt type
expect_refusal wrong_type $? "differs from the cone"
spare_map wrong_pin "$edits" "$spares" --corrupt pin
expect_refusal wrong_pin $? "differs from the cone"

# TYPES WITHOUT AN INVERTING GATE
spare_map no_inversion "$edits" "sg13g2_mux2_1 sg13g2_buf_2 sg13g2_buf_4"
expect_refusal no_inversion $? "cannot express the cone"

# CONSTANTS
# One XOR and one XNOR of a net with itself give a 0 to a moved pin and a 1 to a new register
cat > "$work/constants_cone.json" <<'EOF'
{
 "cells": [
  {"name": "u_test.eco_1_", "master": "sg13g2_xor2_1", "kind": "gate",
   "pins": {"A": {"routed": ["net_a", "net_b"]}, "B": {"routed": ["net_a", "net_b"]}, "X": {"new": "u_test.eco_zero_"}}},
  {"name": "u_test.eco_2_", "master": "sg13g2_xnor2_1", "kind": "gate",
   "pins": {"A": {"routed": ["net_a", "net_b"]}, "B": {"routed": ["net_a", "net_b"]}, "Y": {"new": "u_test.eco_one_"}}},
  {"name": "u_test.eco_3_", "master": "sg13g2_a21o_1", "kind": "gate",
   "pins": {"A1": {"new": "u_test.eco_one_"}, "A2": {"port": "x"}, "B1": {"new": "u_test.q"}, "X": {"new": "u_test.eco_or_"}}},
  {"name": "u_test.q_reg", "master": "sg13g2_dfrbpq_1", "kind": "register",
   "pins": {"CLK": {"clock": {"port": "clk"}}, "D": {"new": "u_test.eco_one_"}, "Q": {"new": "u_test.q"},
            "RESET_B": {"port": "rst_n"}}}
 ],
 "reconnect": [
  {"inst": "u_a.r_reg", "pin": "D", "net": {"new": "u_test.eco_zero_"}},
  {"inst": "u_a.s_reg", "pin": "D", "net": {"new": "u_test.eco_or_"}}
 ],
 "report": {}
}
EOF
spare_map constants "$work/constants_cone.json" "$spares"
status=$?
if [ $status -ne 0 ] || ! grep -q "sg13g2_tielo gate" "$work/constants.tcl"; then
  echo "SELFTEST FAIL: the constants were not mapped onto a tie cell (exit $status, $work/constants.txt)"
  failed=1
else
  echo "mapped: constants with $(grep "^tie cells" "$work/constants.txt")"
fi

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "SELFTEST PASS: wrong mappings and types without inversion were refused"
