#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "spare-reach-selftest: FAIL, $*"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: scripts/spare_reach_selftest.sh DEF [WORK_DIR]"
good=$1
work=${2:-${BUILD:-build}/spare_reach/selftest}
reach=${REACH:-300}
limit=${REACH_TIMEOUT:-300}
[ -s "$good" ] || fail "missing $good"
[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || fail "FLOW_HOME and PDK_ROOT must be set"
lefs=("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef" "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef)
for lef in "${lefs[@]}"; do
  [ -s "$lef" ] || fail "missing $lef"
done
lef_args=()
for lef in "${lefs[@]}"; do
  lef_args+=(--lef "$lef")
done
rm -rf "$work"
mkdir -p "$work"

# KINDS OF THE GOOD LAYOUT
kinds=$(awk '/^COMPONENTS /, /^END COMPONENTS/' "$good" | grep -oE '^ *- spare_c[0-9]+_[A-Za-z0-9_]+_[0-9]+ ' |
  sed -E 's/^ *- spare_c[0-9]+_//; s/_[0-9]+ $//' | sort -u)
[ -n "$kinds" ] || fail "$good holds no spare"
removed=$(echo "$kinds" | grep -v '^axil_' | head -n 1)
[ -n "$removed" ] || fail "$good holds no spare outside the AXI-Lite kind"

# BAD COPIES
python3 - "$good" "$work" "$removed" "$reach" <<'PY' || fail "the bad copies of $good could not be made"
import re
import sys

good, work, removed, reach = sys.argv[1:]
text = open(good).read()
head, rest = re.split(r"^COMPONENTS \d+ ;\n", text, maxsplit=1, flags=re.M)
body, tail = rest.split("END COMPONENTS", 1)
lines = body.splitlines(keepends=True)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def write(name, kept):
    count = sum(1 for line in kept if line.lstrip().startswith("- "))
    with open(f"{work}/{name}.def", "w") as handle:
        handle.write(f"{head}COMPONENTS {count} ;\n{''.join(kept)}END COMPONENTS{tail}")


def spare(line):
    return line.lstrip().startswith("- spare_")


def location(line):
    match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
    return float(match.group(1)) / units, float(match.group(2)) / units


spare_lines = [line for line in lines if spare(line)]
logic_x = [location(line)[0] for line in lines if line.lstrip().startswith("- ") and not spare(line)
           and not re.search(r" (sg13g2_fill_|sg13g2_decap_|sg13g2_antennanp |RM_IHPSG13_)", line)]

# One kind taken out everywhere
write("no_kind", [line for line in lines if not re.match(rf"\s*- spare_c\d+_{removed}_\d+ ", line)])

# Every cluster west of the cut taken out, so the westmost cells are two reaches from any spare
cut = min(logic_x) + 2 * float(reach)
write("west_cut", [line for line in lines if not (spare(line) and location(line)[0] < cut)])
open(f"{work}/west_cut.txt", "w").write(f"{cut:.3f}\n")

# Inputs that the check must refuse to read
write("no_spares", [line for line in lines if not spare(line)])
write("unknown_master", [re.sub(r"^(\s*- \S+) sg13g2_\S+", r"\1 sg13g2_spare_9", line, count=1)
                         if line is spare_lines[0] else line for line in lines])
write("bad_name", [line.replace("- spare_c", "- spare_x", 1) if line is spare_lines[0] else line for line in lines])
write("bad_place", [re.sub(r"\( (-?\d+) (-?\d+) \)", r"( \1 1O ) ", line, count=1)
                    if line is spare_lines[-1] else line for line in lines])
truncated = lines[:-1]
with open(f"{work}/truncated.def", "w") as handle:
    handle.write(f"{head}COMPONENTS {sum(1 for line in lines if line.lstrip().startswith('- '))} ;\n"
                 f"{''.join(truncated)}END COMPONENTS{tail}")
with open(f"{work}/no_components.def", "w") as handle:
    handle.write(head + tail.split("\n", 1)[1])
open(f"{work}/empty.def", "w").close()
PY

run() {
  local name=$1 def=$2
  shift 2
  status=0
  timeout "$limit" python3 scripts/spare_reach.py --def "$def" "${lef_args[@]}" --reach "$reach" \
    --out "$work/$name.tsv" "$@" > "$work/$name.log" 2>&1 || status=$?
  [ $status -ne 124 ] || fail "$name: the check did not finish within $limit s"
}

expect_fail() {
  local name=$1 message=$2
  shift 2
  run "$name" "$@"
  [ "$status" = 1 ] || fail "$name: the check ended with $status, not 1 ($work/$name.log)"
  grep -qE "^SPARE REACH FAIL: .*$message" "$work/$name.log" || fail "$name: no failure naming '$message' ($work/$name.log)"
  rejected=$((rejected + 1))
  echo "  $name: rejected, $(grep '^SPARE REACH FAIL' "$work/$name.log" | cut -c 19- | cut -c 1-110)"
}

# GOOD LAYOUT
run good "$good" --types $kinds
sed 's/^/  good: /' "$work/good.log"
[ "$status" = 0 ] || fail "the check ended with $status on $good, not 0; give a layout whose spares are within $reach um"
grep -q "^SPARE REACH PASS" "$work/good.log" || fail "no PASS line for $good"

# BAD COPIES
rejected=0
expect_fail no_kind "$removed has no spare" "$work/no_kind.def" --types $kinds
expect_fail west_cut "reaches [0-9.]+ um" "$work/west_cut.def" --types $kinds
cut=$(cat "$work/west_cut.txt")
awk -F '\t' -v cut="$cut" 'NR > 1 && $7 == "FAIL" && $9 != "" && $9 + 0 < cut + 0 { found = 1 } END { exit !found }' \
  "$work/west_cut.tsv" || fail "west_cut: no farthest cell west of $cut um in $work/west_cut.tsv"
expect_fail no_spares "holds no instance named spare_" "$work/no_spares.def"
expect_fail unknown_master "no size in the LEF files" "$work/unknown_master.def"
expect_fail bad_name "does not follow" "$work/bad_name.def"
expect_fail bad_place "cannot read the placement" "$work/bad_place.def"
expect_fail truncated "declares [0-9]+ instances" "$work/truncated.def"
expect_fail no_components "no COMPONENTS section" "$work/no_components.def"
expect_fail empty "no UNITS" "$work/empty.def"
expect_fail missing "cannot read" "$work/missing.def"
expect_fail bad_scope "holds no logic cell" "$good" --scope "$removed=no_such_block.*"

rm -f "$work"/*.def
echo "spare-reach-selftest: PASS, $good passed at $reach um and all $rejected bad inputs were rejected"
