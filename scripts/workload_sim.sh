#!/bin/bash
# usage: scripts/workload_sim.sh SIMULATOR OUTPUT_DIR BIND_FILE [--memory-gates BIND_FILE] DESIGN_FILE...
set -uo pipefail
usage="usage: $0 SIMULATOR OUTPUT_DIR BIND_FILE [--memory-gates BIND_FILE] DESIGN_FILE..."
if [ $# -lt 4 ]; then
  echo "$usage" >&2
  exit 2
fi
simulator=$1
out=$2
bind_file=$3
shift 3
monitors=(tests/gate/root_gate_monitor.sv "$bind_file")
memory_bind=
if [ "$1" = --memory-gates ]; then
  if [ $# -lt 3 ]; then
    echo "$usage" >&2
    exit 2
  fi
  memory_bind=$2
  monitors+=(tests/gate/memory_gate_monitor.sv "$memory_bind")
  shift 2
fi
log=$out/sim.log
rm -f "$log"
mkdir -p "$out"

# RUN
bash "$simulator" "$out" tahr_trk_tb "$@" "${WORKLOAD_BENCH:-tb/tahr_trk_tb.sv}" "${monitors[@]}" +test=workload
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

# MEMORY PORT GATES
# Each port of the nine memories must report exactly one summary line.
if [ -n "$memory_bind" ]; then
  ports=()
  for memory in u_nco_table u_fft_bank0 u_fft_bank1 u_twiddle u_capture_test u_capture_ref u_spectrum \
      u_result_lo u_result_hi; do
    ports+=("$memory port 0" "$memory port 1")
  done
  grep -E "^(memory gate .*: input clock stopped|MEMORY GATE FAIL)" "$log" | head -40
  printf "%-20s %8s %8s %8s %10s %8s %8s %6s %8s\n" port edges accesses passed suppressed reset unknown stops failures
  summary='^memory gate (.*): ([0-9]+) edges, ([0-9]+) accesses, ([0-9]+) passed, ([0-9]+) suppressed, ([0-9]+) in reset, ([0-9]+) unknown chip selects, ([0-9]+) input stops after an access, ([0-9]+) failures$'
  for port in "${ports[@]}"; do
    line=$(grep -F "memory gate $port: " "$log" | grep -E "$summary")
    if [ "$(printf "%s\n" "$line" | grep -c .)" -ne 1 ]; then
      fail "memory gate summary of $port missing, repeated or unreadable"
      continue
    fi
    [[ $line =~ $summary ]]
    printf "%-20s %8d %8d %8d %10d %8d %8d %6d %8d\n" "$port" "${BASH_REMATCH[@]:2}"
    [ "${BASH_REMATCH[3]}" -gt 0 ] || echo "  $port: no access in the workload"
  done
  count=$(sed -n 's/^memory gate: \([0-9]*\) ports, [0-9]* failed$/\1/p' "$log")
  [ "$count" = "${#ports[@]}" ] || fail "the memory gate monitors reported ${count:-no} ports, expected ${#ports[@]}"
  grep -q "^MEMORY GATE PASS$" "$log" || fail "no MEMORY GATE PASS in the log"
fi

if [ "$failures" -gt 0 ]; then
  echo "workload: $failures failures, log in $log"
  exit 1
fi
echo "workload: pass, log in $log"
