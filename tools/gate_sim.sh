#!/bin/bash
# usage: tools/gate_sim.sh OUTPUT_DIR TOP FILE... [+PLUSARG...]
set -euo pipefail
if [ $# -lt 3 ]; then
  echo "usage: $0 OUTPUT_DIR TOP FILE... [+PLUSARG...]" >&2
  exit 2
fi
out=$1
top=$2
shift 2
files=()
plusargs=()
for argument in "$@"; do
  case $argument in
    +*) plusargs+=("$argument") ;;
    *) files+=("$argument") ;;
  esac
done

# CELL AND MEMORY MODELS
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
memories=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$out/models"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "gate_sim.sh: $file is missing" >&2
    exit 2
  fi
done
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  if [ ! -f "$memories/$macro.v" ]; then
    echo "gate_sim.sh: $memories/$macro.v is missing" >&2
    exit 2
  fi
  sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$memories/$macro.v" > "$out/models/$macro.v"
done

# FILE LIST
# UNIT_DELAY is defined empty, so every cell switches in zero time.
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  echo "$(realpath "$out/models/sky130_sram_1kbyte_1rw1r_32x256_8.v")"
  echo "$(realpath "$out/models/sky130_sram_2kbyte_1rw1r_32x512_8.v")"
  for file in "${files[@]}"; do realpath "$file"; done
} > "$out/files.f"

# RUN
# A run still going after an hour is ended and fails.
start=$(date +%s)
status=0
timeout 3600 poppy sim -f "$out/files.f" --top "$top" --seed 1 -nospecify --timescale 1ns/1ps \
  --threads 4 --build-threads 4 "${plusargs[@]}" > "$out/sim.log" 2>&1 || status=$?
echo "simulation: $(( $(date +%s) - start )) s, exit $status, log in $out/sim.log"
exit $status
