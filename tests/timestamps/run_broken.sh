#!/bin/sh
# The timestamp testbench on broken copies of the inter-arrival time. Passes only if every copy
# ends in BENCH FAIL.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/timestamps}
design=${TIMES_DESIGN:-design.json}
lookup=rtl/ffx_lookup.sv
cd "$root"

# The copies are of the released lookup, so the design must build from it.
python3 -c '
import json, sys
sys.exit(0 if sys.argv[2] in json.load(open(sys.argv[1]))["files"] else 1)
' "$design" "$lookup" || { echo "times_broken: FAIL, $design does not build from $lookup"; exit 2; }
mkdir -p "$build"

caught=0
cases=0

# One broken run: NAME LOOKUP_RTL. A run that gives no verdict is not a catch.
expect_failure() {
  name=$1
  copy=$2
  cases=$((cases + 1))
  if [ ! -f "$copy" ]; then
    echo "times_broken: $name NOT caught (no broken copy)"
    return
  fi
  TIMES_DESIGN=$design BUILD_DIR=$build/broken_$name tests/timestamps/run.sh "$copy" \
    > "$build/broken_$name.log" 2>&1
  status=$?
  verdict=$(tail -1 "$build/broken_$name.log")
  if [ $status -eq 1 ]; then
    caught=$((caught + 1))
    echo "times_broken: $name caught"
  else
    echo "times_broken: $name NOT caught (run.sh exit $status)"
  fi
  grep -m2 '^ERROR' "$build/broken_$name.log" | sed 's/^/  /'
  echo "  $verdict"
}

# A copy of the lookup with one line replaced: NAME PATTERN REPLACEMENT
broken_copy() {
  copy=$build/broken_$1/ffx_lookup.sv
  mkdir -p "$(dirname "$copy")"
  sed "s/$2/$3/" "$lookup" > "$copy"
  if cmp -s "$lookup" "$copy" || [ "$(diff "$lookup" "$copy" | grep -c '^>')" -ne 1 ]; then
    echo "times_broken: $1, the edit did not apply to exactly one line"
    rm -f "$copy"
  fi
}

# A later time below the earlier one is taken as an overflow, not modulo 2^40.
broken_copy no_wrap \
  'assign record_gap = decide_time_q - decide_candidate_time_q;' \
  "assign record_gap = decide_time_q < decide_candidate_time_q ? 40'hFF_FFFF_FFFF : decide_time_q - decide_candidate_time_q;"
expect_failure no_wrap "$build/broken_no_wrap/ffx_lookup.sv"

# The 16 ns floor is taken of each time before the difference.
broken_copy floor_each \
  'record_gap_q <= record_gap\[39:4\];' \
  'record_gap_q <= decide_time_q[39:4] - decide_candidate_time_q[39:4];'
expect_failure floor_each "$build/broken_floor_each/ffx_lookup.sv"

# No saturation: the low 16 bits of the count of 16 ns units
broken_copy no_saturation \
  'else if (|record_gap_q\[39:20\])' \
  "else if (1'b0)"
expect_failure no_saturation "$build/broken_no_saturation/ffx_lookup.sv"

# Saturation only from 2^32 ns on
broken_copy late_saturation \
  'else if (|record_gap_q\[39:20\])' \
  'else if (|record_gap_q[39:32])'
expect_failure late_saturation "$build/broken_late_saturation/ffx_lookup.sv"

if [ $caught -eq $cases ]; then
  echo "times_broken: PASS, $caught of $cases broken runs ended in BENCH FAIL"
  exit 0
fi
echo "times_broken: FAIL, $caught of $cases broken runs ended in BENCH FAIL"
exit 1
