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

# RELEASE 1.3
# These units changed their function in release 1.3 (point queue, result commit, one-flop
# crossings), so part a compares them with the RTL of that release, read with its gates as
# wires, in place of release 1.1. For the RTL of that commit part a is then the same design on
# both sides, and part b alone proves the gates. The function itself is left to the bench.
release_1_3=76c38e4
changed_units=" trk_fft trk_ratio trk_registers trk_result_stream trk_sample_fifo trk_sequencer trk_spectrum "
mkdir -p "$out/release_1_3"
git -C "$root" archive "$release_1_3" rtl | tar -x -C "$out/release_1_3" ||
  { echo "FAIL no RTL of release 1.3 at commit $release_1_3"; exit 1; }
cat > "$out/open_gate.sv" <<'VERILOG'
module trk_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);
  assign gclk = clk;
endmodule
VERILOG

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
OLD = os.environ.get("PROOF_OLD_NAME", "release 1.1")
OLD_OPEN = os.environ.get("PROOF_OLD_OPEN") == "1"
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


# The reference of a unit changed after release 1.1 brings its gates as wires of its own.
def elaborate(files, reference=False):
    design = ys.Design()
    ys.run_pass(f"read_verilog -sv {cells}", design)
    boxed = "" if reference and OLD_OPEN else " --blackboxed-module trk_clock_gate"
    ys.run_pass(f"read_slang {files} --top {unit}{boxed}", design)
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


class Flop:
    def __init__(self, module, name, cell, inverses):
        kind = cell.type.str()
        self.q = port(cell, "Q")
        self.roles = {}

        # Flops on one active-low reset share one inverter, so that the reset is seen as one net.
        def active(pin, polarity):
            sig = port(cell, pin)
            if cell.getParam(ident(polarity)).as_bool():
                return sig
            key = tuple(sig.bits())
            if key not in inverses:
                inverses[key] = module.Not(ident(f"$inverse:{name}:{pin}"), sig)
            return inverses[key]

        if kind in CLOCKED:
            self.roles["clock"] = active("CLK", "CLK_POLARITY")
        else:
            self.roles["latch"] = active("EN", "EN_POLARITY")
        self.roles["next"] = port(cell, "D")
        if kind in ("$adff", "$adlatch"):
            self.roles["reset"] = active("ARST", "ARST_POLARITY")
            self.roles["reset_value"] = ys.SigSpec(cell.getParam(ident("ARST_VALUE")))
        if kind == "$aldff":
            self.roles["reset"] = active("ALOAD", "ALOAD_POLARITY")
            self.roles["reset_value"] = port(cell, "AD")
        if kind == "$dffsr":
            self.roles["set"] = active("SET", "SET_POLARITY")
            self.roles["clear"] = active("CLR", "CLR_POLARITY")


def cut(module):
    found = {}
    inverses = {}
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if kind not in CLOCKED and kind not in LATCHES:
            continue
        name = register(cell)
        if "$" in name or name in found:
            problems.append(f"flop {plain(cell.name)} has no name of its own to pair by")
            continue
        found[name] = Flop(module, name, cell, inverses)
        module.remove(cell)
    return found


# A split register gets its clock and reset once per bit, because its slices have their own.
def expose(module, name, bits, split):
    state = module.addWire(ident(f"state:{name}"), len(bits))
    state.port_input = True
    for index, (flop, bit) in enumerate(bits):
        module.connect(flop.q.extract(bit, 1), ys.SigSpec(state).extract(index, 1))
    for role, first in bits[0][0].roles.items():
        if role not in ("clock", "latch", "reset"):
            sig = ys.SigSpec()
            for flop, bit in bits:
                sig.append(flop.roles[role].extract(bit, 1))
        elif split:
            sig = ys.SigSpec()
            for flop, bit in bits:
                sig.append(flop.roles[role])
        else:
            sig = first
        wire = module.addWire(ident(f"{role}:{name}"), sig.size())
        wire.port_output = True
        module.connect(ys.SigSpec(wire), sig)


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and spans[-1][1] == number - 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{low}]" for low, high in reversed(spans))


