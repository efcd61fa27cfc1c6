#!/bin/bash
# usage: tools/reset_sim.sh OUTPUT_DIR RTL... TESTBENCH
# Four-state simulation of the RTL from X with the kit's cell and memory models.
set -euo pipefail
if [ $# -lt 3 ]; then
  echo "usage: $0 OUTPUT_DIR RTL... TESTBENCH" >&2
  exit 2
fi
out=$1
shift
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
memories=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$out/models"
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  if [ ! -f "$memories/$macro.v" ]; then
    echo "reset_sim.sh: $memories/$macro.v is missing" >&2
    exit 2
  fi
  sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$memories/$macro.v" > "$out/models/$macro.v"
done

{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY=#1"
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  echo "$(realpath "$out/models/sky130_sram_1kbyte_1rw1r_32x256_8.v")"
  echo "$(realpath "$out/models/sky130_sram_2kbyte_1rw1r_32x512_8.v")"
  for file in "$@"; do realpath "$file"; done
} > "$out/files.f"

# The simulator is four-state by default, so registers start at X.
poppy sim -f "$out/files.f" --top reset_state_tb --seed 1 -nospecify --timescale 1ns/1ps \
  --threads 4 --build-threads 4 > "$out/sim.log" 2>&1 || { tail -20 "$out/sim.log"; exit 1; }
grep -E "^(PASS|FAIL|RESET STATE)" "$out/sim.log"
grep -q "^RESET STATE PASS" "$out/sim.log"
