#!/usr/bin/env bash
# ============================================================================
# run_program_order.sh : program buffer wait order over swept offsets
# ============================================================================
set -euo pipefail

fail() {
    echo "PROGRAM_ORDER FAIL: $*" >&2
    exit 1
}

cd "$(dirname "$0")/../.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
design_json=${DESIGN_JSON:-design.json}
cell_models=$flow_home/platforms/asap7/verilog/stdcell
work=${PROGRAM_ORDER_WORK:-build/tests/program_order}
run_limit=${PROGRAM_ORDER_TIMEOUT:-300}
threads=${THREADS:-2}
jobs=${PROGRAM_ORDER_JOBS:-3}
# Three turns of the fill pointer over the 16 dies
offsets=(${PROGRAM_ORDER_OFFSETS:-$(seq 0 47)})

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
command -v timeout > /dev/null || fail "timeout not found"
[[ -d $cell_models ]] || fail "no cell models in $cell_models"
[[ -f $design_json ]] || fail "design file $design_json not found"
[[ ${#offsets[@]} -gt 0 ]] || fail "no offsets to run"
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "PROGRAM_ORDER_JOBS '$jobs' is not a count"
for offset in "${offsets[@]}"; do
    [[ $offset =~ ^[0-9]+$ ]] || fail "offset '$offset' is not a count of core cycles"
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
design_field() {
    python3 -c "import json, sys; design = json.load(open(sys.argv[1])); $1" "$design_json"
}

mapfile -t bench_files < <(design_field 'print("\n".join(design["bench"]["files"]))')
mapfile -t rtl_files < <(design_field 'print("\n".join(design["files"]))')
[[ ${#bench_files[@]} -gt 0 && ${#rtl_files[@]} -gt 0 ]] || fail "$design_json lists no bench or RTL files"

period=$(design_field 'print(*[clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"])') ||
    fail "no clock list in $design_json"
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no single clk_core period in $design_json ('$period')"

# The clock muxes and gates instantiate kit cells. The kit's sequential
# file is left out in favour of the project's own models.
library=()
for group in AO INVBUF OA SIMPLE; do
    model=$(ls "$cell_models"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
    [[ -n $model ]] || fail "no $group cell model in $cell_models"
    library+=(-v "$model")
done
library+=(-v "$cell_models/empty.v" -v tests/models/asap7_sequential.v)

# The SRAM models sit beside the bench files
models=$(dirname "${bench_files[0]}")/models
mapfile -t model_files < <(ls "$models"/*.v 2> /dev/null)
[[ ${#model_files[@]} -gt 0 ]] || fail "no SRAM models in $models"

for file in "${rtl_files[@]}" "${bench_files[@]}" "${model_files[@]}" tests/program_order/nfc_program_order_tb.sv \
        "$cell_models/empty.v" tests/models/asap7_sequential.v; do
    [[ -f $file ]] || fail "missing source $file"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
mkdir -p "$work"
rm -rf "$work/obj" "$work"/offset_*.log "$work"/offset_*.status
echo "program order: building on $design_json, clk_core $period ns"
if ! verilator --binary --timing -j "$threads" --Mdir "$work/obj" -o program_order_sim \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module nfc_program_order_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD "${rtl_files[@]}" "${model_files[@]}" "${bench_files[@]}" \
        tests/program_order/nfc_program_order_tb.sv "${library[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    fail "build failed, see $work/build.log"
fi
[[ -x $work/obj/program_order_sim ]] || fail "no simulator in $work/obj"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# One short simulation per offset, at most $jobs at a time. Each writes its
# exit status beside its log, so that a killed run is seen as one.
echo "program order: ${#offsets[@]} offsets, $jobs at a time"
start=$SECONDS
for offset in "${offsets[@]}"; do
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
        wait -n || true
    done
    (
        status=0
        timeout "$run_limit" "$work/obj/program_order_sim" +period_ns="$period" +offset="$offset" \
            > "$work/offset_$offset.log" 2>&1 || status=$?
        echo "$status" > "$work/offset_$offset.status"
    ) &
done
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
failed=0
passed=0
waiting_runs=0
met_total=0
closest=-1

offset_fail() {
    echo "program order offset $1: FAIL: $2"
    failed=$((failed + 1))
}

for offset in "${offsets[@]}"; do
    log=$work/offset_$offset.log
    status=$(cat "$work/offset_$offset.status" 2> /dev/null) || status=""
    grep "BENCH FAIL" "$log" 2> /dev/null | head -5 || true

    run="" figures=""
    run=$(grep "^PROGRAM_ORDER run offset $offset " "$log" 2> /dev/null) || true
    figures=$(grep "^PROGRAM_ORDER figures offset $offset " "$log" 2> /dev/null) || true
    completed="" expected="" slowest="" bound="" port_errors=""
    read -r completed expected slowest bound port_errors < <(echo "$run" | sed -nE \
        's/^PROGRAM_ORDER run offset [0-9]+ completed ([0-9]+) of ([0-9]+) slowest_ns ([0-9]+) bound_ns ([0-9]+) port_errors ([0-9]+)$/\1 \2 \3 \4 \5/p') || true
    takes="" waiting="" met="" results="" before="" after=""
    read -r takes waiting met results before after < <(echo "$figures" | sed -nE \
        's/^PROGRAM_ORDER figures offset [0-9]+ takes_zero ([0-9]+) waiting ([0-9]+) met ([0-9]+) results_one ([0-9]+) closest_before (-?[0-9]+) closest_after (-?[0-9]+)$/\1 \2 \3 \4 \5 \6/p') || true

    if [[ -z $status ]]; then offset_fail "$offset" "no exit status, see $log"
    elif [[ $status -eq 124 ]]; then offset_fail "$offset" "time-out after $run_limit s, see $log"
    elif [[ $status -ne 0 ]]; then offset_fail "$offset" "simulator exit $status, see $log"
    elif [[ -z $run ]]; then offset_fail "$offset" "no run line in $log"
    elif [[ -z $port_errors ]]; then offset_fail "$offset" "unparsed run line: $run"
    elif [[ -z $figures ]]; then offset_fail "$offset" "no figure line in $log"
    elif [[ -z $after ]]; then offset_fail "$offset" "unparsed figure line: $figures"
    elif [[ $port_errors -ne 0 ]]; then offset_fail "$offset" "$port_errors port check errors, see $log"
    elif [[ $expected -eq 0 || $completed -ne $expected ]]; then offset_fail "$offset" "$completed of $expected programs completed"
    elif [[ $slowest -gt $bound ]]; then offset_fail "$offset" "slowest program $slowest ns against a bound of $bound ns"
    elif grep -q "BENCH FAIL" "$log"; then offset_fail "$offset" "bench reports errors, see $log"
    elif [[ $(grep "^BENCH" "$log" | tail -1) != "BENCH PASS" ]]; then offset_fail "$offset" "no BENCH PASS, see $log"
    else passed=$((passed + 1))
    fi

    # Probe figures, reported and never judged
    if [[ -n $after ]]; then
        [[ $waiting -gt 0 ]] && waiting_runs=$((waiting_runs + 1))
        met_total=$((met_total + met))
        if [[ $before -ge 0 && ($closest -lt 0 || $before -lt $closest) ]]; then closest=$before; fi
    fi
done

summary="${#offsets[@]} offsets tried, $passed passed, a take into buffer 0 waiting on the same die's buffer 1"
summary="$summary in $waiting_runs, take on the data-in result edge in $met_total, closest $closest core cycles"
summary="$summary, $((SECONDS - start)) s"
[[ $failed -eq 0 ]] || fail "$summary, see $work"
echo "PROGRAM_ORDER PASS: $summary"