def element(module, name, width):
    wire = module.wire(ident(name))
    if wire:
        return ys.SigSpec(wire) if wire.width == width else None
    match = re.fullmatch(r"(.*)\[([0-9]+)\]", name)
    array = module.wire(ident(match[1])) if match else None
    if not array or array.width % width:
        return None

    # The elaborator flattens an unpacked array with the element of its left bound at the top, so
    # the declared range is read from the source. Only [SIZE] and [A:B] with numbers are read.
    base = match[1].rsplit(".", 1)[-1]
    declaration = re.compile(r"\b(?:logic|reg|wire|bit)\b[^;=]*?\b" + re.escape(base) +
                             r"\s*\[([^\]]*)\]\s*;")
    found = []
    for file in os.environ["PROOF_NEW_FILES"].split():
        with open(file) as handle:
            source = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        found += declaration.findall(source)
    count = array.width // width
    index = int(match[2])
    bounds = found[0].split(":") if len(found) == 1 else []
    if len(bounds) == 1:
        left, right = 0, count - 1
    elif len(bounds) == 2 and all(bound.strip().isdigit() for bound in bounds):
        left, right = (int(bound) for bound in bounds)
    else:
        problems.append(f"the range of array {match[1]} of the RTL is not one the proof reads")
        return None
    if abs(right - left) + 1 != count or not min(left, right) <= index <= max(left, right):
        return None
    slot = abs(index - left)
    return ys.SigSpec(array).extract(array.width - (slot + 1) * width, width)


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
old = elaborate(os.environ["PROOF_OLD_FILES"], True)
new = elaborate(os.environ["PROOF_NEW_FILES"])
top = new.top_module()
old_gates = {plain(cell.name) for cell in gates(old.top_module())}
new_gates = {plain(cell.name) for cell in gates(top)}
for name in sorted(old_gates - new_gates):
    problems.append(f"gate {name} of {OLD} is gone")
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
for name, flop in cut(top).items():
    expose(top, name, [(flop, bit) for bit in range(flop.q.size())], False)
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
    design = elaborate(os.environ[variable], side == "gold")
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

# PAIRING BY NAME
gold_registers = cut(gold_top)
gate_registers = cut(gate_top)
paired = set(gold_registers) & set(gate_registers)
for name in sorted(paired):
    if gold_registers[name].q.size() != gate_registers[name].q.size():
        problems.append(f"register {name} changed width")

# PAIRING BY BITS
# A register of the reference that was split into slices keeps its name on a wire in the RTL.
# Each bit of that wire must come straight from one flop bit that no other bit claims.
aliases = Aliases(gate_top)
owner = {aliases.find(sig): (name, bit) for name, flop in gate_registers.items()
         for bit, sig in enumerate(flop.q.bits())}
split = {}
claimed = {}
for name in sorted(set(gold_registers) - paired):
    flop = gold_registers[name]
    sig = element(gate_top, name, flop.q.size())
    if sig is None:
        problems.append(f"register {name} of {OLD} has no partner")
        continue
    bits = []
    for index, bit in enumerate(sig.bits()):
        partner = owner.get(aliases.find(bit))
        if partner is None or partner[0] in paired:
            continue
        if partner in claimed:
            problems.append(f"bit {partner[1]} of register {partner[0]} of the RTL "
                            f"drives {claimed[partner][0]}[{claimed[partner][1]}] and {name}[{index}]")
            continue
        if set(gate_registers[partner[0]].roles) != set(flop.roles):
            problems.append(f"register {name} of {OLD} and {partner[0]} of the RTL are "
                            f"different kinds of flop")
            continue
        claimed[partner] = (name, index)
        bits.append((index, partner))
    if len(bits) < flop.q.size():
        missing = set(range(flop.q.size())) - {index for index, _ in bits}
        problems.append(f"register {name} of {OLD} has no partner for bits {ranges(missing)}")
        continue
    split[name] = [(gate_registers[partner], bit) for _, (partner, bit) in bits]
    summary.append(f"split {name}")
alone = set()
for name in sorted(set(gate_registers) - paired):
    missing = {bit for bit in range(gate_registers[name].q.size()) if (name, bit) not in claimed}
    if len(missing) == gate_registers[name].q.size():
        problems.append(f"register {name} of the RTL has no partner")
        alone.add(name)
    elif missing:
        problems.append(f"register {name} of the RTL has no partner for bits {ranges(missing)}")
alone |= set(gold_registers) - paired - set(split)

# REGISTER PORTS
for name, flop in gold_registers.items():
    expose(gold_top, name, [(flop, bit) for bit in range(flop.q.size())], name in split)
