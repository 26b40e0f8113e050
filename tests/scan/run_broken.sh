#!/bin/sh
# The shift check on copies of the slice netlist with one scan connection
# broken. Passes only if the check fails each copy on the chain it broke.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
slice_netlist=${SLICE_NETLIST:-$root/build/ffx_slice/6_final.v}
build=${BUILD_DIR:-$root/build/scan/broken}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
cd "$root"
rm -rf "$build/reference"
mkdir -p "$build/reference"

# Chain order of the intact netlist, to pick the flops
python3 tests/scan/trace_chains.py ffx_slice --slice-netlist "$slice_netlist" --cells "$cells" \
  --models models/*.sv --out "$build/reference" > "$build/reference/trace.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  cat "$build/reference/trace.log"
  echo "scan_shift_broken: FAIL, the intact netlist does not trace (exit $status)"
  exit 1
fi
flop() {
  awk -v chain="$1" -v position="$2" '$1 == chain && $2 == position {print $3}' "$build/reference/flops.txt"
}

caught=0
cases=0

# One broken copy: NAME FAULT EXPECTED_CHAINS VERDICT_PATTERN INSTANCES...
# Every expected chain, or with "any" at least one chain, must have a FAIL
# line that matches the pattern.
expect_failure() {
  name=$1
  fault=$2
  expected=$3
  pattern=$4
  shift 4
  cases=$((cases + 1))
  rm -rf "$build/$name"
  mkdir -p "$build/$name"
  if ! python3 tests/scan/break_netlist.py "$slice_netlist" "$build/$name/6_final.v" "$fault" "$@"; then
    echo "scan_shift_broken: $name could not be made"
    return
  fi
  SLICE_NETLIST=$build/$name/6_final.v BUILD_DIR=$build/$name/check tests/scan/run.sh slice > "$build/$name/check.log" 2>&1
  status=$?
  verdict=$(tail -1 "$build/$name/check.log")
  missing=
  if [ "$expected" = any ]; then
    grep -q "^scan_shift: chain [0-9]* FAIL .*$pattern" "$build/$name/check.log" || missing=" any"
  else
    for chain in $expected; do
      grep -q "^scan_shift: chain $chain FAIL .*$pattern" "$build/$name/check.log" || missing="$missing $chain"
    done
  fi
  if [ $status -ne 0 ] && [ -z "$missing" ] && echo "$verdict" | grep -q '^scan_shift: FAIL'; then
    caught=$((caught + 1))
    echo "scan_shift_broken: $name caught"
  else
    echo "scan_shift_broken: $name NOT caught (exit $status, no matching FAIL for chains:$missing)"
  fi
  grep '^scan_shift: chain [0-9]* FAIL' "$build/$name/check.log" | sed 's/^/  /'
  echo "  $verdict"
}

# Two flops of different chains trade their scan inputs, so each chain
# continues into the other. The tracer finds the crossing.
expect_failure swap_si swap-si "1 2" "not traced" "$(flop 1 1250)" "$(flop 2 1250)"

# One flop takes its scan input from its own data input.
expect_failure si_from_d si-from-d "0" "" "$(flop 0 700)"

# One flop's scan enable is tied off. The chain still traces, so only the
# shift can find it.
expect_failure se_tied tie-se "3" "bits wrong" "$(flop 3 1800)"

# One clock gate's scan enable is tied off, so its flops get no clock in
# shift while the functional enable is unknown.
expect_failure gate_se_tied tie-se any "bits wrong" '\u_count.g_group[0].u_bank0_gate.u_icg'

if [ $caught -eq $cases ]; then
  echo "scan_shift_broken: PASS, $caught of $cases broken netlists failed the check"
  exit 0
fi
echo "scan_shift_broken: FAIL, $caught of $cases broken netlists failed the check"
exit 1
