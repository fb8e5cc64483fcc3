#!/usr/bin/env bash
# Every RTL file changed since the reference release must be proved equal to its reference version at its ports.
# Usage: scripts/equiv_release.sh [CASE ...]
set -u -o pipefail
repo=$(cd "$(dirname "$0")/.." && pwd)

reference=${EQUIV_REFERENCE:-8525cf3}
rtl=$(cd "${EQUIV_RTL:-$repo/rtl}" && pwd)
table=${EQUIV_TABLE:-$repo/tests/cases/equiv_release/modules.txt}
build=${EQUIV_RELEASE_DIR:-/var/cache/siaya_cr/equiv_release}
kit_gate=$repo/tb/kit_models/sg13g2_slgcp_1.v
macro_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
helper=$repo/scripts/equiv_release.py
only=" $* "

# Yosys's abc can hang with a long TMPDIR
export TMPDIR=/tmp

passed=0
failed=0
covered=()

report_pass() {
  echo "PROVED $1 ($2, $3 s)"
  passed=$((passed + 1))
}

report_fail() {
  echo "FAILED $1: $2"
  failed=$((failed + 1))
}

# REFERENCE TREE
rm -rf "$build/reference" "$build/cases"
mkdir -p "$build/reference" "$build/cases"
if ! git -C "$repo" archive "$reference" rtl | tar -x -C "$build/reference"; then
  echo "FAILED reference: no rtl/ at $reference"
  echo "0 passed, 1 failed"
  exit 1
fi
old_rtl=$build/reference/rtl

# CHANGED FILES
changed=$(diff -rq "$old_rtl" "$rtl" | sed -E 's|^Files .*/([^/]+) and .* differ$|\1|; s|^Only in [^:]*: ||' | sort)
if [ ! -f "$table" ]; then
  echo "FAILED table: $table is missing"
  echo "0 passed, 1 failed"
  exit 1
fi

# MACRO STUBS
python3 "$helper" stubs "$build/macros.v" "$macro_models"/RM_IHPSG13_{1P_256x32,1P_512x32,2P_256x32,2P_512x32}_c2_bm_bist.v \
  > "$build/macros.log" 2>&1 || { echo "FAILED macros: no stubs from $macro_models ($build/macros.log)"; exit 1; }

# ONE SIDE AS AN AIG
# Registers and latches start at 0 and clocks are plain inputs. scan_en loses its port and is tied low at
# once, because opt would otherwise take the undriven net as a don't-care and open the clock gates.
write_side() {
  local out=$1 top=$2 params=$3 macros=$4
  shift 4
  local blackboxes="" evert=""
  if [ "$macros" = yes ]; then
    blackboxes="--empty-blackboxes $build/macros.v"
    evert="expose -evert t:RM_*"
  fi
  timeout "$seconds" yosys -q -l "${out%.aig}.log" -p "read_slang --threads 4 $params $blackboxes $kit_gate $* --top $top
prep -top $top
delete -port $top/scan_en
setundef -zero -undriven
memory_map
flatten
$evert
clk2fflogic
opt -full
techmap
opt -fast
setundef -zero -init
setundef -zero -undriven
dffunmap
aigmap
write_aiger -zinit -map ${out%.aig}.map $out" > "${out%.aig}.err" 2>&1
}

