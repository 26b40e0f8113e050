#!/bin/sh
# One run of a stress testbench on one design: run.sh slice|abort|stress [RTL_ROOT]
# Exit 0 on BENCH PASS, 1 on BENCH FAIL and 2 when the run gives no verdict.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
bench=${1:-}
# RTL_ROOT holds an rtl/ folder that takes the place of the project's, such as an older commit's.
rtl_root=${2:-$root}
seed=${SEED:-1}
revision=${EXTRA_REVISION:-1}
cd "$root"

fail() {
  echo "stress $bench: FAIL, $*"
  exit 2
}

case $bench in
  slice)
    top=ffx_slice_stress_tb
    design=${EXTRA_DESIGN:-designs/ffx_slice.json}
    plusargs="+test=reset_edge" ;;
  abort)
    top=ffx_top_abort_tb
    design=${EXTRA_DESIGN:-design.json}
    plusargs="+test=abort_edge +seed=$seed +revision=$revision" ;;
  stress)
    top=ffx_top_stress_tb
    design=${EXTRA_DESIGN:-design.json}
    plusargs="+test=${STRESS_TEST:-reset_edge} +seed=$seed +revision=$revision" ;;
  *)
    fail "no bench '$bench', expected slice, abort or stress" ;;
esac
build=${BUILD_DIR:-$root/build/stress/$bench}

# Sources
[ -f "$design" ] || fail "no $design"
[ -d "$rtl_root/rtl" ] || fail "no $rtl_root/rtl"
mkdir -p "$build"
rm -f "$build/run.log"
list=$build/$top.f
settings=$(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
rtl_root, bench, out = sys.argv[2:5]
files = [os.path.join(rtl_root, name) if name.startswith("rtl/") else name for name in design["files"]]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing design files: " + " ".join(missing))
models = ["models/fakeregfile_128x64.sv"]
if bench != "slice":
    models += ["models/fakeram_256x64.sv", "models/fakeram7_64x256.sv"]
name = {"slice": "ffx_slice_stress_tb.sv", "abort": "ffx_top_abort_tb.sv", "stress": "ffx_top_stress_tb.sv"}[bench]
with open(out, "w") as list_file:
    list_file.write("\n".join(files + models + ["sim/asap7_cells.sv", "tests/stress/" + name]) + "\n")
print(design["clocks"][0]["period_ns"], " ".join(design.get("defines", [])))
' "$design" "$rtl_root" "$bench" "$list" 2> "$build/list.err") || fail "no file list, $(cat "$build/list.err")"
period=${settings%% *}
defines=${settings#* }

# Run
start=$(date +%s)
status=0
tools/sim/extra_bench.sh "$top" "$list" "$build" "$defines" $plusargs +period_ns="$period" > /dev/null || status=$?
seconds=$(($(date +%s) - start))
log=$build/run.log
[ -f "$log" ] || fail "simulator exit $status and no log"
grep -E '^(ERROR|BENCH FAIL)' "$log" | head -12

# Verdict
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
case $verdict in
  "BENCH PASS")
    if [ $status -eq 0 ] && ! grep -q '^BENCH FAIL' "$log"; then
      echo "stress $bench: PASS, $design, $plusargs ($seconds s)"
      exit 0
    fi
    echo "stress $bench: FAIL, BENCH PASS with simulator exit $status ($seconds s)"
    exit 1 ;;
  "BENCH FAIL"*)
    echo "stress $bench: FAIL, $verdict, simulator exit $status ($seconds s)"
    exit 1 ;;
esac
tail -20 "$log"
fail "no verdict, simulator exit $status ($seconds s)"
