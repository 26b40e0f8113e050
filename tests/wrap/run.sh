#!/bin/sh
# The testbench's wrap case with the round counter preloaded: run.sh [LOOKUP_RTL]
# Exit 0 on BENCH PASS, 1 on BENCH FAIL and 2 when the run gives no verdict.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
lookup=${1:-rtl/ffx_lookup.sv}
build=${BUILD_DIR:-$root/build/wrap/real}
preload=${WRAP_PRELOAD:-tests/wrap/ffx_round_preload.sv}
cd "$root"

fail() {
  echo "wrap: FAIL, $*"
  exit 2
}

# Sources
[ -f "$lookup" ] || fail "no $lookup"
mkdir -p "$build"
rm -f "$build/run.log"
list=$build/ffx_top_tb.f
python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
files = [sys.argv[2] if name == "rtl/ffx_lookup.sv" else name for name in design["files"]]
if sys.argv[2] not in files:
    sys.exit("rtl/ffx_lookup.sv is not in the design")
print("\n".join(files + design["bench"]["files"]))
' design.json "$lookup" > "$list" || fail "no file list"
echo sim/asap7_cells.sv >> "$list"
tops=ffx_top_tb
if [ "$preload" != none ]; then
  [ -f "$preload" ] || fail "no $preload"
  echo "$preload" >> "$list"
  tops="$tops ffx_round_preload"
fi

# Run
start=$(date +%s)
status=0
tools/sim/wrap_top.sh "$list" "$build" "$tops" +test=wrap > /dev/null || status=$?
seconds=$(($(date +%s) - start))
log=$build/run.log
[ -f "$log" ] || fail "simulator exit $status and no log"
grep -E '^(wrap:|BENCH FAIL)' "$log"

# Verdict
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
case $verdict in
  "BENCH PASS")
    if [ $status -eq 0 ] && ! grep -q '^BENCH FAIL' "$log"; then
      echo "wrap: PASS ($seconds s)"
      exit 0
    fi
    echo "wrap: FAIL, BENCH PASS with simulator exit $status ($seconds s)"
    exit 1 ;;
  "BENCH FAIL"*)
    echo "wrap: FAIL, $verdict, simulator exit $status ($seconds s)"
    exit 1 ;;
esac
tail -20 "$log"
fail "no verdict, simulator exit $status ($seconds s)"
