#!/bin/sh
# The stress testbenches on copies of the RTL with each repair taken out again. Passes only if
# every copy ends in BENCH FAIL.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/stress/broken}
cd "$root"
mkdir -p "$build"

caught=0
cases=0

# One broken run: PATCH BENCH [STRESS_TEST]. A run that gives no verdict is not a catch.
expect_failure() {
  patch_name=$1
  bench=$2
  test=${3:-}
  name=${patch_name}_${bench}${test:+_$test}
  cases=$((cases + 1))
  copy=$build/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  if ! patch -d "$copy" -p1 -s < "tests/stress/broken/$patch_name.patch"; then
    echo "stress_broken: $name NOT caught (the patch does not apply)"
    return
  fi
  STRESS_TEST=$test BUILD_DIR=$copy/run tests/stress/run.sh "$bench" "$copy" > "$copy.log" 2>&1
  status=$?
  if [ $status -eq 1 ]; then
    caught=$((caught + 1))
    echo "stress_broken: $name caught"
  else
    echo "stress_broken: $name NOT caught (run.sh exit $status)"
  fi
  tail -1 "$copy.log"
}

expect_failure reset_outputs_at_edge slice
expect_failure reset_outputs_at_edge stress reset_edge
expect_failure abort_flag_on_gated_valid abort
expect_failure idle_closes_in_command_queue stress close_burst
expect_failure idle_closes_in_command_queue stress timeout_burst

if [ $caught -eq $cases ]; then
  echo "stress_broken: PASS, $caught of $cases broken copies caught"
  exit 0
fi
echo "stress_broken: FAIL, $caught of $cases broken copies caught"
exit 1