for name in sorted(paired | alone & set(gate_registers)):
    flop = gate_registers[name]
    expose(gate_top, name, [(flop, bit) for bit in range(flop.q.size())], False)
for name, bits in split.items():
    expose(gate_top, name, bits, True)
gold_top.fixup_ports()
gate_top.fixup_ports()
gold_ports = ports(gold_top)
gate_ports = ports(gate_top)
for name in sorted(set(gold_ports) | set(gate_ports)):
    if ":" in name and name.split(":", 1)[1] in alone:
        continue
    if gold_ports.get(name) != gate_ports.get(name):
        problems.append(f"port {name} differs")

# CONTROLS OF RELEASE 1.1
# The stepped part a moves every register at each edge of one clock and takes the reset as an input
# of the step. A unit with latches, a second clock or reset, a gate in release 1.1, a flop with set
# and clear or a clock or reset that a flop drives is not stepped.
aliases = Aliases(gold_top)
drivers = {}
for cell in gold_top.cells_.values():
    for pin, sig in cell.connections_.items():
        if cell.output(pin):
            for bit in sig.bits():
                drivers[aliases.find(bit)] = cell
state_bits = {aliases.find(bit) for wire in gold_top.wires_.values()
              if plain(wire.name).startswith("state:") for bit in ys.SigSpec(wire).bits()}
roles = {}
for wire in gold_top.wires_.values():
    role = plain(wire.name).split(":")[0]
    for bit in ys.SigSpec(wire).bits() if wire.port_output else []:
        roles.setdefault(role, set()).add(aliases.find(bit))
reasons = [f"{OLD} has gate {name}" for name in sorted(old_gates)]
reasons += [f"{OLD} has {kind}" for role, kind in (("latch", "latches"), ("set", "flops with set and clear"))
            if role in roles]
reasons += [f"{OLD} has more than one {role}" for role in ("clock", "reset") if len(roles.get(role, ())) > 1]
pending = [(bit, role) for role in ("clock", "reset") for bit in roles.get(role, ())]
seen = set()
while pending:
    bit, role = pending.pop()
    if bit in state_bits:
        reasons.append(f"a flop drives a {role}")
        break
    if bit in seen or bit not in drivers:
        continue
    seen.add(bit)
    for pin, sig in drivers[bit].connections_.items():
        if drivers[bit].input(pin):
            pending += [(aliases.find(other), role) for other in sig.bits()]
if reasons:
    summary.append(f"unstepped {reasons[0]}")

ys.run_pass(f"rename {unit} gold; write_rtlil {folder}/gold.il", gold)
ys.run_pass(f"rename {unit} gate; write_rtlil {folder}/gate.il", gate)

with open(f"{folder}/summary.txt", "w") as handle:
    for line in summary + [f"problem {text}" for text in dict.fromkeys(problems)]:
        handle.write(line + "\n")
PYTHON

# STEPPED MODELS
# Runs inside Yosys on gold.il and gate.il. It writes steps_N.il for N from 1 to 4 and reset_N.il
# for N from 0 to 3, in which the release 1.1 model takes N clock edges with new inputs at each
# before both releases are compared. The first state of steps_N is any state, and that of reset_N
# is the reset state with the registers that have no reset left free. At an edge every register
# loads its next state, or its reset value while its reset is asserted.
cat > "$out/step_model.py" <<'PYTHON'
import os
from pyosys import libyosys as ys

folder = os.environ["PROOF_DIR"]


def ident(name):
    return ys.IdString(name if name[0] in "\\$" else "\\" + name)


def plain(name):
    return name.str()[1:] if name.str().startswith("\\") else name.str()


