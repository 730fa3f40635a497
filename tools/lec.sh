#!/bin/bash
# Equivalence of a placed netlist with its RTL
set -euo pipefail

# The netlist and the stages lie below the level's build folder, and the
# reference, job and verdict go to its subfolder out. Constants are port=value.
work=$1
out=$2
top=$3
netlist=$4
stages=$5
threads=$6
clocks=$7
constants=$8
removed_ports=$9
liberty=${10}
shift 10
rtl=("$@")

# eqcheck refuses paths through symbolic links, and inputs in its own folder
root=$(pwd -P)
work=$(realpath "$work")
mkdir -p "$work/$out"

lib_flags=()
lib_list=""
for file in $liberty; do
  lib_flags+=(--lib "$file")
  lib_list+="'$file', "
done
remove_flags=()
for port in $removed_ports; do
  remove_flags+=(--remove-port "$port")
done
rtl_paths=()
for file in "${rtl[@]}"; do
  rtl_paths+=("$root/$file")
done

# Reference
gatesyn ref --top "$top" "${lib_flags[@]}" "${remove_flags[@]}" \
  --findings "$work/$out/findings.txt" -o "$work/$out/reference.v" "${rtl_paths[@]}" \
  > "$work/$out/reference.log" 2>&1

clock_list=""
for clock in $clocks; do
  clock_list+="'$clock', "
done
constant_list=""
for pair in $constants; do
  constant_list+="${pair%%=*}: ${pair#*=}, "
done

# Under golden_x: free an x of the reference is a free input that the netlist
# must follow, which makes the check stricter, not weaker.
cat > "$work/$out/job.yaml" <<EOF
input_paths:
  - ['$out/reference.v', '$out/reference.v.boxes']
  - ['$netlist', '$out/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
coarse_cells: true
mode: replace
golden_x: free
clock: [${clock_list%, }]
control_rule: off
constants: {${constant_list%, }}
hints: ['$stages']
report_json: '$out/report.json'
log_file: '$out/eqcheck.log'
threads: $threads
budget_wall_s: 900
EOF

# Only exit code 0 is a proof, and no answer (2) fails like a difference (1)
cd "$work"
status=0
eqcheck --config "$out/job.yaml" > "$out/verdict.txt" 2>&1 || status=$?
grep -E 'Verdict|diagnosis' "$out/verdict.txt" || true
exit $status
