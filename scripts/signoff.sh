#!/bin/bash
# Sign-off of every level, slice first, then the project's own checks, then
# the same for the late kit update's ECO.
# Each run has its own output folder, and the last line counts the steps.
set -u
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_JOBS:-4}"
# SIGNOFF_RECORD=1 writes the runs' figures to runs/signoff.csv, which
# later runs compare with; commit the file after such a run.
record=()
if [ -n "${SIGNOFF_RECORD:-}" ]; then
    record=(--record)
fi
passed=0
failed=0

step() {
    local name="$1"
    shift
    local log="build/signoff_logs/${name}.log"
    echo "== ${name}"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass"
    else
        failed=$((failed + 1))
        echo "   FAIL, see ${log}"
    fi
    grep -E '^(SIGNOFF|FAIL|ERROR) ' "$log" | sed 's/^/   /' || true
}

mkdir -p build/signoff_logs

# The command's verdict: only SIGNOFF PASS signs a level off.
step slice_signoff signoff run signoff/ffx_slice.toml -j "$jobs" "${record[@]}" --out build/signoff/ffx_slice
step top_signoff signoff run signoff/ffx_top.toml -j "$jobs" "${record[@]}" --out build/signoff/ffx_top

# Own checks of what the command doesn't measure, each with the broken
# inputs that it must catch
step slice_floorplan make check-floorplan-slice CHECK_STAGE=6_final
step slice_cells make check-cells-slice
step top_layout make check-top
step top_cells make check-cells-top
step layout_checks_broken make -j 3 check-top-broken check-cells-broken
step flat_timing make THREADS="$jobs" flat-timing
step flat_timing_broken make THREADS="$jobs" flat-timing-broken
step slice_scan tests/scan/run.sh slice
step top_scan tests/scan/run.sh top
step scan_broken tests/scan/run_broken.sh
step slice_xcheck tests/xcheck/run_slice.sh
step top_xcheck tests/xcheck/run_top.sh

# The late kit update: each level's ECO on its signed database, then the
# ECO's own targets and the project's checks on the ECO netlists
step slice_eco_signoff signoff run signoff/ffx_slice_eco.toml -j "$jobs" "${record[@]}" --out build/signoff/ffx_slice_eco
step top_eco_signoff signoff run signoff/ffx_top_eco.toml -j "$jobs" "${record[@]}" --out build/signoff/ffx_top_eco
step eco_configs make check-eco-configs
step eco_targets make check-eco
step eco_targets_broken make check-eco-broken check-kit-broken
step eco_flat_timing make THREADS="$jobs" flat-timing-eco
step eco_top_layout make check-top CHECK_TOP_DEF=build/ffx_top_eco/6_final.def \
    CHECK_SLICE_LEF=build/ffx_slice_eco/views/ffx_slice.lef CHECK_BUILD=build/checks_eco
step eco_cells make check-cells-slice check-cells-top CHECK_SLICE_DEF=build/ffx_slice_eco/6_final.def \
    CHECK_TOP_DEF=build/ffx_top_eco/6_final.def CHECK_SLICE_LEF=build/ffx_slice_eco/views/ffx_slice.lef CHECK_BUILD=build/checks_eco
step eco_slice_scan env SLICE_NETLIST=build/ffx_slice_eco/6_final.v BUILD_DIR=build/scan/ffx_slice_eco tests/scan/run.sh slice
step eco_top_scan env SLICE_NETLIST=build/ffx_slice_eco/6_final.v TOP_NETLIST=build/ffx_top_eco/6_final.v \
    BUILD_DIR=build/scan/ffx_top_eco tests/scan/run.sh top

echo "signoff: ${passed} passed, ${failed} failed"
for level in ffx_slice ffx_top ffx_slice_eco ffx_top_eco; do
    tail -1 "build/signoff/${level}/report.txt" 2>/dev/null || true
done
[ "$failed" -eq 0 ]
