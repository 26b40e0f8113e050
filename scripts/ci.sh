#!/bin/bash
# Checks of every landing. Each step runs even when an earlier one failed,
# and the last line counts them.
set -u
cd "$(dirname "$0")/.."

# The top's function runs take the longest, so they run beside the other
# steps, and the two share the machine's threads. The grade's and revision
# 2's function runs go beside the builds in the same way.
top_jobs="${CI_TOP_JOBS:-9}"
jobs="${CI_JOBS:-6}"
grade_jobs="${CI_GRADE_JOBS:-4}"
passed=0
failed=0
failures=()

# run_step NAME COMMAND...: runs the command and keeps its verdict and time
run_step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" > "build/ci/${name}.log" 2>&1; then
        echo "pass $((SECONDS - start))" > "build/ci/${name}.result"
    else
        echo "FAIL $((SECONDS - start))" > "build/ci/${name}.result"
    fi
}

# report_step NAME: prints and counts the verdict of a step that has ended
report_step() {
    local name="$1"
    local log="build/ci/${name}.log"
    local verdict=FAIL seconds=0
    read -r verdict seconds < "build/ci/${name}.result" || verdict=FAIL
    echo "== ${name}"
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
        echo "   pass (${seconds} s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL (${seconds} s), last lines of ${log}:"
        tail -15 "$log" | sed 's/^/   | /'
    fi
    grep -E '^SIGNOFF ' "$log" | sed 's/^/   /' || true
}

step() {
    run_step "$@"
    report_step "$1"
}

mkdir -p build/ci

# The top's constraints before layout, ahead of its function runs, so that
# no run reads its netlist while it is written
step top_synthesis make THREADS="$jobs" synth-top
step top_early signoff run signoff/ffx_top.toml --early build/ffx_top/1_synth.v -j "$jobs" --out build/signoff/ci_top_early

# Function at both levels, with coverage since the RTL freeze
run_step top_function signoff run signoff/ffx_top.toml --only lock,design,bench,mutants,coverage -j "$top_jobs" \
    --out build/signoff/ci_top_function &
top_function=$!
step slice_function signoff run signoff/ffx_slice.toml --only lock,design,bench,mutants,coverage -j "$jobs" --out build/signoff/ci_slice_function

# The slice through global placement, its floorplan checks and the proof,
# and its constraints before routing
step slice_flow make THREADS="$jobs" ci-slice
step slice_early signoff run signoff/ffx_slice.toml --early build/ffx_slice/3_place.def -j "$jobs" --out build/signoff/ci_slice_early

# Four-state runs after reset
step slice_xcheck tests/xcheck/run_slice.sh
step top_xcheck tests/xcheck/run_top.sh

# The round stamp across its wrap, and the broken lookups it must catch
step round_wrap make check-wrap
step round_wrap_broken make check-wrap-broken

# The slice's stored sums after quiet gaps, and the broken reductions it must catch
step stored_sums make check-stored
step stored_sums_broken make check-stored-broken

# The kit update, its cell map and the ECO's configurations, with the broken
# inputs that the update's scripts must refuse
step kit_update make kit-update check-eco-configs
step kit_update_broken make check-kit-broken
step slice_eco_lock signoff run signoff/ffx_slice_eco.toml --only lock -j "$jobs" --out build/signoff/ci_slice_eco_lock
step top_eco_lock signoff run signoff/ffx_top_eco.toml --only lock -j "$jobs" --out build/signoff/ci_top_eco_lock

# The record timestamp ECO: revision 2's patched copy of the sources and its
# synthesis on the updated kit, for its function runs and early checks
step eco2_sources make eco2-sources
step top_eco2_synthesis make THREADS="$jobs" synth-eco2

# The 1.1 GHz grade: function at both levels, and the early constraint
# checks of its synthesized top and its slice through placement, which need
# the updated kit
{
    run_step slice_1g1_function signoff run signoff/ffx_slice_1g1.toml --only lock,design,bench -j "$grade_jobs" \
        --out build/signoff/ci_slice_1g1_function
    run_step top_1g1_function signoff run signoff/ffx_top_1g1.toml --only lock,design,bench -j "$grade_jobs" \
        --out build/signoff/ci_top_1g1_function
} &
grade_function=$!

# Revision 2's function on the patched copy, and its early checks
run_step top_eco2_function signoff run signoff/ffx_top_eco2.toml --only lock,design,bench -j "$grade_jobs" \
    --out build/signoff/ci_top_eco2_function &
eco2_function=$!
step top_eco2_early signoff run signoff/ffx_top_eco2.toml --early build/ffx_top_eco2/1_synth.v -j "$jobs" \
    --out build/signoff/ci_top_eco2_early
step top_1g1_synthesis make THREADS="$jobs" synth-top-1g1
step top_1g1_early signoff run signoff/ffx_top_1g1.toml --early build/ffx_top_1g1/1_synth.v -j "$jobs" \
    --out build/signoff/ci_top_1g1_early
step slice_1g1_flow make THREADS="$jobs" place-slice-1g1
step slice_1g1_early signoff run signoff/ffx_slice_1g1.toml --early build/ffx_slice_1g1/3_place.def -j "$jobs" \
    --out build/signoff/ci_slice_1g1_early

# The top's full-range timestamp bench on the release, the grade and
# revision 2, and the broken inter-arrival times it must catch
step timestamps make check-times
step timestamps_broken make check-times-broken
step stress make check-stress
step stress_broken make check-stress-broken

wait "$top_function"
report_step top_function
wait "$grade_function"
report_step slice_1g1_function
report_step top_1g1_function
wait "$eco2_function"
report_step top_eco2_function

# Listed misses: each must still fail and stand in tb/pending under its
# own name. One that passes has a stale row, which fails the landing.
shopt -s nullglob
for miss in tests/misses/*.sh; do
    name=$(basename "$miss" .sh)
    log="build/ci/miss_${name}.log"
    echo "== miss ${name}"
    if ! grep -q "^${name} " tb/pending; then
        failed=$((failed + 1))
        failures+=("miss_${name}")
        echo "   FAIL: not listed in tb/pending"
    elif "$miss" > "$log" 2>&1; then
        failed=$((failed + 1))
        failures+=("miss_${name}")
        echo "   FAIL: it passes now, so its row in tb/pending must go"
    else
        echo "   listed miss, still failing as listed"
    fi
done

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
