#!/bin/bash
# usage: scripts/mutant_102_proof.sh OUTPUT_DIR [PATCH]
set -uo pipefail
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 OUTPUT_DIR [PATCH]" >&2
  exit 2
fi
out=$1
patch_file=${2:-tests/proofs/mutant_102.patch}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  exit 1
}

for tool in yosys yosys-abc patch timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$patch_file" ] || fail "$patch_file is missing"

# READS OF CURRENT_FINAL
# Mutant 102 inverts every read of current_final. The patch writes out the two holds of the word
# queue and inverts the operand stage's read, so a read added anywhere else must stop the proof.
reads=$(grep -E '\bcurrent_final\b' rtl/trk_ratio.sv | grep -vE '^ *(logic +current_final;|current_final <= )' | sed 's/^ *//')
[ "$reads" = "operand_final <= current_final & ~point_abort;" ] ||
  fail "the reads of current_final in rtl/trk_ratio.sv are not those the patch inverts: $reads"

# MUTATED COPY
mutant=$out/trk_ratio_mutant.sv
patch --fuzz=0 --silent --reject-file="$out/patch.rej" -o "$mutant" rtl/trk_ratio.sv "$patch_file" > "$out/patch.log" 2>&1 ||
  { cat "$out/patch.log"; fail "$patch_file does not apply to rtl/trk_ratio.sv"; }
sed -i 's/^module trk_ratio (/module trk_ratio_mutant (/' "$mutant"
grep -q '^module trk_ratio_mutant (' "$mutant" || fail "the mutated copy has no module trk_ratio_mutant"
diff rtl/trk_ratio.sv "$mutant" | grep '^[<>]' | grep -v 'module trk_ratio' | sed 's/^\([<>]\) */mutant \1 /'

# MITER
# Every flop starts at zero and the units see reset in the first cycle, so the compare starts from
# the reset state. The full-case muxes that proc leaves with an unknown input take the other input.
cat > "$out/miter.ys" <<SCRIPT
read_slang rtl/trk_ratio.sv $mutant tests/proofs/ratio_miter.sv --top ratio_miter
hierarchy -top ratio_miter
proc
flatten
async2sync
chformal -lower
opt_expr -mux_undef
opt_clean
techmap
opt_clean
dffunmap
aigmap
opt_clean
setundef -zero -init
select -assert-count 1 t:\$assert
write_aiger -zinit $out/miter.aig
SCRIPT
yosys -q -l "$out/miter.log" -s "$out/miter.ys" > /dev/null 2>&1 || { tail -5 "$out/miter.log"; fail "no miter, log in $out/miter.log"; }

# PROOF
# Retiming, interpolation, BDD reachability and PDR are off, so the verdict comes from register
# correspondence by induction of up to eight frames. With induction stopped at four frames and PDR
# for the rest, this miter was proved once in 30 s and left undecided after 10 min once its mapping
# changed slightly.
# The prover runs in the output folder, because it can leave a reduced miter in its working folder.
start=$(date +%s)
(cd "$out" && timeout 1200 yosys-abc -c "read_aiger miter.aig; print_stats; dprove -r -m -j -p -v -F 8 -V 0" \
  > proof.log 2>&1)
status=$?
echo "proof: $(( $(date +%s) - start )) s, exit $status, log in $out/proof.log"
[ "$status" -eq 0 ] || fail "yosys-abc exited with $status"

grep -qE "i/o = +[0-9]+/ +1 +lat = +[1-9]" "$out/proof.log" || fail "the miter has no single output or no flops"
grep -E "^(No output failed|Output [0-9]+ of miter|Latch-corr|K-step|Networks are)" "$out/proof.log"
verdicts=$(grep -c "^Networks are" "$out/proof.log")
[ "$verdicts" -eq 1 ] || fail "$verdicts verdict lines in the proof log"
if grep -q "^Networks are equivalent\." "$out/proof.log"; then
  echo "PASS the mutated copy equals trk_ratio at every port from reset"
  exit 0
fi
if grep -q "^Networks are not equivalent\." "$out/proof.log"; then
  fail "ports differ, $(grep -m 1 -oE 'asserted in frame [0-9]+' "$out/proof.log")"
fi
fail "undecided: $(grep "^Networks are" "$out/proof.log")"
