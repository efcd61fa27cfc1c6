#!/bin/bash
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST TESTBENCH OUTPUT_DIR" >&2
  exit 2
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
memories=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for file in "$1" "$2" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [ ! -f "$file" ]; then
    echo "scan_sim.sh: $file is missing" >&2
    exit 2
  fi
done
mkdir -p "$3"

# The flops switch one unit after their clock and the clock network has no delay, so the chains
# shift without races before a clock tree is built.
cat > "$3/files.f" <<FILES
+define+FUNCTIONAL
+define+UNIT_DELAY=#1
-v $cells/primitives.v
-v $cells/sky130_fd_sc_hd.v
-y $memories
+libext+.v
$(realpath "$1")
$(realpath "$2")
FILES

poppy sim -f "$3/files.f" --top scan_flush_tb --seed 1 -nospecify --timescale 1ns/1ps \
  --threads 4 --build-threads 4
