#!/usr/bin/env bash
# A copy of the global routes in which one net of the worst paths runs 1 mm further must fail the check,
# naming that net.
# Usage: scripts/gap_crossings_selftest.sh GAP_DIR CORRELATION_DIR ROUTED_DEF
set -u -o pipefail
repo=$(cd "$(dirname "$0")/.." && pwd)
gaps=$1
correlation=$2
routed_def=$3
work=$gaps/selftest
for input in "$gaps/grid.txt" "$correlation/segments.txt" "$correlation/paths.tsv" "$routed_def"; do
  if [ ! -f "$input" ]; then
    echo "SELFTEST FAIL: missing $input (run make rc-correlation gap-crossings first)"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# NET OF THE WORST PATH
# The first output pin of the worst path after its start point, and the net the DEF gives it
pin=$(head -n 1 "$correlation/paths.tsv" | cut -f 3 | tr -d '{}' | awk '{print $3}')
owner=${pin%/*}
port=${pin##*/}
net=$(python3 - "$routed_def" "$owner" "$port" <<'PY'
import re, sys
text = open(sys.argv[1]).read().split("\nNETS", 1)[1]
for statement in text.split(";"):
    head = statement.split("+ ROUTED")[0]
    pins = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if (sys.argv[2], sys.argv[3]) in pins:
        print(head.split()[1].replace("\\", ""))
        break
PY
)
if [ -z "$net" ]; then
  echo "SELFTEST FAIL: no net found for $pin"
  exit 1
fi

# LENGTHENED ROUTE
python3 - "$correlation/segments.txt" "$work/segments.txt" "$net" <<'PY'
import sys
source, target, net = sys.argv[1:]
lines = open(source).read().splitlines()
out, current, added = [], None, False
for line in lines:
    fields = line.split()
    if len(fields) == 1 and fields[0] not in "()":
        current = fields[0].replace("\\", "")
    out.append(line)
    if line.strip() == "(" and current == net and not added:
        out.append("0 0 Metal3 1000000 0 Metal3")
        added = True
if not added:
    sys.exit(f"net {net} not in {source}")
open(target, "w").write("\n".join(out) + "\n")
PY

python3 "$repo/scripts/gap_crossings.py" --grid "$gaps/grid.txt" --segments "$work/segments.txt" \
  --paths "$correlation/paths.tsv" --def "$routed_def" --fail-on-worst > "$work/gaps.txt" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "CHECK FAIL" "$work/gaps.txt" || ! grep -qF "$net" "$work/gaps.txt"; then
  echo "SELFTEST FAIL: the lengthened route of $net was not rejected (exit $status)"
  exit 1
fi
echo "SELFTEST PASS: the lengthened route of $net was rejected"
