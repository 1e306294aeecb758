#!/usr/bin/env bash
# ============================================================================
# run_cpl.sh : completion unit checks for a given design file
# ============================================================================
set -euo pipefail

fail() {
    echo "CPL FAIL: $*" >&2
    exit 1
}

cd "$(dirname "$0")/../.."

design_json=${CPL_DESIGN_JSON:-design.json}
top_file=${CPL_TOP_FILE:-tb/nfc_cpl_tb.sv}
reset_top_file=tests/cpl/nfc_cpl_reset_tb.sv
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell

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

library=()
for group in AO INVBUF OA SIMPLE; do
    model=$(ls "$cell_models"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
    [[ -n $model ]] || fail "no $group cell model in $cell_models"
    library+=(-v "$model")
done
library+=(-v "$cell_models/empty.v" -v tests/models/asap7_sequential.v)

for file in "${rtl_files[@]}" "${bench_files[@]}" "$top_file" "$reset_top_file" tb/models/*.v \
        "$cell_models/empty.v" tests/models/asap7_sequential.v; do
    [[ -f $file ]] || fail "missing source $file"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
work=${CPL_WORK:-build/tests/cpl_run}
threads=${THREADS:-8}
mkdir -p "$work"
rm -rf "$work/obj" "$work/reset_obj" "$work"/run.*
echo "cpl: building $top_file on $design_json"
if ! verilator --binary --timing -j "$threads" --Mdir "$work/obj" -o cpl_sim \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
        --top-module nfc_cpl_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
        "${rtl_files[@]}" tb/models/*.v "${bench_files[@]}" "$top_file" \
        "${library[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    fail "build failed, see $work/build.log"
fi

# The channel reset run drives the completion unit alone
echo "cpl: building $reset_top_file on $design_json"
if ! verilator --binary --timing -j "$threads" --Mdir "$work/reset_obj" -o cpl_reset_sim \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
        --top-module nfc_cpl_reset_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
        "${rtl_files[@]}" tb/models/*.v "$reset_top_file" \
        "${library[@]}" > "$work/reset_build.log" 2>&1; then
    tail -20 "$work/reset_build.log"
    fail "build failed, see $work/reset_build.log"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
bench_tests=(order errors reset_chan reset_all)
unit_test=reset_chan_unit
tests=("${bench_tests[@]}" "$unit_test")

# The channel reset test again under other seeds, so that its resets fall
# at other points of the traffic. Seed 1 is the reset_chan run above.
seeds=(2 3 4 5 6 7 8 9 10 11 12 13 14 15 16)
run_limit=${CPL_TIMEOUT:-600}
echo "cpl: running ${tests[*]} and reset_chan under seeds ${seeds[*]} at $period ns"
export work run_limit period
{
    for test in "${bench_tests[@]}"; do
        echo "$work/obj/cpl_sim $test $test 1"
    done
    echo "$work/reset_obj/cpl_reset_sim $unit_test $unit_test 1"
    for seed in "${seeds[@]}"; do
        echo "$work/obj/cpl_sim reset_chan reset_chan_seed$seed $seed"
    done
} | xargs -P "$threads" -L 1 sh -c \
    'timeout "$run_limit" "$0" +test="$1" +seed="$3" +period_ns="$period" > "$work/run.$2.log" 2>&1; echo $? > "$work/run.$2.status"'

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
status=0
measured=0
worst_latency=-1
worst_gap=-1
latency_cases=0
gap_cases=0
declare -A figure
for test in "${tests[@]}"; do
    log=$work/run.$test.log
    code=$(cat "$work/run.$test.status" 2> /dev/null || echo missing)
    if [[ ! -f $log ]]; then
        echo "$test: no log $log"
        status=1
        continue
    fi
    grep "^FIGURE cpl_unit_" "$log" | sed "s/^/$test: /" || true

    # figures; the channel reset run also gives its cases before, during and after the reset
    figure_count=4
    if [[ $test == "$unit_test" ]]; then
        figure_count=7
    fi
    figure=()
    while read -r name value; do
        figure[$name]=$value
    done < <(sed -nE 's/^FIGURE cpl_unit_(latency_cycles|latency_cases|record_gap_cycles|record_gap_cases|record_gap_cases_before|record_gap_cases_during|record_gap_cases_after) (-?[0-9]+)$/\1 \2/p' "$log")
    complete=0
    if [[ ${#figure[@]} -eq $figure_count && $(grep -c "^FIGURE cpl_unit_" "$log") -eq $figure_count ]]; then
        complete=1
        measured=$((measured + 1))
        latency_cases=$((latency_cases + figure[latency_cases]))
        gap_cases=$((gap_cases + figure[record_gap_cases]))
        [[ ${figure[latency_cycles]} -le $worst_latency ]] || worst_latency=${figure[latency_cycles]}
        [[ ${figure[record_gap_cycles]} -le $worst_gap ]] || worst_gap=${figure[record_gap_cycles]}
    fi

    # run verdict
    if [[ $code == 124 ]]; then
        echo "$test: time-out after $run_limit s, see $log"
        status=1
    elif [[ $code != 0 ]]; then
        echo "$test: simulator exit $code, see $log"
        status=1
    elif grep -q "BENCH FAIL" "$log"; then
        grep "BENCH FAIL" "$log" | head -10 | sed "s/^/$test: /"
        status=1
    elif [[ $(grep "^BENCH" "$log" | tail -1) != "BENCH PASS" ]]; then
        echo "$test: no BENCH PASS, see $log"
        status=1
    elif [[ $complete -eq 0 ]]; then
        echo "$test: completion unit figures missing or unparsed, see $log"
        status=1
    fi
done

# Seeded channel reset runs: each passes the bench but for the lack of
# back-to-back records, which only their sum must have
vacuous="completion unit: no records of one vector were offered back to back"
seed_cases=0
seed_latency_cases=0
seed_worst_gap=-1
seed_worst_latency=-1
seeds_with_cases=0
for seed in "${seeds[@]}"; do
    name=reset_chan_seed$seed
    log=$work/run.$name.log
    code=$(cat "$work/run.$name.status" 2> /dev/null || echo missing)
    if [[ ! -f $log ]]; then
        echo "$name: no log $log"
        status=1
        continue
    fi
    if [[ $code == 124 ]]; then
        echo "$name: time-out after $run_limit s, see $log"
        status=1
        continue
    elif [[ $code != 0 ]]; then
        echo "$name: simulator exit $code, see $log"
        status=1
        continue
    fi

    figure=()
    while read -r key value; do
        figure[$key]=$value
    done < <(sed -nE 's/^FIGURE cpl_unit_(latency_cycles|latency_cases|record_gap_cycles|record_gap_cases) (-?[0-9]+)$/\1 \2/p' "$log")
    if [[ ${#figure[@]} -ne 4 || $(grep -c "^FIGURE cpl_unit_" "$log") -ne 4 ]]; then
        echo "$name: completion unit figures missing or unparsed, see $log"
        status=1
        continue
    fi

    # Only the empty back-to-back count may fail a seed
    failures=$(grep -c "^BENCH FAIL at " "$log" || true)
    other=$(grep "^BENCH FAIL at " "$log" | grep -vc ": $vacuous\$" || true)
    last=$(grep "^BENCH" "$log" | tail -1)
    if [[ $other -ne 0 ]]; then
        grep "^BENCH FAIL at " "$log" | grep -v ": $vacuous\$" | head -10 | sed "s/^/$name: /"
        status=1
        continue
    elif [[ $failures -eq 0 && $last != "BENCH PASS" ]]; then
        echo "$name: no BENCH PASS, see $log"
        status=1
        continue
    elif [[ $failures -ne 0 && ( ${figure[record_gap_cases]} -ne 0 || $last != "BENCH FAIL: $failures errors in reset_chan" ) ]]; then
        echo "$name: unexpected verdict '$last' with ${figure[record_gap_cases]} back-to-back cases, see $log"
        status=1
        continue
    fi

    echo "$name: latency ${figure[latency_cycles]} cycles over ${figure[latency_cases]} cases, record gap ${figure[record_gap_cycles]} cycles over ${figure[record_gap_cases]} cases"
    seed_cases=$((seed_cases + figure[record_gap_cases]))
    seed_latency_cases=$((seed_latency_cases + figure[latency_cases]))
    [[ ${figure[record_gap_cases]} -eq 0 ]] || seeds_with_cases=$((seeds_with_cases + 1))
    [[ ${figure[record_gap_cycles]} -le $seed_worst_gap ]] || seed_worst_gap=${figure[record_gap_cycles]}
    [[ ${figure[latency_cycles]} -le $seed_worst_latency ]] || seed_worst_latency=${figure[latency_cycles]}
done

echo "reset_chan seeds: $seeds_with_cases of ${#seeds[@]} seeds with back-to-back records, $seed_cases cases, worst gap $seed_worst_gap cycles, worst latency $seed_worst_latency cycles over $seed_latency_cases cases"
if [[ $seed_cases -eq 0 ]]; then
    echo "reset_chan seeds: FAIL: no records of one vector offered back to back under any seed"
    status=1
elif [[ $seed_worst_gap -gt 1 || $seed_worst_latency -gt 5 || $seed_latency_cases -eq 0 ]]; then
    echo "reset_chan seeds: FAIL: record gap $seed_worst_gap cycles (limit 1), latency $seed_worst_latency cycles (limit 5)"
    status=1
fi

if [[ $measured -gt 0 ]]; then
    echo "cpl: worst latency $worst_latency cycles over $latency_cases cases, worst record gap $worst_gap cycles over $gap_cases cases ($measured of ${#tests[@]} runs measured)"
else
    echo "cpl: no run gave its completion unit figures"
fi
[[ $status -eq 0 ]] || fail "completion unit checks failed on $design_json, see $work"
echo "CPL PASS"
