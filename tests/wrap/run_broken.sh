#!/bin/sh
# The wrap case on broken copies of the flow-table lookup. Passes only if every copy
# ends in BENCH FAIL.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/wrap}
cd "$root"

caught=0
cases=0

# One broken run: NAME LOOKUP_RTL [PRELOAD]. A run that gives no verdict is not a catch.
expect_failure() {
  name=$1
  lookup=$2
  cases=$((cases + 1))
  WRAP_PRELOAD=${3:-} BUILD_DIR=$build/broken_$name tests/wrap/run.sh "$lookup" > "$build/broken_$name.log" 2>&1
  status=$?
  verdict=$(tail -1 "$build/broken_$name.log")
  if [ $status -eq 1 ]; then
    caught=$((caught + 1))
    echo "wrap_broken: $name caught"
  else
    echo "wrap_broken: $name NOT caught (run.sh exit $status)"
  fi
  grep -m3 '^BENCH FAIL' "$build/broken_$name.log" | sed 's/^/  /'
  echo "  $verdict"
}

# A copy of the lookup with one line replaced: NAME PATTERN REPLACEMENT
broken_copy() {
  copy=$build/broken_$1/ffx_lookup.sv
  mkdir -p "$(dirname "$copy")"
  sed "s/$2/$3/" rtl/ffx_lookup.sv > "$copy"
  if cmp -s rtl/ffx_lookup.sv "$copy" || [ "$(diff rtl/ffx_lookup.sv "$copy" | grep -c '^>')" -ne 1 ]; then
    echo "wrap_broken: $1, the edit did not apply to exactly one line"
    rm -f "$copy"
  fi
}

# The freshness test without its wrap term, so a stamp from before the wrap is stale
# at once after it.
broken_copy fresh_wrap 'fresh_wraps_q <= fresh_low_next > round_next;' "fresh_wraps_q <= 1'b0;"
expect_failure fresh_wrap "$build/broken_fresh_wrap/ffx_lookup.sv"

# The scrubber reads its sets but never writes the clear, so an expired entry stays
# until a lookup of its own set.
broken_copy scrub_write 'insert_here || done_here || (decide_valid_q \&\& decide_clear_q\[way\])' \
  'insert_here || done_here || (decide_valid_q \&\& decide_kind_q != OP_SCRUB \&\& decide_clear_q[way])'
expect_failure scrub_write "$build/broken_scrub_write/ffx_lookup.sv"

# The bench alone, without the preload module
expect_failure no_preload rtl/ffx_lookup.sv none

if [ $caught -eq $cases ]; then
  echo "wrap_broken: PASS, $caught of $cases broken runs ended in BENCH FAIL"
  exit 0
fi
echo "wrap_broken: FAIL, $caught of $cases broken runs ended in BENCH FAIL"
exit 1
