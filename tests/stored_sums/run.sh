#!/bin/sh
# The stored-sums testbench on the slice: run.sh [REDUCE_RTL]
# Exit 0 on BENCH PASS, 1 on BENCH FAIL and 2 when the run gives no verdict.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
reduce=${1:-rtl/ffx_reduce.sv}
# STORED_DESIGN takes the released slice's design file, designs/ffx_slice.json.
design=${STORED_DESIGN:-designs/ffx_slice_1g1.json}
seed=${SEED:-1}
build=${BUILD_DIR:-$root/build/stored_sums/real}
cd "$root"

fail() {
  echo "stored_sums: FAIL, $*"
  exit 2
}

# Sources
[ -f "$reduce" ] || fail "no $reduce"
[ -f "$design" ] || fail "no $design"
mkdir -p "$build"
rm -f "$build/run.log"
list=$build/ffx_slice_stored_tb.f
settings=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
files = [sys.argv[2] if name == "rtl/ffx_reduce.sv" else name for name in design["files"]]
if sys.argv[2] not in files:
    sys.exit("rtl/ffx_reduce.sv is not in the design")
bench = [name for name in design["bench"]["files"] if not name.startswith("tb/")]
with open(sys.argv[3], "w") as list_file:
    list_file.write("\n".join(files + bench + ["sim/asap7_cells.sv", "tests/stored_sums/ffx_slice_stored_tb.sv"]) + "\n")
print(design["clocks"][0]["period_ns"], " ".join(design.get("defines", [])))
' "$design" "$reduce" "$list") || fail "no file list"
period=${settings%% *}
defines=${settings#* }

# Run
start=$(date +%s)
status=0
tools/sim/stored_slice.sh "$list" "$build" "$defines" +seed="$seed" +period_ns="$period" > /dev/null || status=$?
seconds=$(($(date +%s) - start))
log=$build/run.log
[ -f "$log" ] || fail "simulator exit $status and no log"
grep -E '^(stored sums|ERROR|BENCH FAIL)' "$log" | head -12

# Verdict
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
case $verdict in
  "BENCH PASS")
    if [ $status -eq 0 ] && ! grep -q '^BENCH FAIL' "$log"; then
      echo "stored_sums: PASS, $design, seed $seed ($seconds s)"
      exit 0
    fi
    echo "stored_sums: FAIL, BENCH PASS with simulator exit $status ($seconds s)"
    exit 1 ;;
  "BENCH FAIL"*)
    echo "stored_sums: FAIL, $verdict, simulator exit $status ($seconds s)"
    exit 1 ;;
esac
tail -20 "$log"
fail "no verdict, simulator exit $status ($seconds s)"
