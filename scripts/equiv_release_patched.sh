#!/usr/bin/env bash
# The release proofs against 1.1 on a patched copy of rtl/. A file that the patch leaves alone keeps the proof
# of the current sources. Each file that it changes is either proved again with the cases named for it, or left
# out with a reason; a changed file with neither fails.
# Usage: scripts/equiv_release_patched.sh COPY_RTL WORK_DIR [--prove FILE=CASE[,CASE]]... [--left-out 'FILE:REASON']...
set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAILED $*"
  echo "0 passed, 1 failed"
  exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/equiv_release_patched.sh COPY_RTL WORK_DIR [--prove FILE=CASES] [--left-out FILE:REASON]"
copy=$1
work=$2
shift 2
[ -d "$copy" ] || fail "copy: $copy is missing"
declare -A cases reasons
while [ $# -gt 0 ]; do
  case "$1" in
    --prove) [ $# -ge 2 ] && [[ "$2" == *=* ]] || fail "arguments: --prove needs FILE=CASES"; cases[${2%%=*}]=${2#*=}; shift 2 ;;
    --left-out) [ $# -ge 2 ] && [[ "$2" == *:* ]] || fail "arguments: --left-out needs FILE:REASON"; reasons[${2%%:*}]=${2#*:}; shift 2 ;;
    *) fail "arguments: unknown '$1'" ;;
  esac
done

# FILES THE PATCH CHANGES
changed=$(diff -rq rtl "$copy" | sed -E 's|^Files .*/([^/]+) and .* differ$|\1|; s|^Only in [^:]*: ||' | sort)
total=$(ls "$copy" | wc -l)
[ "$total" -gt 0 ] || fail "copy: $copy holds no file"
echo "$((total - $(echo "$changed" | grep -c .))) of $total files unchanged by the patch: they keep the proofs of the current sources"

run_cases=()
for file in $changed; do
  if [ -n "${cases[$file]:-}" ]; then
    echo "CHANGED $file: proved again (${cases[$file]})"
  elif [ -n "${reasons[$file]:-}" ]; then
    echo "LEFT OUT $file: ${reasons[$file]}"
  else
    fail "$file: changed by the patch, neither proved again nor left out with a reason"
  fi
done
for file in "${!cases[@]}"; do
  grep -qx "$file" <<< "$changed" || echo "UNCHANGED $file: proved all the same (${cases[$file]})"
  run_cases+=(${cases[$file]//,/ })
done
[ ${#run_cases[@]} -gt 0 ] || fail "no case to prove"

# PROOFS
# The proofs empty their work folder first, so two runs never share one
mkdir -p "$work"
exec 9> "$work/.lock"
flock -n 9 || fail "another proof run holds $work"
EQUIV_RTL=$copy EQUIV_RELEASE_DIR=$(realpath "$work") scripts/equiv_release.sh "${run_cases[@]}"
