#!/bin/bash
# usage: scripts/gate_proof.sh OUTPUT_DIR [RTL_DIR]
set -uo pipefail
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 OUTPUT_DIR [RTL_DIR]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath "${2:-$root/rtl}")
rm -rf "$1"
mkdir -p "$1"
out=$(realpath "$1")

for tool in yosys git tar timeout realpath; do
  command -v "$tool" > /dev/null || { echo "FAIL $tool is not installed"; exit 1; }
done
[ -d "$rtl" ] || { echo "FAIL $rtl is missing"; exit 1; }

# RELEASE 1.1
release_1_1=69f8a70
mkdir -p "$out/release_1_1"
git -C "$root" archive "$release_1_1" rtl | tar -x -C "$out/release_1_1" ||
  { echo "FAIL no RTL of release 1.1 at commit $release_1_1"; exit 1; }

# UNITS
units=()
for file in "$rtl"/trk_*.sv; do
  unit=$(basename "$file" .sv)
  case $unit in
    trk_sram_*|trk_clock_gate|trk_clock_mux|trk_sync|trk_reset_sync) continue ;;
  esac
  grep -q "^module $unit\b" "$file" || { echo "FAIL $unit: $file holds no module $unit"; exit 1; }
  units+=("$unit")
done
[ ${#units[@]} -gt 0 ] || { echo "FAIL no unit in $rtl"; exit 1; }

# CELL MODELS
# The clock mux cell is read as its function. The gate cell only has to exist, because every
# trk_clock_gate is kept as a black box and then opened or checked by the model script.
cat > "$out/cells.v" <<'VERILOG'
module sky130_fd_sc_hd__mux2_2 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule

(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
endmodule
VERILOG

# MODEL SCRIPT
# Runs inside Yosys. It writes three netlists of the unit with every flop cut into a state input
# and outputs for its next state and controls: gold.il (release 1.1) and gate.il (release 1.2) with
# every gate as a wire, and hold.il (release 1.2) with one output per new gate that is true when the
# gate is open or no flop behind it changes.
cat > "$out/gate_model.py" <<'PYTHON'
import os
import re
from pyosys import libyosys as ys

unit = os.environ["PROOF_UNIT"]
folder = os.environ["PROOF_DIR"]
cells = os.environ["PROOF_CELLS"]
CLOCKED = ("$dff", "$adff", "$aldff", "$dffsr")
LATCHES = ("$dlatch", "$adlatch")
problems = []


def ident(name):
    return ys.IdString(name if name[0] in "\\$" else "\\" + name)


def port(cell, name):
    return cell.getPort(ident(name))


def plain(name):
    return name.str()[1:] if name.str().startswith("\\") else name.str()


def elaborate(files):
    design = ys.Design()
    ys.run_pass(f"read_verilog -sv {cells}", design)
    ys.run_pass(f"read_slang {files} --top {unit} --blackboxed-module trk_clock_gate", design)
    ys.run_pass(f"hierarchy -top {unit}", design)
    ys.run_pass("proc; flatten; delete t:$scopeinfo; chformal -remove; opt_clean", design)
    ys.run_pass("memory -nomap; memory_map; dffunmap; setundef -zero; opt_clean", design)
    module = design.top_module()
    for cell in module.cells_.values():
        kind = cell.type.str()
        if kind == "\\trk_clock_gate" or kind in CLOCKED or kind in LATCHES:
            continue
        if cell.is_builtin_ff() or not kind.startswith("$") or kind.startswith("$mem"):
            problems.append(f"{plain(cell.name)} is a {plain(cell.type)}, which the proof does not model")
    return design


def gates(module):
    found = [cell for cell in module.cells_.values() if cell.type.str() == "\\trk_clock_gate"]
    return sorted(found, key=lambda cell: cell.name.str())


def register(cell):
    name = plain(cell.name)
    name = re.sub(r"^\$memory\\(.*)\$[0-9]+$", r"\1", name)
    if "$driver$" in name:
        prefix, rest = name.split("$driver$", 1)
        name = prefix + rest
    return name


class Aliases:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections_:
            for a, b in zip(left.bits(), right.bits()):
                self.join(a, b)
        for cell in module.cells_.values():
            if cell.type.str() in ("$buf", "$pos"):
                for a, b in zip(port(cell, "A").bits(), port(cell, "Y").bits()):
                    self.join(a, b)

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def cut(module):
    names = {}
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if kind not in CLOCKED and kind not in LATCHES:
            continue
        name = register(cell)
        if "$" in name or name in names:
            problems.append(f"flop {plain(cell.name)} has no name of its own to pair by")
            continue
        q = port(cell, "Q")
        names[name] = q.size()
        state = module.addWire(ident(f"state:{name}"), q.size())
        state.port_input = True
        module.connect(q, ys.SigSpec(state))

        def expose(role, sig):
            wire = module.addWire(ident(f"{role}:{name}"), sig.size())
            wire.port_output = True
            module.connect(ys.SigSpec(wire), sig)

        def active(pin, polarity):
            sig = port(cell, pin)
            if cell.getParam(ident(polarity)).as_bool():
                return sig
            return module.Not(ident(f"$inverse:{name}:{pin}"), sig)

        if kind in CLOCKED:
            expose("clock", active("CLK", "CLK_POLARITY"))
        else:
            expose("latch", active("EN", "EN_POLARITY"))
        expose("next", port(cell, "D"))
        if kind in ("$adff", "$adlatch"):
            expose("reset", active("ARST", "ARST_POLARITY"))
            expose("reset_value", ys.SigSpec(cell.getParam(ident("ARST_VALUE"))))
        if kind == "$aldff":
            expose("reset", active("ALOAD", "ALOAD_POLARITY"))
            expose("reset_value", port(cell, "AD"))
        if kind == "$dffsr":
            expose("set", active("SET", "SET_POLARITY"))
            expose("clear", active("CLR", "CLR_POLARITY"))
        module.remove(cell)
    module.fixup_ports()
    return names


def open_gates(module, compared):
    for cell in gates(module):
        name = plain(cell.name)
        if name in compared:
            for pin in ("clk", "enable", "test_enable"):
                wire = module.addWire(ident(f"gate:{name}.{pin}"), 1)
                wire.port_output = True
                module.connect(ys.SigSpec(wire), port(cell, pin))
        module.connect(port(cell, "gclk"), port(cell, "clk"))
        module.remove(cell)
    module.fixup_ports()


def ports(module):
    return {plain(wire.name): (wire.port_input, wire.width)
            for wire in module.wires_.values() if wire.port_input or wire.port_output}


# GATES OF BOTH RELEASES
old = elaborate(os.environ["PROOF_OLD_FILES"])
new = elaborate(os.environ["PROOF_NEW_FILES"])
top = new.top_module()
old_gates = {plain(cell.name) for cell in gates(old.top_module())}
new_gates = {plain(cell.name) for cell in gates(top)}
for name in sorted(old_gates - new_gates):
    problems.append(f"gate {name} of release 1.1 is gone")
compared = old_gates & new_gates
summary = [f"compared {name}" for name in sorted(compared)]

# FLOPS BEHIND EACH NEW GATE
aliases = Aliases(top)
readers = {}
for cell in top.cells_.values():
    if cell.type.str() in ("$buf", "$pos"):
        continue
    for pin, sig in cell.connections_.items():
        if cell.input(pin):
            for bit in sig.bits():
                readers.setdefault(aliases.find(bit), []).append((cell, plain(pin)))
leaving = {aliases.find(bit) for wire in top.wires_.values() if wire.port_output
           for bit in ys.SigSpec(wire).bits()}
scan_wire = top.wire(ident("scan_mode"))
scan_bit = aliases.find(ys.SigSpec(scan_wire).bits()[0]) if scan_wire else None

holds = ys.SigSpec()
gated = {}
index = 0
for gate in gates(top):
    name = plain(gate.name)
    if name in compared:
        continue
    index += 1
    if aliases.find(port(gate, "test_enable").bits()[0]) != scan_bit:
        problems.append(f"{name} takes test_enable from another net than scan_mode")
    flops = []
    pending = [aliases.find(port(gate, "gclk").bits()[0])]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in leaving:
            problems.append(f"the clock of {name} leaves the unit")
        for cell, pin in readers.get(bit, []):
            kind = cell.type.str()
            if kind in CLOCKED and pin == "CLK":
                flops.append(cell)
                if not cell.getParam(ident("CLK_POLARITY")).as_bool():
                    problems.append(f"{register(cell)} takes the falling edge of the clock of {name}")
            elif kind == "\\trk_clock_gate" and pin == "clk":
                pending.append(aliases.find(port(cell, "gclk").bits()[0]))
            else:
                problems.append(f"the clock of {name} reaches pin {pin} of {plain(cell.name)}")
    next_state = ys.SigSpec()
    state = ys.SigSpec()
    for cell in flops:
        next_state.append(port(cell, "D"))
        state.append(port(cell, "Q"))
        gated[register(cell)] = cell
    closed = top.And(ident(f"$closed:{name}"),
                     top.Not(ident(f"$shut:{name}"), port(gate, "enable")),
                     top.Not(ident(f"$no_test:{name}"), port(gate, "test_enable")))
    if next_state.size():
        held = top.Eq(ident(f"$held:{name}"), next_state, state)
    else:
        held = ys.SigSpec(ys.Const(1, 1))
    holds.append(top.Or(ident(f"$hold:{name}"), top.Not(ident(f"$open:{name}"), closed), held))
    summary.append(f"gate {index} {name}")
summary.append(f"gated {sum(port(cell, 'Q').size() for cell in gated.values())}")

# HOLD NETLIST
# Each register behind a new gate gets an output that shows it changing, for the report of a failure.
changes = {name: top.Ne(ident(f"$change:{name}"), port(cell, "D"), port(cell, "Q")) for name, cell in gated.items()}
cut(top)
open_gates(top, set())
for wire in top.wires_.values():
    wire.port_output = False
outputs = [(f"hold_{number + 1}", holds.extract(number, 1)) for number in range(holds.size())]
outputs += [(f"changes:{name}", sig) for name, sig in changes.items()]
for name, sig in outputs:
    wire = top.addWire(ident(name), 1)
    wire.port_output = True
    top.connect(ys.SigSpec(wire), sig)
top.fixup_ports()
ys.run_pass(f"opt_clean; rename {unit} hold; write_rtlil {folder}/hold.il", new)

# WIRE MODELS
sides = {}
for side, variable in (("gold", "PROOF_OLD_FILES"), ("gate", "PROOF_NEW_FILES")):
    design = elaborate(os.environ[variable])
    module = design.top_module()
    open_gates(module, compared)
    ys.run_pass("opt_clean", design)
    sides[side] = (design, module)
gold, gold_top = sides["gold"]
gate, gate_top = sides["gate"]

# scan_mode is new to most units, so in release 1.2 nothing may read it once the gates are wires.
if "scan_mode" not in ports(gold_top) and "scan_mode" in ports(gate_top):
    aliases = Aliases(gate_top)
    scan_bit = aliases.find(ys.SigSpec(gate_top.wire(ident("scan_mode"))).bits()[0])
    for cell in gate_top.cells_.values():
        for pin, sig in cell.connections_.items():
            if cell.input(pin) and any(aliases.find(bit) == scan_bit for bit in sig.bits()):
                problems.append(f"scan_mode reaches pin {plain(pin)} of {plain(cell.name)}")
    wire = gold_top.addWire(ident("scan_mode"), 1)
    wire.port_input = True
    gold_top.fixup_ports()

gold_registers = cut(gold_top)
gate_registers = cut(gate_top)
for name in sorted(set(gold_registers) - set(gate_registers)):
    problems.append(f"register {name} of release 1.1 has no partner")
for name in sorted(set(gate_registers) - set(gold_registers)):
    problems.append(f"register {name} of release 1.2 has no partner")
for name in sorted(set(gold_registers) & set(gate_registers)):
    if gold_registers[name] != gate_registers[name]:
        problems.append(f"register {name} changed width")
gold_ports = ports(gold_top)
gate_ports = ports(gate_top)
for name in sorted(set(gold_ports) | set(gate_ports)):
    if name.split(":", 1)[-1] in set(gold_registers) ^ set(gate_registers):
        continue
    if gold_ports.get(name) != gate_ports.get(name):
        problems.append(f"port {name} differs")
ys.run_pass(f"rename {unit} gold; write_rtlil {folder}/gold.il", gold)
ys.run_pass(f"rename {unit} gate; write_rtlil {folder}/gate.il", gate)

with open(f"{folder}/summary.txt", "w") as handle:
    for line in summary + [f"problem {text}" for text in dict.fromkeys(problems)]:
        handle.write(line + "\n")
PYTHON

# SOURCES OF A UNIT
# Each module has a file of its own name, so the unit's file and the files of the modules named in
# them make up the source list.
sources() {
  local folder=$1 list=$2 added=1 file word
  while [ $added -eq 1 ]; do
    added=0
    for file in $list; do
      for word in $(sed 's://.*::' "$file" | grep -ohE '\b[a-z][a-z0-9_]*\b' | sort -u); do
        if [ -f "$folder/$word.sv" ] && [[ " $list " != *" $folder/$word.sv "* ]]; then
          list="$list $folder/$word.sv"
          added=1
        fi
      done
    done
  done
  echo "$list"
}

limit=60
prove() {
  local unit=$1 dir=$out/$1 status differing
  mkdir -p "$dir"
  if [ ! -f "$out/release_1_1/rtl/$unit.sv" ]; then
    echo "FAIL $unit: release 1.1 has no $unit"
    return
  fi

  # MODELS
  PROOF_UNIT=$unit PROOF_DIR=$dir PROOF_CELLS=$out/cells.v \
    PROOF_OLD_FILES=$(sources "$out/release_1_1/rtl" "$out/release_1_1/rtl/$unit.sv") \
    PROOF_NEW_FILES=$(sources "$rtl" "$rtl/$unit.sv") \
    timeout $limit yosys -q -l "$dir/model.log" -y "$out/gate_model.py" > "$dir/model.out" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -f "$dir/summary.txt" ]; then
    echo "FAIL $unit: no model (exit $status), $(cat "$dir/model.log" "$dir/model.out" | grep -m 1 -E '(error|ERROR|Error):' | head -c 200)"
    return
  fi
  if grep -q "^problem " "$dir/summary.txt"; then
    echo "FAIL $unit: $(grep "^problem " "$dir/summary.txt" | head -3 | cut -d' ' -f2- | paste -sd ';' | sed 's/;/; /g')"
    return
  fi

  # PART A
  # Flops are cut, so both sides share every register and the proof holds from any state.
  timeout $limit yosys -q -l "$dir/part_a.log" -p "read_rtlil $dir/gold.il; read_rtlil $dir/gate.il;
    miter -equiv -flatten -make_assert -make_outcmp gold gate miter; hierarchy -top miter; opt -fast;
    select -assert-count 1 t:\$assert; sat -prove-asserts -verify -show-ports" > /dev/null 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    if grep -q "proof did fail" "$dir/part_a.log"; then
      differing=$(awk '$1 ~ /\\cmp_/ && $NF == 0 { sub(/.*cmp_/, "", $1); print $1 }' "$dir/part_a.log" | head -4 | paste -sd ' ')
      echo "FAIL $unit: part a, differs at ${differing:-a point named in $dir/part_a.log}"
    else
      echo "FAIL $unit: part a undecided (exit $status), log in $dir/part_a.log"
    fi
    return
  fi

  # PART B
  local gates=0 number name changed compared
  while read -r _ number name; do
    timeout $limit yosys -q -l "$dir/part_b_$number.log" -p "read_rtlil $dir/hold.il;
      sat -set scan_mode 0 -prove hold_$number 1 -verify -show-ports" > /dev/null 2>&1
    status=$?
    if [ $status -ne 0 ]; then
      if grep -q "proof did fail" "$dir/part_b_$number.log"; then
        changed=$(awk '$1 ~ /\\changes:/ && $NF == 1 { sub(/.*changes:/, "", $1); print $1 }' "$dir/part_b_$number.log" | head -4 | paste -sd ' ')
        echo "FAIL $unit: part b, flops change behind closed $name: ${changed:-see $dir/part_b_$number.log}"
      else
        echo "FAIL $unit: part b undecided for $name (exit $status), log in $dir/part_b_$number.log"
      fi
      return
    fi
    gates=$((gates + 1))
  done < <(grep "^gate " "$dir/summary.txt")
  compared=$(grep -c "^compared " "$dir/summary.txt")
  echo "PROVED $unit: $gates gates, $(awk '$1 == "gated" { print $2 }' "$dir/summary.txt") gated flops$(
    [ "$compared" -eq 0 ] || echo " ($compared gate of release 1.1 compared at its pins)")"
}

# PROOFS
jobs=4
start=$(date +%s)
for unit in "${units[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
    wait -n
  done
  prove "$unit" > "$out/$unit.verdict" 2>&1 &
done
wait

failed=0
for unit in "${units[@]}"; do
  verdict=$(grep -m 1 -E "^(PROVED|FAIL) $unit:" "$out/$unit.verdict")
  echo "${verdict:-FAIL $unit: no verdict, see $out/$unit.verdict}"
  [[ $verdict == PROVED* ]] || failed=$((failed + 1))
done
echo "$(( ${#units[@]} - failed )) proved, $failed failed in $(( $(date +%s) - start )) s"
[ $failed -eq 0 ]
