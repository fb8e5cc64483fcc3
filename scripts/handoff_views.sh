#!/usr/bin/env bash
set -u -o pipefail

# What each kind of view must hold, beyond a size above zero
marker() {
  case $1 in
    *.lef) echo 'MACRO siaya_cr' ;;
    *.lib) echo 'cell ("siaya_cr")' ;;
    *.spef) echo '*D_NET' ;;
    *.sdc) echo 'create_clock' ;;
    *.v) echo 'module siaya_cr' ;;
    *_cells.txt) echo 'sg13g2_' ;;
    *_spares.txt) echo 'spare_c' ;;
    *) echo '' ;;
  esac
}

[ $# -gt 0 ] || { echo "HANDOFF FAIL: no views named"; exit 1; }
faults=0
for view in "$@"; do
  if [ ! -e "$view" ]; then
    echo "HANDOFF FAIL: missing view $view"
    faults=$((faults + 1))
  elif [ ! -s "$view" ]; then
    echo "HANDOFF FAIL: empty view $view"
    faults=$((faults + 1))
  elif [ "${view##*.}" = gds ]; then
    if [ "$(head -c 4 "$view" | od -An -tx1 | tr -d ' \n')" != 00060002 ]; then
      echo "HANDOFF FAIL: $view does not begin with a GDSII header"
      faults=$((faults + 1))
    fi
  elif ! grep -qF -- "$(marker "$view")" "$view"; then
    echo "HANDOFF FAIL: $view holds no '$(marker "$view")'"
    faults=$((faults + 1))
  fi
done
if [ $faults -gt 0 ]; then
  exit 1
fi
for view in "$@"; do
  printf '%12d  %s\n' "$(stat -c %s "$view")" "$view"
done
echo "HANDOFF PASS: $# views"
