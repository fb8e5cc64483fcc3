#!/usr/bin/env bash
# The spare list after an ECO must refuse a change report that names a free spare, a DEF cut inside its nets,
# and an empty DEF, each with exit 1 and its own finding, and accept the real inputs.
# Usage: scripts/spare_use_selftest.sh DEF CHANGES WORK_DIR LEF...
set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "spare-use-selftest: FAIL, $*"
  exit 1
}

[ $# -ge 4 ] || fail "usage: scripts/spare_use_selftest.sh DEF CHANGES WORK_DIR LEF..."
def=$1
changes=$2
work=$3
shift 3
lefs=()
for lef in "$@"; do lefs+=(--lef "$lef"); done
[ -s "$def" ] || fail "missing $def"
[ -s "$changes" ] || fail "missing $changes"
rm -rf "$work"
mkdir -p "$work"

# BAD INPUTS
# A free spare named as taken, the first nets only under the full count, and an empty file
free=$(python3 scripts/spare_use.py "$def" "${lefs[@]}" --out "$work/list.txt" | tail -n 1)
[[ "$free" == "SPARE USE PASS"* ]] || fail "the real inputs were refused: $free"
spare=$(awk '$8 == "free" && $2 == "sg13g2_nand2_1" { print $1; exit }' "$work/list.txt")
[ -n "$spare" ] || fail "no free NAND2 spare in $work/list.txt"
{ cat "$changes"; echo "spare eco_selftest $spare at 1.0 um"; } > "$work/extra_spare.rpt"
nets=$(grep -n '^NETS ' "$def" | cut -d: -f1)
[ -n "$nets" ] || fail "no NETS line in $def"
{ head -n $((nets + 2000)) "$def"; echo "END NETS"; echo "END DESIGN"; } > "$work/cut_nets.def"
: > "$work/empty.def"

passed=0
refuse() {
  local name=$1 expected=$2
  shift 2
  local status=0
  python3 scripts/spare_use.py "$@" "${lefs[@]}" --out "$work/$name.txt" > "$work/$name.log" 2>&1 || status=$?
  if [ $status -eq 1 ] && grep -Eq "^SPARE USE FAIL: .*$expected" "$work/$name.log"; then
    echo "refused $name: $(grep -m 1 '^SPARE USE FAIL' "$work/$name.log")"
    passed=$((passed + 1))
  else
    fail "$name ended with $status: $(tail -n 1 "$work/$name.log")"
  fi
}
refuse extra-spare "disagree: named but free $spare" "$def" --changes "$work/extra_spare.rpt"
refuse cut-nets "NETS declares [0-9]+ nets, [0-9]+ were read" "$work/cut_nets.def"
refuse empty-def "is empty" "$work/empty.def"

# REAL INPUTS
status=0
python3 scripts/spare_use.py "$def" "${lefs[@]}" --changes "$changes" --out "$work/real.txt" > "$work/real.log" 2>&1 || status=$?
[ $status -eq 0 ] || fail "the real inputs ended with $status: $(tail -n 1 "$work/real.log")"
echo "spare-use-selftest: PASS, $passed bad inputs refused and the real ones accepted: $(tail -n 1 "$work/real.log")"