def build(start, depth):
    design = ys.Design()
    ys.run_pass(f"read_rtlil {folder}/gold.il; read_rtlil {folder}/gate.il", design)
    ys.run_pass("miter -equiv -flatten -make_assert -make_outcmp gold gate miter", design)
    gold = design.module(ident("gold"))
    miter = design.module(ident("miter"))
    top = design.addModule(ident("steps"))
    ports = [wire for wire in gold.wires_.values() if wire.port_input or wire.port_output]

    def free(name, width):
        wire = top.addWire(ident(name), width)
        wire.port_input = True
        return ys.SigSpec(wire)

    def step(label, state):
        cell = top.addCell(ident(label), ident("gold"))
        values = {}
        for wire in ports:
            name = plain(wire.name)
            if wire.port_output:
                values[name] = ys.SigSpec(top.addWire(ident(f"${label}:{name}"), wire.width))
                sig = values[name]
            elif name.startswith("state:"):
                sig = state[name[6:]]
            else:
                sig = free(f"{label}:{name}", wire.width)
            cell.setPort(ident(name), sig)
        return values

    state = {plain(wire.name)[6:]: free(f"start:{plain(wire.name)[6:]}", wire.width)
             for wire in ports if wire.port_input and plain(wire.name).startswith("state:")}
    if start == "reset":
        values = step("reset", state)
        state = {name: values.get(f"reset_value:{name}", sig) for name, sig in state.items()}
    for number in range(depth):
        values = step(f"edge_{number}", state)
        for name, old in state.items():
            new = values[f"next:{name}"]
            if f"reset:{name}" in values:
                reset = values[f"reset:{name}"]
                new = top.Bwmux(ident(f"$reset_{number}:{name}"), new, values[f"reset_value:{name}"],
                                reset if reset.size() == old.size() else reset.repeat(old.size()))
            state[name] = new

    check = top.addCell(ident("check"), ident("miter"))
    for wire in miter.wires_.values():
        name = plain(wire.name)
        if wire.port_input and name.startswith("in_state:"):
            sig = state[name[9:]]
        elif wire.port_input:
            sig = free(name, wire.width)
        elif wire.port_output:
            output = top.addWire(ident(name), wire.width)
            output.port_output = True
            sig = ys.SigSpec(output)
        else:
            continue
        check.setPort(ident(name), sig)
    top.fixup_ports()
    ys.run_pass("hierarchy -top steps; flatten; hierarchy -top steps; opt_clean", design)
    ys.run_pass(f"write_rtlil {folder}/{start}_{depth}.il", design)


for depth in range(4):
    build("reset", depth)
    build("steps", depth + 1)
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

points() {
  awk '$1 ~ /\\cmp_/ && $NF == 0 { sub(/.*cmp_/, "", $1); print $1 }' "$1" 2> /dev/null | head -4 | paste -sd ' '
}

