#!/bin/bash
# usage: scripts/reset_state_selftest.sh OUTPUT_DIR
# The reset-state check must refuse a copy of the RTL whose m_axis_tlast has lost its reset.
set -euo pipefail
out=$1
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"

# BREAK ONE RESET
before=$(grep -c "m_axis_tlast <= 1'b0;" "$out/rtl/trk_result_stream.sv")
sed -i "0,/m_axis_tlast <= 1'b0;/{/m_axis_tlast <= 1'b0;/d}" "$out/rtl/trk_result_stream.sv"
after=$(grep -c "m_axis_tlast <= 1'b0;" "$out/rtl/trk_result_stream.sv" || true)
if [ "$after" -ne $((before - 1)) ]; then
  echo "reset-state selftest: could not remove the reset of m_axis_tlast"
  exit 1
fi

if bash tools/reset_sim.sh "$out/sim" "$out"/rtl/*.sv tests/reset/reset_state_tb.sv > "$out/check.log" 2>&1; then
  cat "$out/check.log"
  echo "reset-state selftest: the broken copy passed"
  exit 1
fi
if ! grep -q "^FAIL m_axis_tlast is unknown" "$out/check.log"; then
  tail -20 "$out/check.log"
  echo "reset-state selftest: the broken copy failed for another reason"
  exit 1
fi
grep "^FAIL" "$out/check.log" | sort -u
echo "reset-state selftest: the broken copy was refused"
