#!/usr/bin/env bash
# The release proof must reject copies of rtl/ with one changed module broken in one bit, and name that module.
set -u -o pipefail
repo=$(cd "$(dirname "$0")/.." && pwd)
work=${EQUIV_RELEASE_DIR:-/var/cache/siaya_cr/equiv_release}/selftest

# module, the line to break and its broken form
faults=(
  "cr_rotator|    y_i <= saturate(i_rounded);|    y_i <= saturate(i_rounded) ^ SYM_W'(1);"
  "cr_loop|      frequency <= '0;|      frequency <= PHASE_W'(1);"
  "est_accum|    seed_bin <= best_bin;|    seed_bin <= best_bin ^ 9'd1;"
  "cr_lock|  assign margin = {coherence_sum, 8'b0} - MARGIN_W'(lock_threshold * power_sum);|  assign margin = {coherence_sum, 8'b1} - MARGIN_W'(lock_threshold * power_sum);"
)

failed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r module line broken <<< "$entry"
  copy=$work/$module/rtl
  log=$work/$module.log
  rm -rf "$work/$module"
  mkdir -p "$work/$module"
  cp -r "$repo/rtl" "$copy"

  if ! python3 - "$copy/$module.sv" "$line" "$broken" <<'EOF'
import pathlib
import sys
path, line, broken = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3]
text = path.read_text()
if text.count(line + "\n") != 1:
    sys.exit(1)
path.write_text(text.replace(line + "\n", broken + "\n"))
EOF
  then
    echo "equiv-release-selftest: FAIL, the fault line is not in $module.sv once"
    failed=1
    continue
  fi

  status=0
  EQUIV_RTL=$copy EQUIV_RELEASE_DIR=$work/$module/build "$repo/scripts/equiv_release.sh" "$module" > "$log" 2>&1 || status=$?
  if [ $status -eq 1 ] && grep -Eq "^FAILED $module(/| |:)" "$log"; then
    echo "equiv-release-selftest: PASS, $(grep -Em 1 "^FAILED $module(/| |:)" "$log")"
  else
    echo "equiv-release-selftest: FAIL, the proof ended with $status on the broken $module ($log)"
    failed=1
  fi
done

exit $failed
