#!/bin/bash
# usage: scripts/power_breakdown_selftest.sh SIGNOFF DEF OUTPUT_DIR [power_breakdown options]
set -euo pipefail
if [ $# -lt 3 ]; then
  echo "usage: $0 SIGNOFF DEF OUTPUT_DIR [power_breakdown options]" >&2
  exit 2
fi
signoff=$1
def=$2
out=$3
shift 3
for file in "$signoff/report.json" "$signoff/power/instances.tsv" "$def"; do
  [ -f "$file" ] || { echo "power breakdown selftest: $file does not exist"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
failed=0

# expect NAME PATTERN FOLDER [options]: the script must refuse FOLDER with a message matching PATTERN
expect() {
  local name=$1 pattern=$2 folder=$3
  shift 3
  if python3 scripts/power_breakdown.py "$folder" "$def" "$@" --out "$out/$name.rst" > "$out/$name.log" 2>&1; then
    echo "FAIL $name: accepted"
    failed=1
  elif ! grep -q -- "$pattern" "$out/$name.log"; then
    echo "FAIL $name: refused for another reason: $(tail -1 "$out/$name.log")"
    failed=1
  else
    echo "PASS $name: $(tail -1 "$out/$name.log")"
  fi
}

# CLEAN INPUT
if python3 scripts/power_breakdown.py "$signoff" "$def" "$@" --out "$out/clean.rst" > "$out/clean.log" 2>&1 &&
   grep -q "^Power by unit" "$out/clean.rst"; then
  echo "PASS clean: $(tail -1 "$out/clean.log")"
else
  echo "FAIL clean: $(tail -1 "$out/clean.log")"
  failed=1
fi

# UNPARSABLE POWER
# The first clkbuf row's total_w becomes "0.0.1", which float() refuses.
mkdir -p "$out/unparsable/power"
cp "$signoff/report.json" "$out/unparsable/"
awk -F'\t' -v OFS='\t' '
  NR == 1 { for (i = 1; i <= NF; i++) if ($i == "total_w") column = i }
  NR > 1 && !done && $2 ~ /clkbuf/ { $column = "0.0.1"; done = 1 }
  { print }
  END { if (!done) exit 1 }' "$signoff/power/instances.tsv" > "$out/unparsable/power/instances.tsv"
expect unparsable "total_w: '0.0.1' is not a number" "$out/unparsable" "$@"

# TOTAL OFF BY 0.05 MW
mkdir -p "$out/total/power"
cp "$signoff/power/instances.tsv" "$out/total/power/"
python3 - "$signoff/report.json" "$out/total/report.json" <<'EDIT'
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] += 0.05
json.dump(report, open(sys.argv[2], "w"), indent=1)
EDIT
expect total "does not match report.json power_mw" "$out/total" "$@"

if [ $failed -ne 0 ]; then
  echo "power breakdown selftest: FAIL"
  exit 1
fi
echo "power breakdown selftest: PASS"
