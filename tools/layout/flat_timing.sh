#!/bin/bash
# Flat timing of the top in laypnr, one session for each mode and corner, from the project root.
set -u
cd "$(dirname "$0")/../.."

out=${FLAT_OUT:-build/flat_timing}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS FF}
threads=${THREADS:-4}
time_limit=${FLAT_TIME_LIMIT:-600}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/ffx_top/6_final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-build/views/ffx_top/ffx_top_SS.spef}
export FLAT_SLICE_NETLIST=${FLAT_SLICE_NETLIST:-build/ffx_slice/6_final.v}
export FLAT_SLICE_SPEF=${FLAT_SLICE_SPEF:-build/views/ffx_slice/ffx_slice_SS.spef}

sections=(
    "Inputs" "Parasitics" "Constraints" "Slack" "Slice boundaries" "Slice port budgets"
    "Worst setup paths across slice boundaries" "Worst hold paths across slice boundaries"
    "Worst register to register paths" "Worst setup paths" "Worst hold paths" "Result"
)

mkdir -p "$out"
summary=$out/summary.txt
verdict=PASS
rows=()

# Inputs
inputs_found=1
for file in "$FLAT_TOP_NETLIST" "$FLAT_TOP_SPEF" "$FLAT_SLICE_NETLIST" "$FLAT_SLICE_SPEF"; do
    if [ ! -s "$file" ]; then
        echo "flat_timing: input $file is missing or empty"
        inputs_found=0
        verdict=FAIL
    fi
done

for mode in $modes; do
    sdc_variable=FLAT_${mode^^}_SDC
    sdc=${!sdc_variable:-constraints/ffx_top_${mode}.sdc}
    for corner in $corners; do
        name=${mode}_${corner}
        report=$out/$name.rpt
        log=$out/$name.log
        rm -f "$report"
        if [ $inputs_found -eq 0 ] || [ ! -s "$sdc" ]; then
            echo "flat_timing: $mode $corner not run, inputs or SDC $sdc missing: FAIL"
            rows+=("$(printf '%-6s %-6s %s' "$mode" "$corner" "not run, inputs missing")")
            verdict=FAIL
            continue
        fi

        start=$(date +%s.%N)
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc FLAT_REPORT=$report \
            timeout "$time_limit" laypnr -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1
        status=$?
        seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.0f", end - start }')

        # Every section and the result line must be there, and the exit
        # status must agree with the verdict in the report.
        faults=()
        [ $status -eq 124 ] && faults+=("timed out after $time_limit s")
        missing=()
        for section in "${sections[@]}"; do
            grep -qxF "== $section" "$report" 2>/dev/null || missing+=("$section")
        done
        [ ${#missing[@]} -gt 0 ] && faults+=("report sections missing: $(IFS=,; echo "${missing[*]}")")
        declare -A result=()
        line=$(grep -m1 '^result mode ' "$report" 2>/dev/null)
        read -ra words <<< "${line#result }"
        for ((index = 0; index + 1 < ${#words[@]}; index += 2)); do
            result[${words[index]}]=${words[index + 1]}
        done
        for key in setup_wns setup_tns setup_ends hold_wns hold_tns hold_ends unannotated unconnected unloaded missing \
            sdc_problems reasons; do
            [ -n "${result[$key]:-}" ] || unset "result[verdict]"
        done
        if [ "${result[mode]:-}" != "$mode" ] || [ "${result[corner]:-}" != "$corner" ] || [ -z "${result[verdict]:-}" ]; then
            faults+=("no result line")
            unset "result[verdict]"
        elif [ "${result[verdict]}" = FAIL ]; then
            faults+=("${result[reasons]}")
        elif [ $status -ne 0 ]; then
            faults+=("exit status $status")
        fi

        run_verdict=PASS
        fault_text=$(IFS=';'; echo "${faults[*]}")
        if [ ${#faults[@]} -gt 0 ]; then
            run_verdict="FAIL ($fault_text)"
            verdict=FAIL
        fi
        if [ -n "${result[verdict]:-}" ]; then
            echo "flat_timing: $mode $corner setup WNS ${result[setup_wns]} ps TNS ${result[setup_tns]} ps" \
                "(${result[setup_ends]} ends), hold WNS ${result[hold_wns]} ps TNS ${result[hold_tns]} ps" \
                "(${result[hold_ends]} ends), ${result[unannotated]} drivers without parasitics" \
                "(${result[unconnected]} unconnected, ${result[unloaded]} without loads, ${result[missing]} missing)," \
                "${result[sdc_problems]} SDC faults, $seconds s: $run_verdict"
            rows+=("$(printf '%-6s %-6s %9s %9s %5s %9s %9s %5s %8s %8s %4s %6s  %s' "$mode" "$corner" \
                "${result[setup_wns]}" "${result[setup_tns]}" "${result[setup_ends]}" \
                "${result[hold_wns]}" "${result[hold_tns]}" "${result[hold_ends]}" \
                "${result[unannotated]}" "${result[missing]}" "${result[sdc_problems]}" "$seconds" "$run_verdict")")
        else
            echo "flat_timing: $mode $corner: $fault_text, see $log: FAIL"
            rows+=("$(printf '%-6s %-6s %s' "$mode" "$corner" "$fault_text")")
        fi
        unset result
    done
done

# Summary table
{
    echo "Flat timing of ffx_top with each slice from $FLAT_SLICE_NETLIST (slack in ps, time in s)"
    printf '%-6s %-6s %9s %9s %5s %9s %9s %5s %8s %8s %4s %6s  %s\n' mode corner "setup WNS" "setup TNS" ends \
        "hold WNS" "hold TNS" ends unannot. missing SDC time verdict
    printf '%s\n' "${rows[@]}"
    echo "flat_timing: $verdict"
} > "$summary"

echo "flat_timing: $verdict"
[ "$verdict" = PASS ]
