#!/bin/sh
# The top's shift and pipeline checks on tops whose slice chains lose their
# pipeline flops. Passes only if each check fails each copy as expected.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
slice_netlist=${SLICE_NETLIST:?the slice netlist of the grade}
top_netlist=${TOP_NETLIST:?the top netlist of the grade}
plain_top_netlist=${PLAIN_TOP_NETLIST:?a top netlist without pipeline flops}
build=${BUILD_DIR:-$root/build/scan/broken_pipeline}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
cd "$root"
rm -rf "$build"
mkdir -p "$build/reference"

# Chain order of the intact netlists, to pick the pipeline flops
trace() {
  python3 tests/scan/trace_chains.py "$1" --slice-netlist "$slice_netlist" --top-netlist "$2" --cells "$cells" \
    --models models/*.sv --out "$3" > "$3/trace.log" 2>&1
}
mkdir -p "$build/reference/slice" "$build/reference/top"
if ! trace ffx_slice "$top_netlist" "$build/reference/slice" || ! trace ffx_top "$top_netlist" "$build/reference/top"; then
  tail -5 "$build"/reference/*/trace.log
  echo "scan_pipeline_broken: FAIL, the intact netlists do not trace"
  exit 1
fi
last_flop() {
  awk -v chain="$1" '$1 == chain {flop = $3} END {print flop}' "$build/reference/top/flops.txt"
}

caught=0
cases=2

# The pipeline flops of chains 5 and 6 trade their scan inputs, so each
# chain runs back through the other slice chain. The tracer must find it.
mkdir -p "$build/swap_pipeline_si"
python3 tests/scan/break_netlist.py "$top_netlist" "$build/swap_pipeline_si/6_final.v" swap-si "$(last_flop 5)" "$(last_flop 6)"
SLICE_NETLIST=$slice_netlist TOP_NETLIST=$build/swap_pipeline_si/6_final.v BUILD_DIR=$build/swap_pipeline_si/check \
  tests/scan/run.sh top > "$build/swap_pipeline_si/check.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^scan_shift: chain 5 FAIL not traced' "$build/swap_pipeline_si/check.log" \
  && grep -q '^scan_shift: chain 6 FAIL not traced' "$build/swap_pipeline_si/check.log"; then
  caught=$((caught + 1))
  echo "scan_pipeline_broken: swap_pipeline_si caught"
else
  echo "scan_pipeline_broken: swap_pipeline_si NOT caught (exit $status)"
fi
grep '^scan_shift: chain [0-9]* FAIL' "$build/swap_pipeline_si/check.log" | sed 's/^/  /'

# A top whose slice chains go straight to the ports. Its chains shift, so
# only the pipeline check can find it.
mkdir -p "$build/no_pipeline"
trace ffx_top "$plain_top_netlist" "$build/no_pipeline"
if python3 tests/scan/check_pipeline.py "$build/reference/slice" "$build/no_pipeline" > "$build/no_pipeline/check.log" 2>&1; then
  echo "scan_pipeline_broken: no_pipeline NOT caught"
elif grep -q '^scan_pipeline: chain 0 FAIL no pipeline flop' "$build/no_pipeline/check.log"; then
  caught=$((caught + 1))
  echo "scan_pipeline_broken: no_pipeline caught"
else
  echo "scan_pipeline_broken: no_pipeline failed without the expected fault"
fi
grep -m3 '^scan_pipeline: ' "$build/no_pipeline/check.log" | sed 's/^/  /'
tail -1 "$build/no_pipeline/check.log" | sed 's/^/  /'

if [ $caught -eq $cases ]; then
  echo "scan_pipeline_broken: PASS, $caught of $cases broken tops failed the check"
  exit 0
fi
echo "scan_pipeline_broken: FAIL, $caught of $cases broken tops failed the check"
exit 1
