#!/bin/bash
# usage: scripts/mutant_proof.sh OUTPUT_DIR MUTANT [PATCH]
set -uo pipefail
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 OUTPUT_DIR MUTANT [PATCH]" >&2
  exit 2
fi
out=$1
mutant_number=$2
patch_file=${3:-tests/proofs/mutant_$mutant_number.patch}
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

fail() {
  echo "FAIL $1"
  exit 1
}

for tool in yosys yosys-abc patch timeout realpath; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$patch_file" ] || fail "$patch_file is missing"

# MUTANTS
# Each mutant of the ratio in the sign-off's draw that no port can show has a patch written from the
# mutated netlist and an invariant in the miter. The lines of the unit that the patch stands for are
# checked first, so that a change of the unit cannot leave the patch describing another mutant.
case $mutant_number in
  105)
    # Mutant 105 inverts every read of current_final. The patch writes out the two holds of the word
    # queue and inverts the operand stage's read, so a read added anywhere else must stop the proof.
    invariant=FINAL_TOGGLE
    reads=$(grep -E '\bcurrent_final\b' rtl/trk_ratio.sv | grep -vE '^ *(logic +current_final;|current_final <= )' | sed 's/^ *//')
    [ "$reads" = "operand_final <= current_final & ~point_abort;" ] ||
      fail "the reads of current_final in rtl/trk_ratio.sv are not those the patch inverts: $reads"
    ;;
  113)
    # Mutant 113 holds the ~point_abort term of operand_valid at 1. The patch drops the term from the
    # one line that loads operand_valid outside reset.
    invariant=ABORT_PRODUCT
    loads=$(grep -E '\boperand_valid <= ' rtl/trk_ratio.sv | grep -v "<= 1'b0;" | sed 's/^ *//')
    [ "$loads" = "operand_valid <= current_valid & ~point_abort;" ] ||
      fail "the loads of operand_valid in rtl/trk_ratio.sv are not the one the patch changes: $loads"
    ;;
  *)
    fail "no proof for mutant $mutant_number, only for 105 and 113"
    ;;
esac

# MUTATED COPY
mutant=$out/trk_ratio_mutant.sv
patch --fuzz=0 --silent --reject-file="$out/patch.rej" -o "$mutant" rtl/trk_ratio.sv "$patch_file" > "$out/patch.log" 2>&1 ||
  { cat "$out/patch.log"; fail "$patch_file does not apply to rtl/trk_ratio.sv"; }
sed -i 's/^module trk_ratio (/module trk_ratio_mutant (/' "$mutant"
grep -q '^module trk_ratio_mutant (' "$mutant" || fail "the mutated copy has no module trk_ratio_mutant"
diff rtl/trk_ratio.sv "$mutant" | grep '^[<>]' | grep -v 'module trk_ratio' | sed 's/^\([<>]\) */mutant \1 /'

# GATE CELL
# Only the cell's pins are read. The model script below turns every gated flop into a flop on the
# gate's clock that loads when the gate's enable or test enable is high, which is what the latch of
# the cell passes on the next rising edge.
cat > "$out/gate_cell.v" <<'VERILOG'
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
endmodule
VERILOG

cat > "$out/gate_model.py" <<'PYTHON'
import os
from pyosys import libyosys as ys

CELL = "\\sky130_fd_sc_hd__sdlclkp_4"
FLOPS = ("$dff", "$adff", "$aldff")


def run(script, design):
    with open(script) as handle:
        for command in handle.read().splitlines():
            if command.strip():
                ys.run_pass(command, design)


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


design = ys.Design()
run(os.environ["PROOF_READ"], design)
module = design.top_module()

# Wires joined by a connection are one net.
parent = {}


def net(bit):
    while bit in parent:
        bit = parent[bit]
    return bit


for left, right in module.connections_:
    for a, b in zip(left.bits(), right.bits()):
        a, b = net(a), net(b)
        if a != b:
            parent[a] = b

gates = {}
for cell in module.cells_.values():
    if cell.type.str() == CELL:
        gates[net(port(cell, "GCLK").bits()[0])] = cell

problems = []
count = 0
for cell in list(module.cells_.values()):
    kind = cell.type.str()
    if kind == CELL:
        continue
    for pin, sig in cell.connections_.items():
        if any(net(bit) in gates for bit in sig.bits()) and not (kind in FLOPS and pin.str() == "\\CLK"):
            problems.append(f"a gated clock reaches pin {pin.str()[1:]} of {cell.name.str()}")
    if kind not in FLOPS or net(port(cell, "CLK").bits()[0]) not in gates:
        continue
    if not cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool():
        problems.append(f"{cell.name.str()} takes the falling edge of a gated clock")
    gate = gates[net(port(cell, "CLK").bits()[0])]
    enable = module.Or(ys.IdString(f"$gate_open${count}"), port(gate, "GATE"), port(gate, "SCE"))
    cell.setPort(ys.IdString("\\D"), module.Mux(ys.IdString(f"$gate_hold${count}"), port(cell, "Q"), port(cell, "D"), enable))
    cell.setPort(ys.IdString("\\CLK"), port(gate, "CLK"))
    count += 1

