#!/usr/bin/env bash
# ============================================================================
# run_phy_answer.sh : PHY words that answer no read strobe
# ============================================================================
set -euo pipefail

fail() {
    echo "PHY_ANSWER FAIL: $*" >&2
    exit 1
}

cd "$(dirname "$0")/../.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
design_json=${DESIGN_JSON:-design.json}
cell_models=$flow_home/platforms/asap7/verilog/stdcell
work=${PHY_ANSWER_WORK:-build/tests/phy_answer}
run_limit=${PHY_ANSWER_TIMEOUT:-300}
threads=${THREADS:-4}
cases=(word_after_status word_before_read word_before_read_latency8 data_out_stray)

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
command -v timeout > /dev/null || fail "timeout not found"
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "THREADS must be a positive count ('$threads')"

# A limit of 0 would switch the time-out off
[[ $run_limit =~ ^[1-9][0-9]*$ ]] || fail "PHY_ANSWER_TIMEOUT must be a positive count of seconds ('$run_limit')"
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

# The release bench top is left out, so that this bench is the only top
library_bench=()
for file in "${bench_files[@]}"; do
    [[ $(basename "$file") == nfc_tb.sv ]] || library_bench+=("$file")
done
for model in nfc_tb_pkg.sv nfc_tb_nand.sv nfc_tb_bus_monitor.sv nfc_tb_codec.sv nfc_tb_host.sv nfc_tb_reg_driver.sv; do
    printf '%s\n' "${library_bench[@]}" | grep -q "/$model\$" || fail "$design_json lists no $model"
done

clock_period() {
    local value
    value=$(design_field "print(*[clock['period_ns'] for clock in design['clocks'] if clock['port'] == '$1'])") ||
        fail "no clock list in $design_json"
    [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no single $1 period in $design_json ('$value')"
    echo "$value"
}

core_period=$(clock_period clk_core)
fast_period=$(clock_period clk_phy_fast)
slow_period=$(clock_period clk_phy_slow)
reg_period=$(clock_period clk_reg)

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

for file in "${rtl_files[@]}" "${library_bench[@]}" "${model_files[@]}" tests/phy_answer/nfc_phy_answer_tb.sv \
        "$cell_models/empty.v" tests/models/asap7_sequential.v; do
    [[ -f $file ]] || fail "missing source $file"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
mkdir -p "$work"
rm -rf "$work/obj" "$work"/case_*.log
echo "phy answer: building on $design_json, clk_core $core_period ns, clk_phy_fast $fast_period ns"
build_start=$SECONDS
if ! verilator --binary --timing -j "$threads" --Mdir "$work/obj" -o phy_answer_sim \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module nfc_phy_answer_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD "${rtl_files[@]}" "${model_files[@]}" "${library_bench[@]}" \
        tests/phy_answer/nfc_phy_answer_tb.sv "${library[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    fail "build failed, see $work/build.log"
fi
echo "phy answer: built in $((SECONDS - build_start)) s"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# One case per simulator process, at most one process per thread
run_start=$SECONDS
declare -A exits
pending=("${cases[@]}")
while [[ ${#pending[@]} -gt 0 ]]; do
    batch=("${pending[@]:0:threads}")
    pending=("${pending[@]:threads}")
    declare -A pids=()
    for name in "${batch[@]}"; do
        timeout "$run_limit" "$work/obj/phy_answer_sim" +case="$name" +core_ns="$core_period" \
            +fast_ns="$fast_period" +slow_ns="$slow_period" +reg_ns="$reg_period" > "$work/case_$name.log" 2>&1 &
        pids[$name]=$!
    done
    for name in "${batch[@]}"; do
        status=0
        wait "${pids[$name]}" || status=$?
        exits[$name]=$status
    done
done
echo "phy answer: cases ran in $((SECONDS - run_start)) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
failed=0

case_fail() {
    echo "phy answer $1: FAIL: $2"
    failed=1
}

figure() {
    sed -nE "s/.* $1 ([^ ]+).*/\1/p" <<< "$2"
}

for name in "${cases[@]}"; do
    log=$work/case_$name.log
    grep -E "^FIGURE phy_answer_${name}_status " "$log" || true
    grep "BENCH FAIL" "$log" | head -10 || true

    # Figures first, so that a failing case still shows them
    figures=$(grep "^PHY_ANSWER case $name figures " "$log") || figures=""
    verdict=$(grep -E "^PHY_ANSWER case $name (PASS|FAIL)" "$log" | tail -1) || verdict=""
    [[ -n $figures ]] && echo "phy answer ${figures#PHY_ANSWER case }"
    [[ $verdict == *" FAIL: "* ]] && echo "phy answer ${verdict#PHY_ANSWER case }"
    status_byte=$(figure status "$figures")
    fail_bit=$(figure fail_bit "$figures")
    failed_count=$(figure failed_count "$figures")
    slot_held=$(figure slot_held "$figures")
    crc_words=$(figure crc_words "$figures")
    bench_errors=$(figure bench_errors "$figures")

    if [[ ${exits[$name]} -eq 124 ]]; then case_fail "$name" "time-out after $run_limit s, see $log"
    elif [[ ${exits[$name]} -ne 0 ]]; then case_fail "$name" "simulator exit ${exits[$name]}, see $log"
    elif ! grep -qE "^FIGURE phy_answer_${name}_status " "$log"; then case_fail "$name" "no status figure in $log"
    elif [[ -z $figures || -z $bench_errors ]]; then case_fail "$name" "no figure line in $log"
    elif [[ -z $verdict ]]; then case_fail "$name" "no case verdict in $log"
    elif [[ $status_byte != 80h ]]; then case_fail "$name" "status byte $status_byte, expected 80h"
    elif [[ $fail_bit != 0 || $failed_count != 0 ]]; then case_fail "$name" "fail bit $fail_bit, failed count $failed_count"
    elif [[ $slot_held != 0 ]]; then case_fail "$name" "slot held $slot_held"
    elif [[ $crc_words != 0 ]]; then case_fail "$name" "$crc_words read words with the CRC error flag"
    elif [[ $bench_errors != 0 ]]; then case_fail "$name" "$bench_errors bench errors, see $log"
    elif [[ $verdict != "PHY_ANSWER case $name PASS" ]]; then case_fail "$name" "${verdict#PHY_ANSWER case $name FAIL: }"
    elif [[ $(grep "^BENCH" "$log" | tail -1) != "BENCH PASS" ]]; then case_fail "$name" "no BENCH PASS, see $log"
    else echo "phy answer $name: PASS"
    fi
done

[[ $failed -eq 0 ]] || fail "see $work"
echo "PHY_ANSWER PASS"
