#!/bin/bash
# Sign-off of every level in the frozen build and after the late kit update,
# and the project's own checks. The own checks run beside the sign-off
# runs; the two slices run together, and each top after its slice.
# Each run has its own output folder, and the last line counts the steps.
set -u
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_JOBS:-4}"
check_threads="${SIGNOFF_CHECK_THREADS:-3}"
slice_jobs=$(( (jobs + 1) / 2 ))
# SIGNOFF_RECORD=1 writes the runs' figures to runs/signoff.csv, which
# later runs compare with; commit the file after such a run.
# SIGNOFF_RELEASE=1 judges every level at the release bars.
options=()
if [ -n "${SIGNOFF_RECORD:-}" ]; then
    options+=(--record)
fi
if [ -n "${SIGNOFF_RELEASE:-}" ]; then
    options+=(--release)
fi

# step NAME COMMAND...: runs the command and keeps its verdict
step() {
    local name="$1"
    shift
    if "$@" > "build/signoff_logs/${name}.log" 2>&1; then
        echo pass > "build/signoff_logs/${name}.result"
    else
        echo FAIL > "build/signoff_logs/${name}.result"
    fi
}

mkdir -p build/signoff_logs
rm -f build/signoff_logs/*.result build/signoff_logs/*.log

# Own checks of what the command doesn't measure, each with the broken
# inputs that it must catch, on the frozen build and then on the ECO
own_checks() {
    step slice_floorplan make check-floorplan-slice CHECK_STAGE=6_final
    step slice_cells make check-cells-slice
    step top_layout make check-top
    step top_cells make check-cells-top
    step layout_checks_broken make -j 3 check-top-broken check-cells-broken
    step flat_timing make THREADS="$check_threads" flat-timing
    step flat_timing_broken make THREADS="$check_threads" flat-timing-broken
    step slice_scan tests/scan/run.sh slice
    step top_scan tests/scan/run.sh top
    step scan_broken tests/scan/run_broken.sh
    step slice_xcheck tests/xcheck/run_slice.sh
    step top_xcheck tests/xcheck/run_top.sh
    step views make -j "$check_threads" check-views
    step views_broken make check-views-broken
    step eco_configs make check-eco-configs
    step eco_targets make check-eco
    step eco_targets_broken make check-eco-broken check-kit-broken
    step eco_flat_timing make THREADS="$check_threads" flat-timing-eco
    step eco_top_layout make check-top CHECK_TOP_DEF=build/ffx_top_eco/6_final.def \
        CHECK_SLICE_LEF=build/ffx_slice_eco/views/ffx_slice.lef CHECK_BUILD=build/checks_eco
    step eco_cells make check-cells-slice check-cells-top CHECK_SLICE_DEF=build/ffx_slice_eco/6_final.def \
        CHECK_TOP_DEF=build/ffx_top_eco/6_final.def CHECK_SLICE_LEF=build/ffx_slice_eco/views/ffx_slice.lef \
        CHECK_BUILD=build/checks_eco
    step eco_slice_scan env SLICE_NETLIST=build/ffx_slice_eco/6_final.v BUILD_DIR=build/scan/ffx_slice_eco \
        tests/scan/run.sh slice
    step eco_top_scan env SLICE_NETLIST=build/ffx_slice_eco/6_final.v TOP_NETLIST=build/ffx_top_eco/6_final.v \
        BUILD_DIR=build/scan/ffx_top_eco tests/scan/run.sh top
}
own_checks &
checks_run=$!

# The command's verdict: only SIGNOFF PASS signs a level off.
step slice_signoff signoff run signoff/ffx_slice.toml -j "$slice_jobs" "${options[@]}" --out build/signoff/ffx_slice &
slice_run=$!
step slice_eco_signoff signoff run signoff/ffx_slice_eco.toml -j "$slice_jobs" "${options[@]}" \
    --out build/signoff/ffx_slice_eco &
slice_eco_run=$!
wait "$slice_run" "$slice_eco_run"
step top_signoff signoff run signoff/ffx_top.toml -j "$jobs" "${options[@]}" --out build/signoff/ffx_top
step top_eco_signoff signoff run signoff/ffx_top_eco.toml -j "$jobs" "${options[@]}" --out build/signoff/ffx_top_eco
wait "$checks_run"

# Verdicts
passed=0
failed=0
for log in build/signoff_logs/*.log; do
    name=$(basename "$log" .log)
    verdict=FAIL
    [ -f "build/signoff_logs/${name}.result" ] && read -r verdict < "build/signoff_logs/${name}.result"
    echo "== ${name}"
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
        echo "   pass"
    else
        failed=$((failed + 1))
        echo "   FAIL, see ${log}"
    fi
    grep -E '^(SIGNOFF|FAIL|ERROR) ' "$log" | sed 's/^/   /' || true
done

echo "signoff: ${passed} passed, ${failed} failed"
for level in ffx_slice ffx_top ffx_slice_eco ffx_top_eco; do
    tail -1 "build/signoff/${level}/report.txt" 2>/dev/null || true
done
[ "$failed" -eq 0 ]
