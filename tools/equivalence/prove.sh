#!/bin/bash
# Proves a layout netlist equal to the RTL reference with eqcheck.
# prove.sh TOP WORK REF NETLIST STAGES THREADS LIBERTY..
# The scan chains must be stitched. scan_en is held at 0 and scan_out is
# taken off both designs, since the RTL ties it low.
set -euo pipefail
top=$1 work=$2 reference=$3 netlist=$4 stages=$5 threads=$6
shift 6

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs"
mkdir -p "$work/inputs"
cp "$reference" "$reference.boxes" "$work/inputs/"
cp -r "$stages" "$work/inputs/stages"
tclsh "$(dirname "$0")/drop_outputs.tcl" "$netlist" "$work/inputs/netlist.v" "$top" scan_out

# An x that the RTL leaves open (a read past an array's end, say) may take
# any value in the netlist, as gatesyn's findings on the reference tell.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$reference.findings"; then
    golden_x=dont_care
    echo "prove: the reference has open values, so golden_x is dont_care"
fi

libraries=$(printf "'%s', " "$@")
boxes="inputs/$(basename "$reference").boxes"
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/$(basename "$reference")', '$boxes']
  - ['inputs/netlist.v', '$boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $threads
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
