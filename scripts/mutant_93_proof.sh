#!/bin/bash
# usage: scripts/mutant_93_proof.sh OUTPUT_DIR [PATCH]
set -uo pipefail
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 OUTPUT_DIR [PATCH]" >&2
  exit 2
fi
# patch writes no file through a link, and build is often one
out=$(realpath -m "$1")
patch_file=${2:-tests/proofs/mutant_93.patch}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  exit 1
}

for tool in yosys yosys-abc patch timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$patch_file" ] || fail "$patch_file is missing"

# COUNTER ASSIGNMENTS WITH PROCESS AND CONDITION
counter_assignments() {
  awk '
    /^ *always/ { process = $0; sub(/^ */, "", process) }
    /^ *invalid_count <= / { line = $0; sub(/^ */, "", line); print process " | " condition " | " line }
    { condition = $0; sub(/^ */, "", condition) }
  ' "$1"
}

# COUNTER IN THE RTL
# Mutant 93 takes the reset away from invalid_count and leaves its next state alone. The patch moves
# the counter into a process of its own with the same clock and no reset, so the RTL must assign the
# counter in the band-change process alone, with the reset first.
cat > "$out/rtl_counter.txt" <<'EXPECTED'
always_ff @(posedge core_clk_free or negedge core_free_rst_n) begin | if (!core_free_rst_n) begin | invalid_count <= '0;
always_ff @(posedge core_clk_free or negedge core_free_rst_n) begin | end else if (valid_core) begin | invalid_count <= '0;
always_ff @(posedge core_clk_free or negedge core_free_rst_n) begin | end else if (!band_clear) begin | invalid_count <= invalid_count + 6'd1;
EXPECTED
counter_assignments rtl/trk_clock_reset.sv > "$out/rtl_counter.found"
diff "$out/rtl_counter.txt" "$out/rtl_counter.found" > /dev/null ||
  { cat "$out/rtl_counter.found"; fail "rtl/trk_clock_reset.sv does not assign invalid_count as the patch assumes"; }

# MUTATED COPY
mutant=$out/trk_clock_reset_mutant.sv
patch --fuzz=0 --silent --reject-file="$out/patch.rej" -o "$mutant" rtl/trk_clock_reset.sv "$patch_file" > "$out/patch.log" 2>&1 ||
  { cat "$out/patch.log"; fail "$patch_file does not apply to rtl/trk_clock_reset.sv"; }
sed -i 's/^module trk_clock_reset (/module trk_clock_reset_mutant (/' "$mutant"
grep -q '^module trk_clock_reset_mutant (' "$mutant" || fail "the mutated copy has no module trk_clock_reset_mutant"
diff rtl/trk_clock_reset.sv "$mutant" | grep '^[<>]' | grep -v 'module trk_clock_reset' | sed 's/^\([<>]\) */mutant \1 /'

cat > "$out/mutant_counter.txt" <<'EXPECTED'
always_ff @(posedge core_clk_free) begin | if (valid_core) begin | invalid_count <= '0;
always_ff @(posedge core_clk_free) begin | end else if (!band_clear) begin | invalid_count <= invalid_count + 6'd1;
EXPECTED
counter_assignments "$mutant" > "$out/mutant_counter.found"
diff "$out/mutant_counter.txt" "$out/mutant_counter.found" > /dev/null ||
  { cat "$out/mutant_counter.found"; fail "the mutated copy does not clock invalid_count on core_clk_free without reset and with the same next state"; }

# MITER
# clk2fflogic turns every flop and latch into logic on one global step, so each clock and reset is an
# input that may change on any step and a reset acts on the step it is asserted. A reset released on
# the step of a clock edge still holds its flops on that edge. Every flop starts at zero except the
# mutated counter, whose start value comes from six inputs of the AIG.
cat > "$out/miter.ys" <<SCRIPT
read_slang rtl/trk_clock_reset.sv rtl/trk_clock_mux.sv rtl/trk_clock_gate.sv rtl/trk_reset_sync.sv rtl/trk_sync.sv \
  $mutant tests/proofs/band_clear_miter.sv --top band_clear_miter
hierarchy -top band_clear_miter
proc
flatten
clk2fflogic
opt_expr -mux_undef
opt_clean
techmap
opt_clean
dffunmap
aigmap
opt_clean
select -assert-none t:* t:\$_AND_ %d t:\$_NOT_ %d t:\$_FF_ %d t:\$assert %d
select -set counter w:*u_mutant.invalid_count#sampled* %ci1:+\$_FF_[Q] t:\$_FF_ %i
select -assert-count 6 @counter
setundef -zero -init * @counter %d w:*u_mutant.invalid_count#sampled* %d
select -assert-count 1 t:\$assert
write_aiger -zinit $out/miter.aig
SCRIPT
yosys -q -l "$out/miter.log" -s "$out/miter.ys" > /dev/null 2>&1 || { tail -5 "$out/miter.log"; fail "no miter, log in $out/miter.log"; }

# The reader warns about nothing, and Yosys only about the ports it reads as free inputs.
grep -q "^Build succeeded: 0 errors, 0 warnings$" "$out/miter.log" || fail "the reader warned, log in $out/miter.log"
ports=$(sed -n 's/^ *input logic \([a-z_]*\),\{0,1\}$/\1/p' tests/proofs/band_clear_miter.sv | paste -sd '|')
warnings=$(grep '^Warning: ' "$out/miter.log" |
  grep -vE "undriven bits? (band_clear_miter\.\\\\($ports)|in band_clear_miter) like \\\$anyseq\.\$")
[ -z "$warnings" ] || { echo "$warnings"; fail "unexpected warnings in $out/miter.log"; }

# PROOF
# Interpolation is off, because it spends 10 to 30 s here without a verdict. After register
# correspondence about 40 flops are left, few enough for BDD reachability, with PDR behind it.
# The prover runs in the output folder, because it can leave a reduced miter in its working folder.
start=$(date +%s)
(cd "$out" && timeout 300 yosys-abc -c "read_aiger miter.aig; print_stats; dprove -j -v" > proof.log 2>&1)
status=$?
echo "proof: $(( $(date +%s) - start )) s, exit $status, log in $out/proof.log"
[ "$status" -eq 0 ] || fail "yosys-abc exited with $status"

# Twelve ports and the six start bits of the mutated counter are the inputs.
grep -qE "i/o = +18/ +1 +lat = +[1-9]" "$out/proof.log" || fail "the miter does not have 18 inputs, one output and flops"
grep -E "^(No output failed|Output [0-9]+ of miter|Latch-corr|K-step|The miter is|Property|Networks are)" "$out/proof.log"
verdicts=$(grep -c "^Networks are" "$out/proof.log")
[ "$verdicts" -eq 1 ] || fail "$verdicts verdict lines in the proof log"
if grep -qE "^Networks are equivalent\.( |$)" "$out/proof.log"; then
  echo "PASS the mutated copy equals trk_clock_reset at every port from reset"
  exit 0
fi
if grep -qE "^Networks are (NOT EQUIVALENT|not equivalent)\.( |$)" "$out/proof.log"; then
  fail "ports differ, $(grep -m 1 -oE 'asserted in frame [0-9]+' "$out/proof.log")"
fi
fail "undecided: $(grep "^Networks are" "$out/proof.log")"