# FILES OF ONE SIDE
# The package comes first, copied with another LANES where the case asks for it.
side_files() {
  local tree=$1 side=$2
  local package=$tree/cr_pkg.sv
  if [ -n "$lanes" ]; then
    package=$work/cr_pkg_$side.sv
    sed -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$tree/cr_pkg.sv" > "$package"
    grep -q "localparam int LANES = $lanes;" "$package" || return 1
  fi
  echo "$package $tree/cr_clock_gate.sv"
  for unit in ${uses//,/ }; do
    [ -f "$tree/$unit.sv" ] || return 1
    echo "$tree/$unit.sv"
  done
  [ -z "$wrapper" ] || echo "$wrapper"
}

# DSEC
prove_dsec() {
  local old_files new_files
  old_files=$(side_files "$old_rtl" old) || { report_fail "$name" "a file of the 1.1 side is missing"; return; }
  new_files=$(side_files "$rtl" new) || { report_fail "$name" "a file of the new side is missing"; return; }
  if ! write_side "$work/old.aig" "$top" "$params" "$macros" $old_files; then
    report_fail "$name" "1.1 side not read ($(grep -m 1 -iE 'error|timeout' "$work/old.err" "$work/old.log" || echo "time-out after $seconds s"))"
    return
  fi
  if ! write_side "$work/new.aig" "$top" "$params" "$macros" $new_files; then
    report_fail "$name" "new side not read ($(grep -m 1 -iE 'error|timeout' "$work/new.err" "$work/new.log" || echo "time-out after $seconds s"))"
    return
  fi
  if ! python3 "$helper" ports "$work/old.aig" "$work/old.map" "$work/new.aig" "$work/new.map" > "$work/ports.log" 2>&1; then
    report_fail "$name" "$(tail -1 "$work/ports.log")"
    return
  fi
  # A network without registers takes the combinational check
  local command=dsec
  if [ "$(head -1 "$work/old.aig" | cut -d ' ' -f 4)$(head -1 "$work/new.aig" | cut -d ' ' -f 4)" = 00 ]; then
    command=cec
  fi
  local status=0
  (cd "$work" && timeout "$seconds" yosys-abc -c "$command old.aig new.aig") > "$work/dsec.log" 2>&1 || status=$?
  if [ $status -eq 124 ]; then
    report_fail "$name" "$command did not finish within $seconds s"
  elif grep -q "Networks are equivalent" "$work/dsec.log"; then
    report_pass "$name" "$command" "$(elapsed)"
  elif grep -q "NOT EQUIVALENT" "$work/dsec.log"; then
    report_fail "$name" "not equivalent, $(grep -m 1 -iE 'output|frame' "$work/dsec.log" || grep -m 1 'NOT EQUIVALENT' "$work/dsec.log")"
  else
    report_fail "$name" "$command gave no answer ($(grep -E 'limit|timeout|UNDECIDED' "$work/dsec.log" | tr -s ' ' | paste -sd ' '))"
  fi
}

# GATE MITER
prove_gate() {
  local status=0
  timeout "$seconds" python3 "$helper" gate "$top" "$work" --kit "$kit_gate" \
    --old "$old_rtl/cr_pkg.sv" "$old_rtl/$top.sv" \
    --new "$rtl/cr_pkg.sv" "$rtl/cr_clock_gate.sv" "$rtl/$top.sv" > "$work/gate.log" 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    report_pass "$name" gate "$(elapsed)"
  elif [ $status -eq 124 ]; then
    report_fail "$name" "pdr did not finish within $seconds s"
  elif [ $status -eq 1 ]; then
    report_fail "$name" "not equivalent, pdr found a trace ($(tail -1 "$work/gate.log"))"
  else
    report_fail "$name" "$(grep -v '^\s*$' "$work/gate.log" | tail -1)"
  fi
}

# INDUCTION
# The reference side reads its own copy of every file the case uses, the new side the current one.
prove_induct() {
  local old_files=() new_files=() unit status=0
  if [ -z "$invariants" ]; then
    report_fail "$name" "induct needs invariants= in the table"
    return
  fi
  for unit in cr_pkg cr_clock_gate ${uses//,/ }; do
    old_files+=("$old_rtl/$unit.sv")
    new_files+=("$rtl/$unit.sv")
  done
  timeout "$seconds" python3 "$helper" induct "$top" "$work" --kit "$kit_gate" --invariants "$invariants" \
    --checker "$(basename "${invariants%.sv}")" --depth "$depth" --cut ${cuts//,/ } --split ${splits//,/ } \
    --old "${old_files[@]}" --new "${new_files[@]}" > "$work/induct.log" 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    report_pass "$name" "induct" "$(elapsed)"
  elif [ $status -eq 124 ]; then
    report_fail "$name" "induction did not finish within $seconds s"
  elif [ $status -eq 1 ]; then
    report_fail "$name" "not proved, $(tail -1 "$work/induct.log")"
  else
    report_fail "$name" "$(grep -v '^\s*$' "$work/induct.log" | tail -1)"
  fi
}

# PACKAGE
# Every constant of the reference package keeps its width and value, so the new package can stand in for it.
prove_package() {
  if ! python3 "$helper" probe "$old_rtl/cr_pkg.sv" "$work/package_probe.sv" > "$work/probe.log" 2>&1; then
    report_fail "$name" "$(tail -1 "$work/probe.log")"
    return
  fi
  top=package_probe uses="" wrapper=$work/package_probe.sv prove_dsec
}

elapsed() {
  echo $(( $(date +%s%N) / 1000000 - start )) | awk '{ printf "%.1f", $1 / 1000 }'
}

# TABLE
declare -A listed
while read -r file case method seconds options; do
  case "$file" in ''|'#'*) continue ;; esac
  listed[$file]=1
  grep -qx "$file" <<< "$changed" || continue
  [ "$only" = "  " ] || [[ "$only" == *" $case "* ]] || [[ "$only" == *" ${file%.sv} "* ]] || continue

  name=$case
  top=${file%.sv}
  uses=$top
  params=""
  lanes=""
  wrapper=""
  macros=no
  invariants=""
  cuts=""
  splits=""
  depth=2
  for option in $options; do
    case "$option" in
      top=*) top=${option#top=} ;;
      uses=*) uses=${option#uses=} ;;
      param=*) params="$params -G${option#param=}" ;;
      lanes=*) lanes=${option#lanes=} ;;
      wrapper=*) wrapper=$(dirname "$table")/${option#wrapper=} ;;
      macros) macros=yes ;;
      invariants=*) invariants=$(dirname "$table")/${option#invariants=} ;;
      cut=*) cuts=${option#cut=} ;;
      split=*) splits=${option#split=} ;;
      depth=*) depth=${option#depth=} ;;
      *) report_fail "$name" "unknown option '$option' in the table"; continue 2 ;;
    esac
  done

  work=$build/cases/${case//\//_}
  mkdir -p "$work"
  start=$(( $(date +%s%N) / 1000000 ))
  case "$method" in
    dsec) prove_dsec ;;
    gate) prove_gate ;;
    package) prove_package ;;
    induct) prove_induct ;;
    lockstep) covered+=("$case") ;;
    *) report_fail "$name" "unknown method '$method' in the table" ;;
  esac
done < "$table"

for file in $changed; do
  [ -n "${only// /}" ] && [[ "$only" != *" ${file%.sv} "* ]] && continue
  [ -n "${listed[$file]:-}" ] || report_fail "${file%.sv}" "changed since $reference but not in $(basename "$table")"
done

for case in "${covered[@]}"; do
  echo "LOCKSTEP $case: not proved here, covered by make lockstep"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
