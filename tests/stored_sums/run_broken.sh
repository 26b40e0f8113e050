#!/bin/sh
# The stored-sums testbench on broken copies of the reduction. Passes only if every copy
# ends in BENCH FAIL.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/stored_sums}
cd "$root"

caught=0
cases=0

# One broken run: NAME REDUCE_RTL. A run that gives no verdict is not a catch.
expect_failure() {
  name=$1
  reduce=$2
  cases=$((cases + 1))
  if [ ! -f "$reduce" ]; then
    echo "stored_broken: $name NOT caught (no broken copy)"
    return
  fi
  BUILD_DIR=$build/broken_$name tests/stored_sums/run.sh "$reduce" > "$build/broken_$name.log" 2>&1
  status=$?
  verdict=$(tail -1 "$build/broken_$name.log")
  if [ $status -eq 1 ]; then
    caught=$((caught + 1))
    echo "stored_broken: $name caught"
  else
    echo "stored_broken: $name NOT caught (run.sh exit $status)"
  fi
  grep -m3 '^ERROR' "$build/broken_$name.log" | sed 's/^/  /'
  echo "  $verdict"
}

# A copy of the reduction with one line replaced: NAME PATTERN REPLACEMENT
broken_copy() {
  copy=$build/broken_$1/ffx_reduce.sv
  mkdir -p "$(dirname "$copy")"
  sed "s/$2/$3/" rtl/ffx_reduce.sv > "$copy"
  if cmp -s rtl/ffx_reduce.sv "$copy" || [ "$(diff rtl/ffx_reduce.sv "$copy" | grep -c '^>')" -ne 1 ]; then
    echo "stored_broken: $1, the edit did not apply to exactly one line"
    rm -f "$copy"
  fi
}

# Mutant 110 of the sign-off's draw: slot 10's store is clocked by the last-group flag and
# slot number alone, so the free-running group counter rewrites it between sweeps.
broken_copy slot10_unvalidated \
  '(stage_valid\[STAGES-1\] \&\& stage_last\[STAGES-1\] \&\& stage_slot\[STAGES-1\] == 4'"'"'(slot))' \
  '((stage_valid[STAGES-1] || slot == 10) \&\& stage_last[STAGES-1] \&\& stage_slot[STAGES-1] == 4'"'"'(slot))'
expect_failure slot10_unvalidated "$build/broken_slot10_unvalidated/ffx_reduce.sv"

# The same for every slot's store
broken_copy store_unvalidated \
  '(stage_valid\[STAGES-1\] \&\& stage_last\[STAGES-1\] \&\& stage_slot\[STAGES-1\] == 4'"'"'(slot))' \
  '(stage_last[STAGES-1] \&\& stage_slot[STAGES-1] == 4'"'"'(slot))'
expect_failure store_unvalidated "$build/broken_store_unvalidated/ffx_reduce.sv"

# An idle close reads the store of the slot in the reduction's last stage, not its own
# slot's, while res_slot stays right.
broken_copy idle_wrong_store \
  'assign {result_sum, result_bytes} = stored\[result_slot\];' \
  'assign {result_sum, result_bytes} = stored[close_slot];'
expect_failure idle_wrong_store "$build/broken_idle_wrong_store/ffx_reduce.sv"

if [ $caught -eq $cases ]; then
  echo "stored_broken: PASS, $caught of $cases broken runs ended in BENCH FAIL"
  exit 0
fi
echo "stored_broken: FAIL, $caught of $cases broken runs ended in BENCH FAIL"
exit 1
