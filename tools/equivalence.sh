#!/usr/bin/env bash
# Proves a placed netlist equal to the RTL with eqcheck.
# Usage: tools/equivalence.sh DESIGN NETLIST STAGES WORK "RTL FILES" "LIBERTY FILES" "BLACK BOXES"
set -euo pipefail

design=$1
netlist=$2
stages=$3
work=$4
rtl=$5
libs=$6
boxes=$7

# eqcheck refuses paths through links and inputs in its working folder
work=$(mkdir -p "$work" && cd "$work" && pwd -P)
inputs=$work/in
rm -rf "$inputs"
mkdir -p "$inputs"
cp -r "$(cd "$stages" && pwd -P)" "$inputs/stages"

lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in $boxes; do
  box_args+=(--blackbox "$box")
done

# REFERENCE
# The scan outputs exist only in the netlist, so they leave both designs.
gatesyn ref --top "$design" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --findings "$inputs/findings.txt" -o "$inputs/ref.v" $rtl > "$work/ref.log" 2>&1

python3 - "$netlist" "$inputs/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r"\boutput \[31:0\] scan_out;", "wire [31:0] scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON

# JOB
# The lockup latches of the scan chains have no partner in the RTL and feed
# only scan inputs, which scan_en = 0 shuts off, so the pulse rule is dropped.
lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1200
threads: 8
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "EQUIVALENCE FAIL $design (exit $status)"
  exit 1
fi
echo "EQUIVALENCE PASS $design"
