#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

views=${1:-}
out=${2:-}
[ -n "$views" ] && [ -n "$out" ] || { echo "usage: scripts/handoff_check.sh VIEWS OUT [STEP...]"; exit 2; }
shift 2
steps=("$@")
[ ${#steps[@]} -gt 0 ] || steps=(views top pins floorplan gds sdc timing)
for name in PNR OPENROAD PYTHON KLAYOUT_PYTHON LAYER_MAP HANDOFF_LAYOUT FUNC_SDC SHIFT_SDC HANDOFF_VIEWS; do
  [ -n "${!name:-}" ] || { echo "FAIL  handoff-check: $name is not set"; exit 1; }
done
# Smaller sets of sessions for the self-test
sdc_pairs=${SDC_PAIRS:-func:slow func:typ func:fast shift:slow shift:fast}
timing_corners=${TIMING_CORNERS:-slow typ fast}
mkdir -p "$out"

passed=0
failed=0
step() {
  local name=$1
  shift
  local started=$SECONDS
  # A step passes on exit 0 with its own PASS line, so that one which ends early without a verdict fails
  if "$@" > "$out/$name.log" 2>&1 && grep -Eq '^[A-Z]+ PASS' "$out/$name.log"; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - started)) s): $(grep -E '^[A-Z]+ PASS' "$out/$name.log" | tail -n 1)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of $out/$name.log:"
    tail -n 12 "$out/$name.log" | sed 's/^/      /'
  fi
}

# VIEWS
check_views() {
  scripts/handoff_views.sh $(for view in $HANDOFF_VIEWS; do echo "$views/$view"; done)
}

check_top() {
  $PYTHON scripts/handoff_top.py "$views/siaya_cr.lef" "$out/siaya_cr_top.v" && echo "TOP PASS: $out/siaya_cr_top.v"
}

# PINS AND ANTENNA DATA
check_pins() {
  ANTENNA_LAYOUT=$HANDOFF_LAYOUT ANTENNA_TABLE=$out/antenna.tsv $PNR scripts/handoff_antenna.tcl || return 1
  $PYTHON scripts/handoff_pins.py "$views" "$out/antenna.tsv"
}

# LEF AND GDS AT THE TOP
check_floorplan() {
  HANDOFF_DIR=$views TOP_NETLIST=$out/siaya_cr_top.v FLOORPLAN_DIR=$out/floorplan $PNR scripts/handoff_floorplan.tcl
}

check_gds() {
  $KLAYOUT_PYTHON scripts/handoff_gds.py "$views/siaya_cr.gds" "$views/siaya_cr.lef" \
    --placement "$out/floorplan/siaya_cr_top.def" --map "$LAYER_MAP" --netlist "$views/siaya_cr.v" \
    --out "$out/siaya_cr_top.gds"
}

# TIMING SESSIONS
# Up to four sessions run at once, each on one thread (flow/common.tcl takes PNR_THREADS for the timer,
# whatever -threads says). A session's exit status goes to NAME.status. A hidden
# session runs in a mount namespace of its own, with an empty folder over each folder in $folders.
folders=""
session() {
  local name=$1 kind=$2
  shift 2
  local wrapper=()
  if [ "$kind" = hidden ]; then
    wrapper=(unshare --mount bash -c 'for folder in '"$folders"'; do mount --bind "$0" "$folder" || exit 1; done; exec "$@"'
             "$out/empty")
  fi
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  rm -f "$out/timing/$name.tsv" "$out/timing/$name.status"
  ( status=0
    env "$@" PNR_THREADS=1 HANDOFF_DIR="$views" TIMING_REPORT="$out/timing/$name.tsv" \
      "${wrapper[@]}" $OPENROAD -threads 1 scripts/handoff_timing.tcl > "$out/timing/$name.log" 2>&1 || status=$?
    echo $status > "$out/timing/$name.status" ) &
}

sessions_done() {
  wait
  local name faults=0
  for name in "$@"; do
    if [ "$(cat "$out/timing/$name.status" 2>/dev/null)" != 0 ]; then
      echo "CHECK FAIL: session $name ended with $(cat "$out/timing/$name.status" 2>/dev/null || echo nothing):"
      grep -E 'CHECK FAIL|Error|ERROR' "$out/timing/$name.log" | head -n 5 | sed 's/^/    /'
      faults=$((faults + 1))
    fi
  done
  [ $faults -eq 0 ]
}

# SDC OF EACH MODE
# The hand-off SDCs are read with every file that the committed ones source hidden behind an empty folder,
# and must time the routed netlist as the committed ones do.
check_sdc() {
  local sourced hidden mode corner committed names=() faults=0
  sourced=$(grep -hoE '^\s*source\s+\S+' "$FUNC_SDC" "$SHIFT_SDC" | awk '{print $2}' | sort -u)
  hidden=$(echo $sourced)
  folders=$(for file in $sourced; do dirname "$file"; done | sort -u | tr '\n' ' ')
  mkdir -p "$out/timing" "$out/empty"
  for mode in func shift; do
    if grep -nE '^\s*source\b|/(opt|work|var|home|tmp|root)/|\$::env|PDK_ROOT' "$views/siaya_cr_$mode.sdc"; then
      echo "CHECK FAIL: siaya_cr_$mode.sdc names a file or setting of this machine"
      faults=$((faults + 1))
    fi
  done
  for pair in $sdc_pairs; do
    mode=${pair%%:*}
    corner=${pair#*:}
    if [ "$mode" = func ]; then committed=$FUNC_SDC; else committed=$SHIFT_SDC; fi
    session committed_${mode}_$corner plain TIMING_SIDE=block TIMING_CORNER=$corner TIMING_SDC="$committed"
    session handoff_${mode}_$corner hidden TIMING_SIDE=block TIMING_CORNER=$corner \
      TIMING_SDC="$views/siaya_cr_$mode.sdc" SDC_HIDDEN="$hidden"
    names+=(committed_${mode}_$corner handoff_${mode}_$corner)
  done
  sessions_done "${names[@]}" || faults=$((faults + 1))
  [ $faults -eq 0 ] || return 1
  echo "hidden from the hand-off sessions: ${hidden:-nothing}"
  $PYTHON scripts/handoff_timing.py sdc "$out/timing" $sdc_pairs
}

# LIBERTY AT THE TOP
# A top with the block as one Liberty cell, against the flat block's own timing with the hand-off SDC
check_timing() {
  local corner names=()
  mkdir -p "$out/timing"
  for corner in $timing_corners; do
    session top_$corner plain TIMING_SIDE=top TIMING_CORNER=$corner TIMING_SDC="$views/siaya_cr_func.sdc" \
      TOP_NETLIST="$out/siaya_cr_top.v" REFERENCE_REPORT="$out/timing/handoff_func_$corner.tsv"
    names+=(top_$corner)
  done
  sessions_done "${names[@]}" || return 1
  $PYTHON scripts/handoff_timing.py ports "$out/timing" "$out/port_slacks.tsv" $timing_corners
}

for name in "${steps[@]}"; do
  step "$name" check_$name
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
