#!/usr/bin/env bash
# Build the testbench once, then run every plusargs entry from the project root.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
period_ns=12.5

runs=(
  "+test=workload"
  "+test=cic +ratio=16"
  "+test=cic +ratio=256"
  "+test=cic +ratio=odd"
  "+test=loop"
  "+test=axi"
  "+test=core_reset"
  "+test=cfg_reset"
  "+test=smp_reset"
  "+test=band"
  "+test=standby"
  "+test=backpressure"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

mkdir -p "$build"
if ! verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module tahr_trk_tb -Mdir "$build/obj" \
    "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$root"/rtl/*.sv "$root"/tb/*.sv > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

cd "$root"
failures=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$build/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vtahr_trk_tb" $run +period_ns=$period_ns > "$log" 2>&1
  elapsed=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(tail -n 1 "$log")
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    failures=$((failures + 1))
  fi
  printf "%-24s %6.2f s  %s\n" "$name" "$elapsed" "$last"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "%-24s %6.2f s  %d of %d runs failed\n" "total" "$total" "$failures" "${#runs[@]}"
[ "$failures" -eq 0 ]
