#!/bin/bash
# usage: scripts/gate_selftest.sh SIMULATOR OUTPUT_DIR [NETLIST]
set -euo pipefail
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 SIMULATOR OUTPUT_DIR [NETLIST]" >&2
  exit 2
fi
simulator=$1
out=$2
rm -rf "$out"
mkdir -p "$out"

# UNLATCHED GATE
# The root gate check must refuse a copy of the RTL, or of the netlist when one is given, whose
# core_clk gate is a plain AND of clock and enable. The stand-in keeps the pins of the library
# cell, so the monitor's reference to GCLK still resolves.
cat > "$out/open_clock_gate.v" <<'MODEL'
module open_clock_gate (input CLK, input GATE, input SCE, output GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule
MODEL

if [ $# -eq 3 ]; then
  design=$out/tahr_trk.v
  bind_file=tests/gate/root_gate_bind_netlist.sv
  pattern='sky130_fd_sc_hd__sdlclkp_4 \\u_clock_reset/u_core_clock_gate/u_cell '
  sed "s|^ *$pattern|open_clock_gate \\\\u_clock_reset/u_core_clock_gate/u_cell |" "$3" > "$design"
  files=("$design")
else
  # Every other clock gate shares trk_clock_gate, so only the root gate's instance takes a copy of
  # the wrapper around the unlatched cell.
  mkdir -p "$out/rtl"
  cp rtl/*.sv "$out/rtl/"
  design=$out/rtl/trk_clock_reset.sv
  bind_file=tests/gate/root_gate_bind_rtl.sv
  pattern='trk_clock_gate u_core_clock_gate'
  sed -i "s|$pattern|open_root_gate u_core_clock_gate|" "$design"
  cat >> "$out/open_clock_gate.v" <<'MODEL'
module open_root_gate (input clk, input enable, input test_enable, output gclk);
  open_clock_gate u_cell (.CLK(clk), .GATE(enable), .SCE(test_enable), .GCLK(gclk));
endmodule
MODEL
  files=("$out"/rtl/*.sv)
fi
if [ $# -eq 3 ] && { grep -q "sdlclkp_4 .*u_core_clock_gate/u_cell" "$design" || ! grep -q "^ *open_clock_gate .*u_cell" "$design"; }; then
  echo "gate selftest: the clock gate cell was not replaced in $design"
  exit 1
fi
if [ $# -eq 2 ] && ! grep -q "^ *open_root_gate u_core_clock_gate" "$design"; then
  echo "gate selftest: the root gate was not replaced in $design"
  exit 1
fi

# RUN
if bash scripts/workload_sim.sh "$simulator" "$out/sim" "$bind_file" "${files[@]}" "$out/open_clock_gate.v" \
    > "$out/check.log" 2>&1; then
  cat "$out/check.log"
  echo "gate selftest: the unlatched gate passed"
  exit 1
fi
if ! grep -q "^ROOT GATE FAIL high pulse" "$out/check.log"; then
  tail -20 "$out/check.log"
  echo "gate selftest: the unlatched gate failed for another reason"
  exit 1
fi
grep -E "^(ROOT GATE FAIL|root gate:)" "$out/check.log" | head -8
echo "gate selftest: the unlatched gate was refused"