for gate in set(gates.values()):
    module.remove(gate)
print(f"gates {len(set(gates.values()))}, gated flops {count}")
for problem in problems:
    print(f"problem: {problem}")
if problems or count == 0:
    raise SystemExit(1)
run(os.environ["PROOF_REST"], design)
PYTHON

# MITERS
# Every flop starts at zero and the units see reset in the first cycle, so the compare starts from
# the reset state. The full-case muxes that proc leaves with an unknown input take the other input.
# The proof miter holds the port compare and the mutant's invariant. The compare miter holds the port
# compare alone and is built only when the proof fails, to tell a port difference from the rest.
miter() {
  local kind=$1 define=$2 asserts=$3
  cat > "$out/$kind.read.ys" <<SCRIPT
read_verilog $out/gate_cell.v
read_slang $define rtl/trk_clock_gate.sv rtl/trk_ratio.sv $mutant tests/proofs/ratio_miter.sv --top ratio_miter
hierarchy -top ratio_miter
proc
flatten
opt_clean
SCRIPT
  cat > "$out/$kind.rest.ys" <<SCRIPT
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
select -assert-count $asserts t:\$assert
write_aiger -zinit $out/$kind.aig
SCRIPT
  PROOF_READ=$out/$kind.read.ys PROOF_REST=$out/$kind.rest.ys \
    timeout 300 yosys -q -l "$out/$kind.log" -y "$out/gate_model.py" > "$out/$kind.out" 2>&1 ||
    { tail -5 "$out/$kind.out"; fail "no $kind miter, log in $out/$kind.log"; }
  grep -E "^(gates|problem)" "$out/$kind.out" | sed "s/^/$kind miter: /"
}

miter proof "-D $invariant" 2

# PROOF
# Both assertions are joined into one output. Bounded model checking of three frames is the base
# case, and one step of induction on the miter reduced by latch correspondence is the inductive case,
# so the invariant and the port compare hold in every cycle from reset. Signal correspondence (&scorr)
# in place of lcorr left the induction of mutant 113 undecided once, with the same invariant.
# The prover runs in the output folder, because it can leave files in its working folder.
start=$(date +%s)
(cd "$out" && timeout 600 yosys-abc -c "read_aiger proof.aig; print_stats; bmc3 -F 3; orpos; lcorr; print_stats; ind -F 2" \
  > proof.log 2>&1)
status=$?
echo "proof: $(( $(date +%s) - start )) s, exit $status, log in $out/proof.log"
[ "$status" -eq 0 ] || fail "yosys-abc exited with $status"

grep -qE "i/o = +[0-9]+/ +2 +lat = +[1-9]" "$out/proof.log" || fail "the proof miter has not two outputs and flops"
grep -E "^(No output asserted|Output [0-9]+ of miter|Networks are)" "$out/proof.log"
proved=0
if grep -q "^No output asserted in 3 frames" "$out/proof.log" && [ "$(grep -c "^Networks are" "$out/proof.log")" -eq 1 ] &&
   grep -q "^Networks are equivalent\." "$out/proof.log"; then
  proved=1
fi
if [ "$proved" -eq 1 ]; then
  echo "PASS the mutated copy equals trk_ratio at every port from reset"
  exit 0
fi

# COUNTEREXAMPLE
# The proof did not close. The port compare alone is searched for 16 frames or 5 minutes: a hit is a
# port difference, and anything else leaves the proof undecided or the invariant wrong.
miter compare "" 1
(cd "$out" && timeout 600 yosys-abc -c "read_aiger compare.aig; print_stats; bmc3 -F 16 -T 300" > compare.log 2>&1)
status=$?
grep -E "^(No output asserted|Output [0-9]+ of miter)" "$out/compare.log"
[ "$status" -eq 0 ] || fail "undecided, and the search for a port difference exited with $status"
frame=$(grep -m 1 -oE "asserted in frame [0-9]+" "$out/compare.log")
[ -n "$frame" ] && fail "ports differ, $frame"
grep -q "^No output asserted in 16 frames" "$out/compare.log" ||
  fail "undecided, and the search for a port difference did not finish 16 frames"
fail "undecided: the ports agree for 16 frames, and the invariant of mutant $mutant_number does not close"
