#!/usr/bin/env bash
# ============================================================================
# run_cpl_checks.sh : completion unit checks of the bench on RTL
# ============================================================================
set -euo pipefail

fail() {
    echo "CPL FAIL: $*" >&2
    exit 1
}

cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
rtl_dir=${rtl_dir%/}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell
threads=${THREADS:-8}
run_limit=${CPL_TIMEOUT:-600}
work=${CPL_WORK:-build/tb/cpl_checks}

# These runs offer records of one vector back to back and complete vectors
# with cpl_ready high, so both checks measure cases in each of them.
tests=(order errors reset_chan reset_all)

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
[[ -d $cell_models ]] || fail "no cell models in $cell_models"
[[ -d $rtl_dir ]] || fail "no RTL folder $rtl_dir"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[[ ${#bench_files[@]} -gt 0 && ${#rtl_files[@]} -gt 0 ]] || fail "design.json lists no bench or RTL files"
rtl_files=("${rtl_files[@]/#rtl\//$rtl_dir/}")

library=()
for group in AO INVBUF OA SIMPLE; do
    model=$(ls "$cell_models"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
    [[ -n $model ]] || fail "no $group cell model in $cell_models"
    library+=(-v "$model")
done
library+=(-v "$cell_models/empty.v" -v tests/models/asap7_sequential.v)

for file in "${rtl_files[@]}" "${bench_files[@]}" tb/nfc_cpl_tb.sv tb/models/*.v tests/models/asap7_sequential.v; do
    [[ -f $file ]] || fail "missing source $file"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
mkdir -p "$work"
rm -rf "$work/obj"
echo "cpl: building on $rtl_dir"
if ! verilator --binary --timing -j "$threads" --Mdir "$work/obj" -o cpl_sim \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
        --top-module nfc_cpl_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
        "${rtl_files[@]}" tb/models/*.v "${bench_files[@]}" tb/nfc_cpl_tb.sv \
        "${library[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    fail "build failed, see $work/build.log"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
export work run_limit period
printf "%s\n" "${tests[@]}" | xargs -P "$threads" -I{} sh -c \
    'timeout "$run_limit" "$work/obj/cpl_sim" +test={} +period_ns="$period" > "$work/run.{}.log" 2>&1; echo $? > "$work/run.{}.status"'

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
status=0
for test in "${tests[@]}"; do
    log=$work/run.$test.log
    code=$(cat "$work/run.$test.status" 2> /dev/null || echo missing)
    grep "^FIGURE cpl_unit_" "$log" | sed "s/^/$test: /" || true
    if [[ $code != 0 ]]; then
        echo "$test: simulator exit $code, see $log"
        status=1
    elif grep -q "BENCH FAIL" "$log"; then
        grep "BENCH FAIL" "$log" | head -10 | sed "s/^/$test: /"
        status=1
    elif [[ $(grep "^BENCH" "$log" | tail -1) != "BENCH PASS" ]]; then
        echo "$test: no BENCH PASS, see $log"
        status=1
    elif [[ $(grep -c "^FIGURE cpl_unit_" "$log") -ne 4 ]]; then
        echo "$test: completion unit figures missing, see $log"
        status=1
    fi
done
[[ $status -eq 0 ]] || fail "completion unit checks failed on $rtl_dir"
echo "CPL PASS"
