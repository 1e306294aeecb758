#!/usr/bin/env bash
# ============================================================================
# run_core_reset.sh : core reset with results in the result crossing
# ============================================================================
set -euo pipefail

fail() {
    echo "CORE_RESET FAIL: $*" >&2
    exit 1
}

cd "$(dirname "$0")/../.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
design_json=${DESIGN_JSON:-design.json}
cell_models=$flow_home/platforms/asap7/verilog/stdcell
work=${CORE_RESET_WORK:-build/tests/core_reset}
run_limit=${CORE_RESET_TIMEOUT:-900}
threads=${THREADS:-4}
seeds=(${CORE_RESET_SEEDS:-1 2})

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
command -v timeout > /dev/null || fail "timeout not found"
[[ -d $cell_models ]] || fail "no cell models in $cell_models"
[[ -f $design_json ]] || fail "design file $design_json not found"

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

for file in "${rtl_files[@]}" "${bench_files[@]}" "${model_files[@]}" tests/core_reset/nfc_core_reset_tb.sv \
        "$cell_models/empty.v" tests/models/asap7_sequential.v; do
    [[ -f $file ]] || fail "missing source $file"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
mkdir -p "$work"
rm -rf "$work/obj" "$work"/seed_*.log
echo "core reset: building on $design_json, clk_core $period ns"
if ! verilator --binary --timing -j "$threads" --Mdir "$work/obj" -o core_reset_sim \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module nfc_core_reset_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD "${rtl_files[@]}" "${model_files[@]}" "${bench_files[@]}" \
        tests/core_reset/nfc_core_reset_tb.sv "${library[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    fail "build failed, see $work/build.log"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# One seed per thread
[[ ${#seeds[@]} -gt 0 && ${#seeds[@]} -le $threads ]] || fail "${#seeds[@]} seeds for $threads threads"
declare -A pids
for seed in "${seeds[@]}"; do
    timeout "$run_limit" "$work/obj/core_reset_sim" +seed="$seed" +period_ns="$period" > "$work/seed_$seed.log" 2>&1 &
    pids[$seed]=$!
done

declare -A exits
for seed in "${seeds[@]}"; do
    status=0
    wait "${pids[$seed]}" || status=$?
    exits[$seed]=$status
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
failed=0

seed_fail() {
    echo "core reset seed $1: FAIL: $2"
    failed=1
}

for seed in "${seeds[@]}"; do
    log=$work/seed_$seed.log
    grep "^CORE_RESET round" "$log" | sed "s/^CORE_RESET /core reset seed $seed: /" || true
    grep "BENCH FAIL" "$log" | head -10 || true

    # Figures first, so that a failing run still shows them
    port_errors=$(sed -nE 's/^CORE_RESET port_errors ([0-9]+)$/\1/p' "$log")
    figures=$(grep "^CORE_RESET figures" "$log") || figures=""
    resets="" waiting="" rounds="" discarded="" stale="" stale_descs="" completed="" expected=""
    read -r resets waiting rounds discarded stale stale_descs completed expected < <(echo "$figures" | sed -nE \
        's/^CORE_RESET figures resets ([0-9]+) waiting ([0-9]+) rounds_waiting ([0-9]+) discarded ([0-9]+) stale ([0-9]+) stale_descriptors ([0-9]+) completed ([0-9]+) of ([0-9]+)$/\1 \2 \3 \4 \5 \6 \7 \8/p') || true
    if [[ -n $expected && -n $port_errors ]]; then
        echo "core reset seed $seed: $resets core resets, $waiting results waiting in the crossing ($rounds resets met one)," \
            "$discarded discarded, $stale stale results and $stale_descs stale descriptors seen," \
            "$completed of $expected vectors completed after the resets, $port_errors port check errors"
    fi

    if [[ ${exits[$seed]} -eq 124 ]]; then seed_fail "$seed" "time-out after $run_limit s, see $log"
    elif [[ ${exits[$seed]} -ne 0 ]]; then seed_fail "$seed" "simulator exit ${exits[$seed]}, see $log"
    elif [[ -z $figures ]]; then seed_fail "$seed" "no figure line in $log"
    elif [[ -z $expected ]]; then seed_fail "$seed" "unparsed figure line: $figures"
    elif [[ -z $port_errors ]]; then seed_fail "$seed" "no port error count in $log"
    elif [[ $port_errors -ne 0 ]]; then seed_fail "$seed" "$port_errors port check errors, see $log"
    elif [[ $resets -eq 0 ]]; then seed_fail "$seed" "no core reset"
    elif [[ $waiting -eq 0 ]]; then seed_fail "$seed" "no reset met a result waiting in the crossing"
    elif [[ $stale -ne 0 || $stale_descs -ne 0 ]]; then seed_fail "$seed" "$stale results and $stale_descs descriptors from before a reset used after it"
    elif [[ $discarded -ne $waiting ]]; then seed_fail "$seed" "$discarded of $waiting waiting results discarded"
    elif [[ $completed -eq 0 || $completed -ne $expected ]]; then seed_fail "$seed" "$completed of $expected vectors completed after the resets"
    elif grep -q "BENCH FAIL" "$log"; then seed_fail "$seed" "bench reports errors, see $log"
    elif [[ $(grep "^BENCH" "$log" | tail -1) != "BENCH PASS" ]]; then seed_fail "$seed" "no BENCH PASS, see $log"
    else echo "core reset seed $seed: PASS"
    fi
done

[[ $failed -eq 0 ]] || fail "see $work"
echo "CORE_RESET PASS"
