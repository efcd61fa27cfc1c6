#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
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

# SRAM MODELS
# The macro models print every access unless VERBOSE is 0. The parameter is
# not on the top level, so quiet copies are made in the build folder.
mkdir -p "$build/models"
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$srams/$macro.v" > "$build/models/$macro.v"
done

# BUILD
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps \
    --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module tahr_trk_tb -Mdir "$build/obj" \
    "$build"/models/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$root"/rtl/*.sv "$root"/tb/*.sv > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

# RUNS
# A run passes when the last line before the simulator's closing report is
# BENCH PASS, with no BENCH FAIL, error or failed assertion in the log.
cd "$root"
failures=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$build/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vtahr_trk_tb" +verilator+seed+1 $run +period_ns=$period_ns > "$log" 2>&1
  code=$?
  elapsed=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(sed -n '/^- \(.*: Verilog \$finish\|S i m u l a t i o n\)/q; p' "$log" \
         | grep -v -E '^\s*$|^FIGURE |^- ' | tail -n 1)
  # The macro models warn when a port 1 read meets a port 0 write of the same
  # row. Sign-off does not read the warning, so it is counted here. The models
  # give the time in ns, and warnings before 100 ns fall in the reset.
  collisions=$(awk '/WARNING: Writing and reading/ && $1 + 0 > 100' "$log" | wc -l)
  verdict=pass
  if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ "$collisions" -gt 0 ] \
      || grep -q -E "BENCH FAIL|%Error|%Fatal" "$log"; then
    failures=$((failures + 1))
    verdict=FAIL
  fi
  if [ "$collisions" -gt 0 ]; then
    last="$collisions same-row read and write warnings from the macro models"
  fi
  printf "%-24s %6.2f s  %-4s  %s\n" "$name" "$elapsed" "$verdict" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "%-24s %6.2f s  %d of %d runs failed\n" "total" "$total" "$failures" "${#runs[@]}"
[ "$failures" -eq 0 ]
