#!/bin/bash
# usage: scripts/workload_sim.sh SIMULATOR OUTPUT_DIR BIND_FILE DESIGN_FILE...
set -uo pipefail
if [ $# -lt 4 ]; then
  echo "usage: $0 SIMULATOR OUTPUT_DIR BIND_FILE DESIGN_FILE..." >&2
  exit 2
fi
simulator=$1
out=$2
bind_file=$3
shift 3
log=$out/sim.log
rm -f "$log"
mkdir -p "$out"

# RUN
bash "$simulator" "$out" tahr_trk_tb "$@" "${WORKLOAD_BENCH:-tb/tahr_trk_tb.sv}" tests/gate/root_gate_monitor.sv "$bind_file" \
  +test=workload
status=$?
if [ ! -f "$log" ]; then
  echo "workload: no simulation log in $out"
  exit 1
fi

# FIGURES
failures=0
fail() {
  echo "workload FAIL: $1"
  failures=$((failures + 1))
}

[ "$status" -eq 0 ] || fail "the simulator exited with $status"
grep -q "^BENCH PASS$" "$log" || fail "no BENCH PASS in the log"
grep -m 5 "^BENCH FAIL" "$log" && fail "the testbench reported errors"

printf "%-20s %8s %8s\n" figure value limit
for entry in fft_cycles:2600 core_stop_cycles:4 smp_restart_cycles:16; do
  name=${entry%%:*}
  limit=${entry#*:}
  lines=$(grep -c "^FIGURE $name " "$log")
  value=$(awk -v name="$name" '$1 == "FIGURE" && $2 == name && NF == 3 && $3 ~ /^[0-9]+$/ { print $3 }' "$log")
  if [ "$lines" -ne 1 ] || [ -z "$value" ]; then
    fail "FIGURE $name missing, repeated or unreadable"
    continue
  fi
  printf "%-20s %8d %8d\n" "$name" "$value" "$limit"
  [ "$value" -le "$limit" ] || fail "$name $value is over its limit of $limit"
done

# ROOT GATE AND SMP_CLK STOPS
grep -E "^(root gate|smp_clk stop|ROOT GATE FAIL)" "$log"
grep -q "^root gate: shortest high pulse [0-9.]* ns, shortest low pulse [0-9.]* ns" "$log" ||
  fail "no root gate pulse summary"
grep -q "^root gate: [0-9]* high and [0-9]* low pulses, [0-9]* gate-off intervals, [0-9]* standby entries$" "$log" ||
  fail "no root gate interval summary"
stops=$(sed -n 's/^smp_clk stops: \([0-9][0-9]*\)$/\1/p' "$log")
listed=$(grep -c "^smp_clk stop [0-9]* at " "$log")
if [ -z "$stops" ] || [ "$stops" -eq 0 ] || [ "$stops" -ne "$listed" ]; then
  fail "smp_clk stops not recorded"
fi
grep -q "^ROOT GATE PASS$" "$log" || fail "no ROOT GATE PASS in the log"

if [ "$failures" -gt 0 ]; then
  echo "workload: $failures failures, log in $log"
  exit 1
fi
echo "workload: pass, log in $log"
