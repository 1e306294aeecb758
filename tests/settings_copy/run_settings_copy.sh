#!/usr/bin/env bash
# ============================================================================
# run_settings_copy.sh : guard and busy timeout under settings writes
# ============================================================================
set -euo pipefail

fail() {
    echo "SETTINGS_COPY FAIL: $*" >&2
    exit 1
}

cd "$(dirname "$0")/../.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
design_json=${DESIGN_JSON:-design.json}
cell_models=$flow_home/platforms/asap7/verilog/stdcell
work=${SETTINGS_COPY_WORK:-build/tests/settings_copy}
run_limit=${SETTINGS_COPY_TIMEOUT:-600}
threads=${THREADS:-4}
seeds=(${SETTINGS_COPY_SEEDS:-1 2})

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

models=$(dirname "${bench_files[0]}")/models
mapfile -t model_files < <(ls "$models"/*.v 2> /dev/null)
[[ ${#model_files[@]} -gt 0 ]] || fail "no SRAM models in $models"

for file in "${rtl_files[@]}" "${bench_files[@]}" "${model_files[@]}" tests/settings_copy/nfc_settings_copy_tb.sv \
        "$cell_models/empty.v" tests/models/asap7_sequential.v; do
    [[ -f $file ]] || fail "missing source $file"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
mkdir -p "$work"
rm -rf "$work/obj" "$work"/seed_*.log
echo "settings copy: building on $design_json, clk_core $period ns"
if ! verilator --binary --timing -j "$threads" --Mdir "$work/obj" -o settings_copy_sim \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module nfc_settings_copy_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD "${rtl_files[@]}" "${model_files[@]}" "${bench_files[@]}" \
        tests/settings_copy/nfc_settings_copy_tb.sv "${library[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    fail "build failed, see $work/build.log"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
[[ ${#seeds[@]} -gt 0 && ${#seeds[@]} -le $threads ]] || fail "${#seeds[@]} seeds for $threads threads"
declare -A pids
for seed in "${seeds[@]}"; do
    timeout "$run_limit" "$work/obj/settings_copy_sim" +seed="$seed" +period_ns="$period" > "$work/seed_$seed.log" 2>&1 &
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
cases=(guard_reference guard timeout)
number='([0-9.]+)'
figure_pattern="^SETTINGS_COPY FIGURE [a-z_]+ ns $number cycles $number lower $number upper $number ?(.*)\$"
failed=0

seed_fail() {
    echo "settings copy seed $1: FAIL: $2"
    failed=1
}

for seed in "${seeds[@]}"; do
    log=$work/seed_$seed.log
    grep "^SETTINGS_COPY bounds" "$log" | sed "s/^SETTINGS_COPY /settings copy seed $seed: /" || true
    grep "BENCH FAIL" "$log" | head -10 || true

    # Figures first, so that a failing run still shows them
    missing=()
    beyond=()
    for name in "${cases[@]}"; do
        line=$(grep "^SETTINGS_COPY FIGURE $name ns " "$log" | tail -1) || line=""
        read -r ns cycles lower upper extra < <(echo "$line" | sed -nE "s/$figure_pattern/\\1 \\2 \\3 \\4 \\5/p") || true
        if [[ -z ${upper:-} ]]; then
            missing+=("$name")
            continue
        fi
        echo "settings copy seed $seed: FIGURE $name $ns ns, $cycles core cycles," \
            "bound $lower to $upper${extra:+, $extra}"
        if ! python3 -c "import sys; c, l, u = map(float, sys.argv[1:]); sys.exit(0 if l <= c <= u else 1)" \
                "$cycles" "$lower" "$upper"; then
            beyond+=("$name")
        fi
        unset ns cycles lower upper extra
    done
    port_errors=$(sed -nE 's/^SETTINGS_COPY port_errors ([0-9]+)$/\1/p' "$log")

    if [[ ${exits[$seed]} -eq 124 ]]; then seed_fail "$seed" "time-out after $run_limit s, see $log"
    elif [[ ${exits[$seed]} -ne 0 ]]; then seed_fail "$seed" "simulator exit ${exits[$seed]}, see $log"
    elif [[ ${#missing[@]} -gt 0 ]]; then seed_fail "$seed" "no figure for ${missing[*]} in $log"
    elif [[ ${#beyond[@]} -gt 0 ]]; then seed_fail "$seed" "${beyond[*]} outside its bound"
    elif [[ -z $port_errors ]]; then seed_fail "$seed" "no port error count in $log"
    elif [[ $port_errors -ne 0 ]]; then seed_fail "$seed" "$port_errors bench errors, see $log"
    elif grep -q "BENCH FAIL" "$log"; then seed_fail "$seed" "bench reports errors, see $log"
    elif [[ $(grep "^BENCH" "$log" | tail -1) != "BENCH PASS" ]]; then seed_fail "$seed" "no BENCH PASS, see $log"
    else echo "settings copy seed $seed: PASS"
    fi
done

[[ $failed -eq 0 ]] || fail "see $work"
echo "SETTINGS_COPY PASS"
