#!/bin/sh
# The timestamp testbench on the top: run.sh [RTL_COPY]
# Exit 0 on BENCH PASS, 1 on BENCH FAIL and 2 when the run gives no verdict.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
copy=${1:-}
# TIMES_DESIGN takes the grade's or revision 2's design file, with TIMES_REVISION=2 for the latter.
design=${TIMES_DESIGN:-design.json}
revision=${TIMES_REVISION:-1}
seed=${SEED:-1}
build=${BUILD_DIR:-$root/build/timestamps/real}
cd "$root"

fail() {
  echo "timestamps: FAIL, $*"
  exit 2
}

# Sources. A copy takes the place of the design's file of the same name.
[ -f "$design" ] || fail "no $design"
[ -z "$copy" ] || [ -f "$copy" ] || fail "no $copy"
mkdir -p "$build"
rm -f "$build/run.log"
list=$build/ffx_top_times_tb.f
settings=$(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
copy = sys.argv[2]
files = design["files"]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing design files: " + " ".join(missing))
if copy:
    matches = [name for name in files if os.path.basename(name) == os.path.basename(copy)]
    if len(matches) != 1:
        sys.exit("no design file named " + os.path.basename(copy))
    files = [copy if name == matches[0] else name for name in files]
models = [name for name in design["bench"]["files"] if name.startswith("models/")]
with open(sys.argv[3], "w") as list_file:
    list_file.write("\n".join(files + models + ["sim/asap7_cells.sv", "tests/timestamps/ffx_top_times_tb.sv"]) + "\n")
print(design["clocks"][0]["period_ns"], " ".join(design.get("defines", [])))
' "$design" "$copy" "$list" 2> "$build/list.err") || fail "no file list, $(cat "$build/list.err")"
period=${settings%% *}
defines=${settings#* }

# Run
start=$(date +%s)
status=0
tools/sim/times_top.sh "$list" "$build" "$defines" +seed="$seed" +revision="$revision" +period_ns="$period" \
  > /dev/null || status=$?
seconds=$(($(date +%s) - start))
log=$build/run.log
[ -f "$log" ] || fail "simulator exit $status and no log"
grep -E '^(times:|ERROR|BENCH FAIL)' "$log" | head -20

# Verdict
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
case $verdict in
  "BENCH PASS")
    if [ $status -eq 0 ] && ! grep -q '^BENCH FAIL' "$log"; then
      echo "timestamps: PASS, $design, revision $revision, seed $seed ($seconds s)"
      exit 0
    fi
    echo "timestamps: FAIL, BENCH PASS with simulator exit $status ($seconds s)"
    exit 1 ;;
  "BENCH FAIL"*)
    echo "timestamps: FAIL, $verdict, simulator exit $status ($seconds s)"
    exit 1 ;;
esac
tail -20 "$log"
fail "no verdict, simulator exit $status ($seconds s)"
