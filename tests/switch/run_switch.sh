#!/usr/bin/env bash
# ============================================================================
# run_switch.sh : live rate switch simulation on RTL or netlist
# ============================================================================
set -euo pipefail

fail() {
    echo "SWITCH FAIL: $*" >&2
    exit 1
}

[[ $# -ge 1 ]] || fail "usage: run_switch.sh rtl | netlist PATH"
kind=$1
netlist=${2:-}
cd "$(dirname "$0")/../.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
design_json=${DESIGN_JSON:-design.json}
cell_models=$flow_home/platforms/asap7/verilog/stdcell
run_limit=${SWITCH_TIMEOUT:-900}
threads=${THREADS:-8}

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
[[ -d $cell_models ]] || fail "no cell models in $cell_models"
[[ -f $design_json ]] || fail "design file $design_json not found"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json")
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
[[ ${#bench_files[@]} -gt 0 && ${#rtl_files[@]} -gt 0 ]] || fail "$design_json lists no bench or RTL files"

# The kit's sequential file is left out in favour of the project's own
# nonblocking models (tests/models/asap7_sequential.v).
library=()
for group in AO INVBUF OA SIMPLE; do
    model=$(ls "$cell_models"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
    [[ -n $model ]] || fail "no $group cell model in $cell_models"
    library+=(-v "$model")
done
[[ -f $cell_models/empty.v ]] || fail "no empty.v in $cell_models"
library+=(-v "$cell_models/empty.v" -v tests/models/asap7_sequential.v)

case $kind in
    rtl)
        work=${SWITCH_WORK:-build/tests/switch}/rtl
        mkdir -p "$work"
        design=("${rtl_files[@]}")
        probe="u_bench.dut.u_clocks.clk_chan_tree"
        ;;
    netlist)
        [[ -n $netlist ]] || fail "no netlist given"
        [[ -f $netlist ]] || fail "netlist $netlist not found"
        work=${SWITCH_WORK:-build/tests/switch}/netlist
        mkdir -p "$work"

        # The kit ships simulation models for the RVT cells only. LVT and
        # SLVT instances take the RVT model of the same function here.
        sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$work/netlist.v"
        design=("$work/netlist.v")

        # Output net of the channel scan mux, the last cell of the mux
        net=$(awk '
            /u_chan_mux[.\/]u_scan_mux[.\/]u_ao22[ (]/ { inside = 1 }
            inside && match($0, /\.Y\( *[^ )]+ *\)/) {
                text = substr($0, RSTART + 3, RLENGTH - 4)
                gsub(/^ +| +$/, "", text)
                print text
                exit
            }
            inside && /\);/ { exit }
        ' "$work/netlist.v")
        [[ -n $net ]] || fail "channel scan mux u_ao22 or its Y net not found in $netlist"
        [[ $net == \\* ]] && net="$net "
        probe="u_bench.dut.$net"
        ;;
    *)
        fail "unknown kind $kind"
        ;;
esac

for file in "${design[@]}" "${bench_files[@]}" tb/models/*.v; do
    [[ -f $file ]] || fail "missing source $file"
done
echo "assign channel_clock = $probe;" > "$work/channel_probe.svh"
echo "switch $kind: channel clock probe $probe"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The model is compiled without optimization, which took the netlist build
# from about five minutes to one. The run itself takes seconds either way.
rm -rf "$work/obj"
if ! verilator --binary --timing -j "$threads" --Mdir "$work/obj" -o switch_sim \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module nfc_switch_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -I"$work" \
        "${design[@]}" tb/models/*.v "${bench_files[@]}" tests/switch/nfc_switch_tb.sv \
        "${library[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    fail "build failed, see $work/build.log"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# The plain switch and the reset cases run side by side from one build.
# The core reset falls in the clock stop of switches 1 and 30, so that the
# vectors sent between them run after the first reset. A run of 1 GHz sees
# only 29 switches, so a second core case resets in switches 1 and 15. The
# channel reset falls in switches 1, 2 and 6, which cover both directions
# and a read whose words return late.
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_json")
cases=(plain core core_mid chan)
declare -A case_args=(
    [plain]=""
    [core]="+reset_in_switch=core +reset_at=1,30"
    [core_mid]="+reset_in_switch=core +reset_at=1,15"
    [chan]="+reset_in_switch=chan +reset_at=1,2,6"
)
declare -A case_reset=(
    [core]=core
    [core_mid]=core
    [chan]=chan
)
declare -A pids
for name in "${cases[@]}"; do
    # shellcheck disable=SC2086
    timeout "$run_limit" "$work/obj/switch_sim" +test=rate_switch +switch_only +period_ns="$period" \
        ${case_args[$name]} > "$work/$name.log" 2>&1 &
    pids[$name]=$!
done

declare -A exits
for name in "${cases[@]}"; do
    status=0
    wait "${pids[$name]}" || status=$?
    exits[$name]=$status
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
failed=0

case_fail() {
    echo "switch $kind $1: FAIL: $2"
    failed=1
}

# Exit status, bench verdict and the phase figures that every case prints.
# Sets phases, shortest, short and switches, and returns 1 on a fault.
common_figures() {
    local name=$1 log=$work/$1.log figures
    phases="" shortest="" short="" switches=""
    [[ ${exits[$name]} -ne 124 ]] || { case_fail "$name" "time-out after $run_limit s, see $log"; return 1; }
    [[ ${exits[$name]} -eq 0 ]] || { case_fail "$name" "simulator exit ${exits[$name]}, see $log"; return 1; }
    grep "^SWITCH short" "$log" || true
    if grep -q "BENCH FAIL" "$log"; then
        grep "BENCH FAIL" "$log" | head -10
        case_fail "$name" "bench reports errors, see $log"
        return 1
    fi
    [[ $(grep "^BENCH" "$log" | tail -1) == "BENCH PASS" ]] || { case_fail "$name" "no BENCH PASS, see $log"; return 1; }
    figures=$(grep "^SWITCH phases" "$log") || { case_fail "$name" "no phase figures in $log"; return 1; }
    read -r phases shortest short switches < <(echo "$figures" |
        sed -nE 's/^SWITCH phases ([0-9]+) shortest_ps (-?[0-9]+) short ([0-9]+) switches ([0-9]+)$/\1 \2 \3 \4/p')
    [[ -n $switches ]] || { case_fail "$name" "unparsed figure line: $figures"; return 1; }
}

# Plain switch
if common_figures plain; then
    log=$work/plain.log
    summary=$(grep -E "vectors completed .* read sectors checked" "$log") || summary=""
    lost="" aborted="" sectors=""
    read -r lost aborted sectors < <(
        echo "$summary" | sed -nE 's/.*, ([0-9]+) lost to a core reset, ([0-9]+) pages aborted, ([0-9]+) read sectors checked.*/\1 \2 \3/p')
    echo "switch $kind: shortest channel clock phase $shortest ps over $phases phases, $switches rate switches"
    echo "switch $kind: ${sectors:-no} read sectors checked, ${lost:-no} vectors lost, ${aborted:-no} pages aborted"
    if [[ -z $sectors ]]; then case_fail plain "unparsed bench summary in $log"
    elif [[ $phases -eq 0 ]]; then case_fail plain "no channel clock phase measured"
    elif [[ $short -ne 0 || $shortest -lt 625 ]]; then case_fail plain "$short channel clock phases under 625 ps, shortest $shortest ps"
    elif [[ $switches -lt 2 ]]; then case_fail plain "$switches rate switches seen, expected full, compatibility and full again"
    elif [[ $sectors -eq 0 ]]; then case_fail plain "no read sector was checked"
    elif [[ $lost -ne 0 || $aborted -ne 0 ]]; then case_fail plain "sectors lost"
    else echo "switch $kind plain: PASS"
    fi
fi

# Resets inside a switch
for name in core core_mid chan; do
    log=$work/$name.log
    reset=${case_reset[$name]}
    common_figures $name || continue
    grep "^SWITCH $reset reset [0-9]" "$log" | sed "s/^SWITCH $reset /switch $kind $name /" || true
    grep "^SWITCH error" "$log" | head -20 | sed "s/^SWITCH /switch $kind $name: /" || true

    injected="" window_shortest="" sectors_aborted="" errors=""
    read -r injected planned inside kept window_phases window_shortest < <(sed -nE \
        "s/^SWITCH $reset reset resets ([0-9]+) of ([0-9]+) inside ([0-9]+) rate_kept ([0-9]+) window_phases ([0-9]+) window_shortest_ps (-?[0-9]+)$/\1 \2 \3 \4 \5 \6/p" "$log")
    read -r vectors pages pages_done pages_dropped pages_aborted sectors sectors_done sectors_dropped sectors_aborted < <(sed -nE \
        "s/^SWITCH $reset reset vectors ([0-9]+) pages ([0-9]+) completed ([0-9]+) dropped ([0-9]+) aborted ([0-9]+) sectors ([0-9]+) completed ([0-9]+) dropped ([0-9]+) aborted ([0-9]+)$/\1 \2 \3 \4 \5 \6 \7 \8 \9/p" "$log")
    read -r duplicated unaccounted stray errors < <(sed -nE \
        "s/^SWITCH $reset reset duplicated ([0-9]+) unaccounted ([0-9]+) stray ([0-9]+) errors ([0-9]+)$/\1 \2 \3 \4/p" "$log")
    done_vectors="" lost=""
    read -r done_vectors lost < <(sed -nE \
        's/.*\] ([0-9]+) vectors completed \([0-9]+ with failed pages\), ([0-9]+) lost to a core reset.*/\1 \2/p' "$log")
    if [[ -z ${window_shortest:-} || -z ${sectors_aborted:-} || -z ${errors:-} || -z ${lost:-} ]]; then
        case_fail $name "unparsed reset figures in $log"
        continue
    fi

    echo "switch $kind $name: $injected of $planned resets inside the clock stop ($inside), rate reached after $kept," \
        "shortest phase $window_shortest ps near the resets and $shortest ps over the run"
    echo "switch $kind $name: in flight $vectors vectors, $pages pages ($pages_done completed, $pages_dropped dropped," \
        "$pages_aborted aborted), $sectors sectors ($sectors_done completed, $sectors_dropped dropped, $sectors_aborted aborted)," \
        "$duplicated duplicated, $unaccounted unaccounted"
    echo "switch $kind $name: $done_vectors vectors completed and $lost lost over the run"

    if [[ $errors -ne 0 || $stray -ne 0 ]]; then case_fail $name "$errors accounting or timing errors"
    elif [[ $planned -eq 0 || $injected -ne $planned || $inside -ne $planned ]]; then case_fail $name "$inside of $planned resets inside a clock stop"
    elif [[ $kept -ne $planned ]]; then case_fail $name "the switch reached its new rate after $kept of $planned resets"
    elif [[ $phases -eq 0 || $window_phases -eq 0 ]]; then case_fail $name "no channel clock phase measured near the resets"
    elif [[ $short -ne 0 || $shortest -lt 625 || $window_shortest -lt 625 ]]; then case_fail $name "$short channel clock phases under 625 ps, shortest $shortest ps"
    elif [[ $vectors -eq 0 || $sectors -eq 0 ]]; then case_fail $name "no sector in flight at the resets"
    elif [[ $duplicated -ne 0 || $unaccounted -ne 0 ]]; then case_fail $name "$duplicated duplicated and $unaccounted unaccounted"
    elif [[ $((pages_done + pages_dropped + pages_aborted)) -ne $pages ||
            $((sectors_done + sectors_dropped + sectors_aborted)) -ne $sectors ]]; then case_fail $name "outcomes do not add up"
    elif [[ $done_vectors -eq 0 ]]; then case_fail $name "no vector completed after the resets"
    elif [[ $reset == core && $pages_dropped -eq 0 ]]; then case_fail $name "no page in flight was dropped by a core reset"
    elif [[ $reset == core && $pages_aborted -ne 0 ]]; then case_fail $name "pages aborted by a core reset"
    elif [[ $reset == chan && ( $pages_dropped -ne 0 || $lost -ne 0 ) ]]; then case_fail $name "vectors lost to a channel reset"
    else echo "switch $kind $name: PASS"
    fi
done

[[ $failed -eq 0 ]] || fail "see $work"
echo "SWITCH PASS"
