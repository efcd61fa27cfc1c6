#!/bin/bash
set -euo pipefail
netlist=$(realpath "$1")
rtl_list=$(realpath "$2")
stages=$(realpath "$3")
mkdir -p "$4"
work=$(realpath "$4")
threads=$5
shift 5
libs=()
for lib in "$@"; do libs+=("$(realpath "$lib")"); done

# The checker refuses inputs in its working folder and paths through links, so it runs in the real
# folder with its inputs one level below.
inputs=$work/in
rm -rf "$inputs" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$inputs"
root=$(pwd)

# REFERENCE
# scan_out is tied low in the RTL and driven by the chains in the netlist, so both sides lose it.
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
(cd "$root" && gatesyn ref --top tahr_trk "${lib_args[@]}" --remove-port scan_out \
  --findings "$inputs/ref.found" -o "$inputs/ref.v" $(cat "$rtl_list"))

# NETLIST COPY WITHOUT SCAN_OUT
perl -0pe 's{(module tahr_trk \()(.*?)(\);)}{my ($head, $ports, $tail) = ($1, $2, $3);
  $ports =~ s/,\s*scan_out\b// or $ports =~ s/\bscan_out\s*,\s*//; "$head$ports$tail"}se;
  s/^(\s*)output\s+(\[7:0\]\s+)?scan_out\s*;/$1wire $2scan_out;/m' "$netlist" > "$inputs/net.v"
if grep -q "^ *output .*scan_out" "$inputs/net.v"; then
  echo "eqcheck.sh: scan_out is still a port of the netlist copy" >&2
  exit 4
fi
cp -r "$stages" "$inputs/stages"

# JOB
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tahr_trk'
verilog_design2_top: 'tahr_trk'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, cfg_clk, smp_clk, scan_clk]
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 3600
JOB

# Only exit 0 is a proof: 1 is a difference and 2 no answer.
cd "$work"
eqcheck --config job.yaml
