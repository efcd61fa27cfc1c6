#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
netlist=${1:-build/tahr_trk/6_detail_place.v}
report=${2:-build/tahr_trk/reports/scan_chains.rpt}
output=${3:-build/scan/selftest}

# BROKEN COPIES
# Each copy must fail on the broken chain in simulation and pass on every other, so that the flush
# is seen to fail for the right reason.
chains=$(grep -c "^chain " "$report" || true)
failures=0
for case in "swap 3" "tie 7"; do
  read -r mode chain <<< "$case"
  folder=$output/$mode
  mkdir -p "$folder"
  if ! python3 scripts/scan_break.py "$netlist" "$folder/broken.v" --mode "$mode" --chain "$chain"; then
    failures=$((failures + 1))
    continue
  fi
  python3 scripts/scan_flush.py "$folder/broken.v" "$report" "$folder" > "$folder/flush.log" 2>&1
  status=$?
  grep -E "^chain [0-9]+ .*(PASS|FAIL)" "$folder/flush.log"
  missed=$(grep -cE "^chain $chain .* FAIL " "$folder/flush.log")
  passed=$(grep -E "^chain [0-9]+ .* PASS " "$folder/flush.log" | grep -vcE "^chain $chain ")
  if [ "$status" -ne 0 ] && [ "$missed" -eq 1 ] && [ "$passed" -eq $((chains - 1)) ]; then
    echo "scan flush selftest: $mode on chain $chain caught"
  else
    echo "scan flush selftest: $mode on chain $chain NOT CAUGHT (exit $status, log in $folder/flush.log)"
    failures=$((failures + 1))
  fi
done
[ "$failures" -eq 0 ]
