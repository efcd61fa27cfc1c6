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

# Applies one sed expression to a file of the faulty copy and checks that it changed the file.
rewire() {
  local file=$out/fault/rtl/$1.sv
  cp "$file" "$file.before"
  sed -i "$2" "$file"
  ! cmp -s "$file" "$file.before" || fail "could not rewire $1"
  rm "$file.before"
}

command -v patch > /dev/null || fail "patch is not installed"
[ -f "$patch_file" ] || fail "$patch_file is missing"

# FAULTY COPY
cp "$root"/rtl/*.sv "$out/fault/rtl/"
patch --fuzz=0 --silent -p1 -d "$out/fault" < "$patch_file" > "$out/patch.log" 2>&1 ||
  { cat "$out/patch.log"; fail "the patch does not apply to rtl/$unit.sv"; }
grep -q "u_settle_gate" "$out/fault/rtl/$unit.sv" || fail "the patched copy has no u_settle_gate"

# SPLIT REGISTERS ON THE WRONG BITS
# The two halves of the row and of the prefetch word trade places, and the band power slices
# move up one bit, which leaves bit 0 undriven and the top bit of the upper slice unread.
rewire trk_ratio 's/assign row_data\[32 \* half +: 32\] = row_half;/assign row_data[32 * (1 - half) +: 32] = row_half;/'
rewire trk_result_stream 's/assign prefetch_data\[32 \* half +: 32\] = prefetch_half;/assign prefetch_data[32 * (1 - half) +: 32] = prefetch_half;/'
rewire trk_spectrum "s/assign band_power_result = {band_power_high, band_power_low};/assign band_power_result = {band_power_high[18:0], band_power_low, 1'b0};/"

"$root/scripts/gate_proof.sh" "$out/fault/proof" "$out/fault/rtl" > "$out/fault.log" 2>&1
status=$?
cat "$out/fault.log"
[ $status -ne 0 ] || fail "the proof passed the faulty copy"
grep -q "^FAIL $unit: part b, .*u_settle_gate: .*settle_count" "$out/fault.log" ||
  fail "the proof did not refuse $unit for part b at u_settle_gate"
grep -q "^FAIL trk_ratio: part a, differs at .*row_data and after 4 edges at .*row_data" "$out/fault.log" ||
  fail "the proof did not refuse trk_ratio for the swapped row halves at every depth"
grep -q "^FAIL trk_result_stream: part a, differs at .*m_axis_tdata" "$out/fault.log" ||
  fail "the proof did not refuse trk_result_stream for the swapped prefetch halves"
grep -q "^FAIL trk_spectrum: part a, differs at .*band_power_high.* and 0 edges after reset at .*result_band_power" "$out/fault.log" ||
  fail "the proof did not refuse trk_spectrum for the shifted band power slices"

# SWAPPED WAITING WORD
# With the waiting word halves swapped, trk_ratio differs from its reference at every depth. Only
# the unit and its gate are copied, so the proof runs on trk_ratio alone. Against release 1.1 the
# swap showed two edges after reset, but the reference of trk_ratio is now release 1.3, the same
# design but for the swap, so this copy no longer exercises the search from reset.
mkdir -p "$out/reset/rtl"
cp "$root/rtl/trk_ratio.sv" "$root/rtl/trk_clock_gate.sv" "$out/reset/rtl/"
sed -i 's/assign waiting_word\[32 \* half +: 32\] = waiting_half;/assign waiting_word[32 * (1 - half) +: 32] = waiting_half;/' \
  "$out/reset/rtl/trk_ratio.sv"
grep -q "waiting_word\[32 \* (1 - half)" "$out/reset/rtl/trk_ratio.sv" || fail "could not swap the waiting word halves"
"$root/scripts/gate_proof.sh" "$out/reset/proof" "$out/reset/rtl" > "$out/reset.log" 2>&1
cat "$out/reset.log"
grep -q "^FAIL trk_ratio: part a, differs at next:current_word and after 4 edges at .*current_word" "$out/reset.log" ||
  fail "the proof did not find the swapped waiting word halves"

# REPAIRED COPY
# The same gate with settle_restart added to its enable must pass, so the failure above comes
# from the missing load condition alone. Other units are left to the proof itself.
cp "$root"/rtl/*.sv "$out/repaired/rtl/"
patch --fuzz=0 --silent -p1 -d "$out/repaired" < "$patch_file" > /dev/null 2>&1 || fail "the patch does not apply twice"
sed -i "s/assign settle_load = cic_valid & (settle_count != 2'd0);/assign settle_load = settle_restart | cic_valid \& (settle_count != 2'd0);/" \
  "$out/repaired/rtl/$unit.sv"
grep -q "assign settle_load = settle_restart |" "$out/repaired/rtl/$unit.sv" || fail "could not repair the enable"
"$root/scripts/gate_proof.sh" "$out/repaired/proof" "$out/repaired/rtl" > "$out/repaired.log" 2>&1
grep "^PROVED $unit:\|^FAIL $unit:" "$out/repaired.log"
grep -q "^PROVED $unit: 31 gates, 633 gated flops (part a against release 1.3)$" "$out/repaired.log" ||
  fail "the proof refused the repaired copy"

echo "gate proof selftest: the missing load condition, the misplaced slices and the swapped waiting word were refused, and the repaired enable proved"
