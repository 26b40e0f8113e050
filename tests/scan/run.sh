#!/bin/sh
# Scan shift through every chain of a final netlist: run.sh [slice|top]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:-slice}
case $level in
  slice) design=ffx_slice ;;
  top) design=ffx_top ;;
  *) echo "usage: $0 [slice|top]" >&2; exit 2 ;;
esac

slice_netlist=${SLICE_NETLIST:-$root/build/ffx_slice/6_final.v}
top_netlist=${TOP_NETLIST:-$root/build/ffx_top/6_final.v}
build=${BUILD_DIR:-$root/build/scan/$design}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift: FAIL $design, $*"
  exit 1
}

# Inputs
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
inputs="$slice_netlist"
[ "$level" = top ] && inputs="$inputs $top_netlist"
for file in $inputs; do
  [ -f "$file" ] || fail "no netlist $file"
done
kit_models=$(ls "$cells"/asap7sc7p5t_*.v 2> /dev/null)
[ -n "$kit_models" ] || fail "no cell models in $cells"
mkdir -p "$build/cells"
rm -f "$build"/chains.svh "$build"/chains.txt "$build"/flops.txt "$build"/*.log "$build"/*.f "$build"/cells/*
cd "$root"

# Chains from the netlist
start=$(date +%s)
trace_status=0
python3 tests/scan/trace_chains.py "$design" --slice-netlist "$slice_netlist" --top-netlist "$top_netlist" \
  --cells "$cells" --models models/*.sv --out "$build" > "$build/trace.log" 2>&1 || trace_status=$?
traced=$(date +%s)
grep '^scan_shift: ' "$build/trace.log"
if [ $trace_status -gt 1 ] || [ ! -f "$build/chains.svh" ]; then
  grep -v '^scan_shift: ' "$build/trace.log" | tail -20
  fail "tracer exit $trace_status"
fi

# Cell models
# The kit models only the RVT cells. The LVT and SLVT cells have the same
# logic, so their models are copies under the other names, kept in the build.
printf '%s\n' $kit_models > "$build/cells.f"
for vt in L SL; do
  for file in $kit_models; do
    sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$vt/" "$file"
  done > "$build/cells/asap7_$vt.v"
  echo "$build/cells/asap7_$vt.v" >> "$build/cells.f"
done

# Sources
bench=${design}_scan
{
  ls models/*.sv
  [ "$level" = top ] && echo "$top_netlist"
  echo "$slice_netlist"
  echo tests/scan/scan_chain_check.sv
  echo tests/scan/scan_verdict.sv
  echo tests/scan/$bench.sv
} > "$build/sources.f"

# Shift
sim_status=0
tools/sim/scan_shift.sh "$build/cells.f" "$build/sources.f" "$build" "$bench" "$build" || sim_status=$?
finished=$(date +%s)
log=$build/$bench.log
[ -f "$log" ] || fail "simulator exit $sim_status and no log"
grep -E '^(scan_shift: chain [0-9]+ (PASS|FAIL)|  chain )' "$log"

# Verdict
chains=$(sed -n 's/^localparam int CHAINS = \([0-9]*\);/\1/p' "$build/chains.svh")
passing=$(grep -c '^scan_shift: chain [0-9]* PASS' "$log")
failing=$(cat "$build/trace.log" "$log" | grep -c '^scan_shift: chain [0-9]* FAIL')
flops=$(sed -n 's/^scan_shift: chain [0-9]* PASS \([0-9]*\) flops.*/\1/p' "$log" | awk '{total += $1} END {print total + 0}')
bits=$(sed -n 's/^scan_shift: chain [0-9]* PASS .*, \([0-9]*\) bits compared/\1/p' "$log" | awk '{total += $1} END {print total + 0}')
orphans=$(sed -n 's/^scan_shift: FAIL \([0-9]*\) scan flops in no chain.*/\1/p' "$build/trace.log")
shifts=$(sed -n 's/^scan_shift: simulation .*, \([0-9]*\) shifts/\1/p' "$log")
times="trace $((traced - start)) s, simulation $((finished - traced)) s"

if [ $sim_status -ne 0 ] && [ "$passing" -eq "$chains" ]; then
  tail -20 "$log"
  fail "simulator exit $sim_status ($times)"
fi
if [ -z "$shifts" ]; then
  tail -20 "$log"
  fail "no verdict from the simulator, exit $sim_status ($times)"
fi
if [ $trace_status -eq 0 ] && [ $sim_status -eq 0 ] && [ "$passing" -eq "$chains" ] && [ "$failing" -eq 0 ]; then
  echo "scan_shift: PASS $design, $chains of $chains chains, $flops flops, $bits bits compared in $shifts shifts ($times)"
  exit 0
fi
fail "$passing of $chains chains pass, ${orphans:-0} scan flops in no chain ($times)"
