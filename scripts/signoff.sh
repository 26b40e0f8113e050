#!/bin/bash
# Sign-off of every level in the frozen build, after the late kit update and
# in the 1.1 GHz grade, of the record timestamp ECO's top, and the project's
# own checks. The own checks run
# beside the sign-off runs; the slices run together, and each top after its
# slice. Each run has its own output folder, and the last line counts the
# steps. "signoff.sh 1g1" signs off the grade alone.
set -u
cd "$(dirname "$0")/.."

scope="${1:-all}"
case "$scope" in
    all) logs=build/signoff_logs ;;
    1g1) logs=build/signoff_logs_1g1 ;;
    *) echo "usage: $0 [1g1]" >&2; exit 2 ;;
esac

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
    if "$@" > "$logs/${name}.log" 2>&1; then
        echo pass > "$logs/${name}.result"
    else
        echo FAIL > "$logs/${name}.result"
    fi
}

mkdir -p "$logs"
rm -f "$logs"/*.result "$logs"/*.log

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
    step views make -j "$check_threads" check-views-ffx_slice check-views-ffx_top check-views-ffx_slice_eco \
        check-views-ffx_top_eco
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

# The record timestamp ECO's own checks on revision 2's top, each with its
# broken inputs
eco2_checks() {
    step eco2_targets make check-eco2
    step eco2_targets_broken make check-eco2-broken
    step eco2_top_layout make check-top-eco2
    step eco2_cells make check-cells-eco2
    step eco2_flat_timing make THREADS="$check_threads" flat-timing-eco2
    step eco2_top_scan make check-scan-eco2
    step eco2_top_xcheck make check-xcheck-top-eco2
    step eco2_views make check-views-ffx_top_eco2
    step timestamps make check-times
    step timestamps_broken make check-times-broken
    step stress make check-stress
    step stress_broken make check-stress-broken
}

# The grade's own checks, each with its broken inputs
grade_checks() {
    step slice_floorplan_1g1 make check-floorplan-slice-1g1
    step slice_floorplan_broken_1g1 make check-floorplan-1g1-broken
    step top_layout_1g1 make check-top-1g1
    step cells_1g1 make check-cells-1g1
    step layout_checks_broken_1g1 make -j "$check_threads" check-layout-1g1-broken
    step flat_timing_1g1 make THREADS="$check_threads" flat-timing-1g1
    step flat_timing_broken_1g1 make THREADS="$check_threads" flat-timing-1g1-broken
    step scan_1g1 make check-scan-1g1
    step scan_broken_1g1 make check-scan-1g1-broken
    step slice_xcheck_1g1 make check-xcheck-slice-1g1
    step top_xcheck_1g1 make check-xcheck-top-1g1
    step xcheck_broken_1g1 make check-xcheck-1g1-broken
    step views_1g1 make -j "$check_threads" check-views-ffx_slice_1g1 check-views-ffx_top_1g1
    step views_broken_1g1 make check-views-1g1-broken
    step banned_1g1 make check-banned-1g1
    step banned_broken_1g1 make check-banned-1g1-broken
}

# The command's verdict: only SIGNOFF PASS signs a level off. The grade's
# top reads its slice's report, so the slice's run goes first.
signoff_slice_1g1() {
    step slice_1g1_signoff signoff run signoff/ffx_slice_1g1.toml -j "$1" "${options[@]}" --out build/signoff/ffx_slice_1g1
}
signoff_top_1g1() {
    step top_1g1_signoff signoff run signoff/ffx_top_1g1.toml -j "$jobs" "${options[@]}" --out build/signoff/ffx_top_1g1
}

if [ "$scope" = 1g1 ]; then
    grade_checks &
    checks_run=$!
    signoff_slice_1g1 "$jobs"
    signoff_top_1g1
    wait "$checks_run"
    levels="ffx_slice_1g1 ffx_top_1g1"
else
    { own_checks; grade_checks; eco2_checks; } &
    checks_run=$!

    # The three slices run together. A top's run takes up to 36 GB, so the
    # tops run one at a time, after every slice.
    step slice_signoff signoff run signoff/ffx_slice.toml -j "$slice_jobs" "${options[@]}" --out build/signoff/ffx_slice &
    slice_run=$!
    step slice_eco_signoff signoff run signoff/ffx_slice_eco.toml -j "$slice_jobs" "${options[@]}" \
        --out build/signoff/ffx_slice_eco &
    slice_eco_run=$!
    signoff_slice_1g1 "$slice_jobs" &
    slice_1g1_run=$!
    wait "$slice_run" "$slice_eco_run" "$slice_1g1_run"
    step top_signoff signoff run signoff/ffx_top.toml -j "$jobs" "${options[@]}" --out build/signoff/ffx_top
    step top_eco_signoff signoff run signoff/ffx_top_eco.toml -j "$jobs" "${options[@]}" --out build/signoff/ffx_top_eco
    step top_eco2_signoff signoff run signoff/ffx_top_eco2.toml -j "$jobs" "${options[@]}" --out build/signoff/ffx_top_eco2
    signoff_top_1g1
    wait "$checks_run"
    levels="ffx_slice ffx_top ffx_slice_eco ffx_top_eco ffx_top_eco2 ffx_slice_1g1 ffx_top_1g1"
fi

# Verdicts
passed=0
failed=0
for log in "$logs"/*.log; do
    name=$(basename "$log" .log)
    verdict=FAIL
    [ -f "$logs/${name}.result" ] && read -r verdict < "$logs/${name}.result"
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

# The command exits 0 on SIGNOFF OPEN and PARTIAL too, so each level's
# verdict is read from its report as well.
for level in $levels; do
    verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
        "build/signoff/${level}/report.json" 2>/dev/null) || verdict="no report"
    echo "${level}: ${verdict}"
    if [ "$verdict" != PASS ]; then
        failed=$((failed + 1))
    fi
done

echo "signoff: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
