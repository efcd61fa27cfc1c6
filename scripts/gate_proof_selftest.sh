#!/bin/bash
# usage: scripts/gate_proof_selftest.sh OUTPUT_DIR
set -uo pipefail
if [ $# -ne 1 ]; then
  echo "usage: $0 OUTPUT_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
patch_file=$root/tests/proofs/gate_enable_missing.patch
unit=trk_sample_fifo
rm -rf "$out"
mkdir -p "$out/fault/rtl" "$out/repaired/rtl"

fail() {
  echo "gate proof selftest: $1"
  exit 1
}

command -v patch > /dev/null || fail "patch is not installed"
[ -f "$patch_file" ] || fail "$patch_file is missing"

# FAULTY COPY
cp "$root"/rtl/*.sv "$out/fault/rtl/"
patch --fuzz=0 --silent -p1 -d "$out/fault" < "$patch_file" > "$out/patch.log" 2>&1 ||
  { cat "$out/patch.log"; fail "the patch does not apply to rtl/$unit.sv"; }
grep -q "u_settle_gate" "$out/fault/rtl/$unit.sv" || fail "the patched copy has no u_settle_gate"

"$root/scripts/gate_proof.sh" "$out/fault/proof" "$out/fault/rtl" > "$out/fault.log" 2>&1
status=$?
cat "$out/fault.log"
[ $status -ne 0 ] || fail "the proof passed the faulty copy"
grep -q "^FAIL $unit: part b, .*u_settle_gate: .*settle_count" "$out/fault.log" ||
  fail "the proof did not refuse $unit for part b at u_settle_gate"

# REPAIRED COPY
# The same gate with settle_restart added to its enable must pass, so the failure above comes
# from the missing load condition alone. Other units are left to the proof itself.
cp "$out/fault/rtl"/*.sv "$out/repaired/rtl/"
sed -i "s/assign settle_load = cic_valid & (settle_count != 2'd0);/assign settle_load = settle_restart | cic_valid \& (settle_count != 2'd0);/" \
  "$out/repaired/rtl/$unit.sv"
grep -q "assign settle_load = settle_restart |" "$out/repaired/rtl/$unit.sv" || fail "could not repair the enable"
"$root/scripts/gate_proof.sh" "$out/repaired/proof" "$out/repaired/rtl" > "$out/repaired.log" 2>&1
grep "^PROVED $unit:\|^FAIL $unit:" "$out/repaired.log"
grep -q "^PROVED $unit: 1 gates, 2 gated flops$" "$out/repaired.log" || fail "the proof refused the repaired copy"

echo "gate proof selftest: the missing load condition was refused and the repaired enable proved"
