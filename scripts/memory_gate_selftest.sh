#!/bin/bash
# usage: scripts/memory_gate_selftest.sh SIMULATOR OUTPUT_DIR
set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: $0 SIMULATOR OUTPUT_DIR" >&2
  exit 2
fi
simulator=$1
out=$2
patch_file=tests/gate/second_edge_dropped.patch
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"

# FAULTY COPY
# The copy must take the patch exactly, and no memory port gate may keep its select flop term.
patch --quiet --forward --fuzz=0 -p1 -d "$out" < "$patch_file"
if grep -q "_enable = .*_selected" "$out"/rtl/trk_sram_*.sv ||
   [ "$(cat "$out"/rtl/trk_sram_*.sv | grep -c "assign port[01]_enable = !csb[01] || !rst[01]_n;")" -ne 4 ]; then
  echo "memory gate selftest: $patch_file did not remove the term from every port gate"
  exit 1
fi

# RUN
if bash scripts/workload_sim.sh "$simulator" "$out/sim" tests/gate/root_gate_bind_rtl.sv \
    --memory-gates tests/gate/memory_gate_bind_rtl.sv "$out"/rtl/*.sv > "$out/check.log" 2>&1; then
  cat "$out/check.log"
  echo "memory gate selftest: the faulty copy passed"
  exit 1
fi

# VERDICT
# The only accepted failures are the memory gate's own, and each of its messages must name an edge
# after an access. The simulator's exit status is 1 because the monitor calls $error.
log=$out/sim/sim.log
other=$(grep "^workload FAIL: " "$out/check.log" |
  grep -v -x -e "workload FAIL: no MEMORY GATE PASS in the log" -e "workload FAIL: the simulator exited with 1" || true)
wrong_kind=$(grep "^MEMORY GATE FAIL .*: " "$log" | grep -v ": edge after an access at " || true)
if [ -n "$other" ] || [ -n "$wrong_kind" ] || ! grep -q "^MEMORY GATE FAIL .*: edge after an access at " "$log"; then
  tail -40 "$out/check.log"
  echo "memory gate selftest: the faulty copy failed for another reason"
  exit 1
fi
grep "^MEMORY GATE FAIL" "$log" | sed 's/ at [0-9.]* ns.*//' | sort | uniq -c
grep "^memory gate: " "$log"
echo "memory gate selftest: the faulty copy was refused"
