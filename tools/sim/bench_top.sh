#!/bin/sh
# One run of the top's testbench in Poppy: BUILD_DIR PLUSARGS..., from the project root.
set -eu

build=$1
shift
mkdir -p "$build"
list=$build/ffx_top_tb.f
python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))
' design.json > "$list"
echo sim/asap7_cells.sv >> "$list"

status=0
poppy sim -f "$list" --top ffx_top_tb --seed 1 --cache "$build/poppy" "$@" +period_ns=1 > "$build/run.log" 2>&1 || status=$?
tail -5 "$build/run.log"
exit $status