limit=60
prove() {
  local unit=$1 dir=$out/$1 status reference=release_1_1 name="release 1.1" open=0 old_files
  mkdir -p "$dir"
  if [[ $changed_units == *" $unit "* ]]; then
    reference=release_1_3
    name="release 1.3"
    open=1
  fi
  if [ ! -f "$out/$reference/rtl/$unit.sv" ]; then
    echo "FAIL $unit: $name has no $unit"
    return
  fi
  old_files=$(sources "$out/$reference/rtl" "$out/$reference/rtl/$unit.sv")
  [ $open -eq 0 ] || old_files=$(echo "$old_files" | sed "s#$out/$reference/rtl/trk_clock_gate.sv#$out/open_gate.sv#")

  # MODELS
  PROOF_UNIT=$unit PROOF_DIR=$dir PROOF_CELLS=$out/cells.v PROOF_OLD_NAME=$name PROOF_OLD_OPEN=$open \
    PROOF_OLD_FILES=$old_files \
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
  local log=$dir/part_a.log depth=0 differing
  timeout $limit yosys -q -l "$log" -p "read_rtlil $dir/gold.il; read_rtlil $dir/gate.il;
    miter -equiv -flatten -make_assert -make_outcmp gold gate miter; hierarchy -top miter; opt -fast;
    select -assert-count 1 t:\$assert; sat -prove-asserts -verify -show-ports" > /dev/null 2>&1
  status=$?
  differing=$(points "$log")

  # STEPPED PART A
  # A register can differ only in states that the unit never reaches (band_valid set outside
  # BAND in trk_spectrum). Such a unit is proved again by induction over N clock edges of release
  # 1.1 from any state, for the least N up to 4, and from reset over the first N - 1 edges. Every
  # state after reset is reached in one of the two ways.
  local count last=3 result
  if [ $status -ne 0 ] && grep -q "proof did fail" "$log" && ! grep -q "^unstepped " "$dir/summary.txt"; then
    PROOF_DIR=$dir timeout $limit yosys -q -l "$dir/steps.log" -y "$out/step_model.py" > /dev/null 2>&1
    for count in 1 2 3 4; do
      log=$dir/part_a_steps_$count.log
      timeout $limit yosys -q -l "$log" -p "read_rtlil $dir/steps_$count.il;
        select -assert-count 1 t:\$assert; opt; sat -prove-asserts -verify -show-ports" > /dev/null 2>&1
      status=$?
      [ $status -eq 0 ] && depth=$count && break
      grep -q "proof did fail" "$log" || break
    done

    # A failure from reset is a real difference, so it is also looked for when no N is enough.
    [ $depth -eq 0 ] || last=$((depth - 1))
    if [ $depth -ne 0 ] || grep -q "proof did fail" "$log"; then
      for count in $(seq 0 $last); do
        timeout $limit yosys -q -l "$dir/part_a_reset_$count.log" -p "read_rtlil $dir/reset_$count.il;
          select -assert-count 1 t:\$assert; opt; sat -prove-asserts -verify -show-ports" > /dev/null 2>&1
        result=$?
        if [ $result -ne 0 ]; then
          status=$result
          log=$dir/part_a_reset_$count.log
          break
        fi
      done
    fi
  fi
  if [ $status -ne 0 ]; then
    if grep -q "proof did fail" "$log"; then
      count=${log##*_}
      echo "FAIL $unit: part a, differs at ${differing:-a point named in $dir/part_a.log}$(
        case $log in
          */part_a_reset_*) echo " and ${count%.log} edges after reset at $(points "$log")" ;;
          */part_a_steps_*) echo " and after ${count%.log} edges at $(points "$log")" ;;
        esac)$(grep -m 1 "^unstepped " "$dir/summary.txt" | sed 's/^unstepped \(.*\)/, not stepped because \1/')"
    else
      echo "FAIL $unit: part a undecided (exit $status), log in $log"
    fi
    return
  fi

  # PART B
  # The gates are proved together, and one by one only to name the gate that fails.
  local gates targets number name changed
  gates=$(grep -c "^gate " "$dir/summary.txt")
  if [ "$gates" -gt 0 ]; then
    targets=$(seq -f '-prove hold_%g 1' "$gates" | paste -sd ' ')
    timeout $limit yosys -q -l "$dir/part_b.log" -p "read_rtlil $dir/hold.il;
      sat -set scan_mode 0 $targets -verify -show-ports" > /dev/null 2>&1
    status=$?
  fi
  if [ "$gates" -gt 0 ] && [ $status -ne 0 ]; then
    if ! grep -q "proof did fail" "$dir/part_b.log"; then
      echo "FAIL $unit: part b undecided (exit $status), log in $dir/part_b.log"
      return
    fi
    while read -r _ number name; do
      timeout $limit yosys -q -l "$dir/part_b_$number.log" -p "read_rtlil $dir/hold.il;
        sat -set scan_mode 0 -prove hold_$number 1 -verify -show-ports" > /dev/null 2>&1
      status=$?
      [ $status -eq 0 ] && continue
      if grep -q "proof did fail" "$dir/part_b_$number.log"; then
        changed=$(awk '$1 ~ /\\changes:/ && $NF == 1 { sub(/.*changes:/, "", $1); print $1 }' "$dir/part_b_$number.log" | head -4 | paste -sd ' ')
        echo "FAIL $unit: part b, flops change behind closed $name: ${changed:-see $dir/part_b_$number.log}"
      else
        echo "FAIL $unit: part b undecided for $name (exit $status), log in $dir/part_b_$number.log"
      fi
      return
    done < <(grep "^gate " "$dir/summary.txt")
    echo "FAIL $unit: part b failed for the gates together but for none alone, log in $dir/part_b.log"
    return
  fi

  # VERDICT
  local notes=()
  number=$(grep -c "^split " "$dir/summary.txt")
  [ "$number" -eq 0 ] || notes+=("$number register$([ "$number" -eq 1 ] || echo s) of $name paired by bits")
  [ $depth -eq 0 ] || notes+=("part a by induction over $depth clock edges")
  number=$(grep -c "^compared " "$dir/summary.txt")
  [ "$number" -eq 0 ] || notes+=("$number gate of $name compared at its pins")
  [ $open -eq 0 ] || notes+=("part a against $name")
  echo "PROVED $unit: $gates gates, $(awk '$1 == "gated" { print $2 }' "$dir/summary.txt") gated flops$(
    [ ${#notes[@]} -eq 0 ] || (IFS=';'; echo " (${notes[*]})" | sed 's/;/; /g'))"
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
