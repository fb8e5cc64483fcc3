#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

views=${1:-}
checked=${2:-}
[ -d "$views" ] && [ -n "$checked" ] || { echo "usage: scripts/handoff_selftest.sh VIEWS CHECK_DIR"; exit 2; }
work=$checked/selftest
# The timing case reuses the flat block's report of the good views
reference=$checked/timing/handoff_func_fast.tsv
[ -s "$reference" ] || { echo "handoff-check-selftest: FAIL, no $reference: run make handoff-check first"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# case|view|fault|target|steps|log|line the check must print
cases=(
  "empty-spef|siaya_cr_typ.spef|empty||views|views|^HANDOFF FAIL: empty view .*siaya_cr_typ.spef"
  "antenna|siaya_cr.lef|lef-antenna|s_axis_tvalid|top pins|pins|pin s_axis_tvalid: ANTENNAGATEAREA"
  "pin-inside|siaya_cr.lef|lef-pin-inside|s_axis_tvalid|top floorplan|floorplan|^CHECK FAIL: global route"
  "pin-moved|siaya_cr.lef|lef-pin-moved|s_axis_tvalid|top floorplan gds|gds|pin s_axis_tvalid: no GDS pin shape"
  "sdc-source|siaya_cr_func.sdc|sdc-source|/opt/signoff/sdc.tcl|sdc|sdc|^CHECK FAIL: session handoff_func_fast ended"
  "lib-port|siaya_cr_fast.lib|lib-port-missing|s_axis_tvalid|top timing|timing|^CHECK FAIL: session top_fast ended"
)

failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name view fault target steps log expected <<< "$entry"
  copy=$work/$name/views
  out=$work/$name/check
  mkdir -p "$copy" "$out/timing"
  for file in "$views"/*.*; do
    ln -s "$(realpath "$file")" "$copy/$(basename "$file")"
  done
  rm "$copy/$view"
  if ! $PYTHON scripts/handoff_fault.py "$views/$view" "$copy/$view" $fault $target > "$work/$name/fault.log" 2>&1; then
    echo "handoff-check-selftest: FAIL, no $name copy could be made: $(tail -n 1 "$work/$name/fault.log")"
    failed=1
    continue
  fi
  cp "$reference" "$out/timing/"
  status=0
  SDC_PAIRS=func:fast TIMING_CORNERS=fast scripts/handoff_check.sh "$copy" "$out" $steps > "$work/$name/run.log" 2>&1 \
    || status=$?
  if [ $status -eq 1 ] && grep -Eq "$expected" "$out/$log.log"; then
    echo "handoff-check-selftest: PASS, $log rejected $name: $(grep -Em 1 "$expected" "$out/$log.log" | sed 's/^ *//')"
  else
    echo "handoff-check-selftest: FAIL, the check ended with $status on $name, not 1 with '$expected' ($out/$log.log)"
    failed=1
  fi
done
exit $failed
