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
cell_models=$flow_home/platforms/asap7/verilog/stdcell
run_limit=${SWITCH_TIMEOUT:-900}
threads=${THREADS:-8}

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
[[ -d $cell_models ]] || fail "no cell models in $cell_models"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[[ ${#bench_files[@]} -gt 0 && ${#rtl_files[@]} -gt 0 ]] || fail "design.json lists no bench or RTL files"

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
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
status=0
timeout "$run_limit" "$work/obj/switch_sim" +test=rate_switch +switch_only +period_ns="$period" > "$work/run.log" 2>&1 || status=$?
[[ $status -ne 124 ]] || fail "time-out after $run_limit s, see $work/run.log"
[[ $status -eq 0 ]] || fail "simulator exit $status, see $work/run.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
grep "^SWITCH short" "$work/run.log" || true
grep -q "BENCH FAIL" "$work/run.log" && { grep "BENCH FAIL" "$work/run.log" | head -10; fail "bench reports errors"; }
[[ $(grep "^BENCH" "$work/run.log" | tail -1) == "BENCH PASS" ]] || fail "no BENCH PASS, see $work/run.log"

figures=$(grep "^SWITCH phases" "$work/run.log") || fail "no phase figures in $work/run.log"
read -r phases shortest short switches < <(
    echo "$figures" | sed -nE 's/^SWITCH phases ([0-9]+) shortest_ps (-?[0-9]+) short ([0-9]+) switches ([0-9]+)$/\1 \2 \3 \4/p')
[[ -n ${switches:-} ]] || fail "unparsed figure line: $figures"

summary=$(grep -E "vectors completed .* read sectors checked" "$work/run.log") || fail "no bench summary in $work/run.log"
read -r lost aborted sectors < <(
    echo "$summary" | sed -nE 's/.*, ([0-9]+) lost to a core reset, ([0-9]+) pages aborted, ([0-9]+) read sectors checked.*/\1 \2 \3/p')
[[ -n ${sectors:-} ]] || fail "unparsed summary line: $summary"

echo "switch $kind: shortest channel clock phase $shortest ps over $phases phases, $switches rate switches"
echo "switch $kind: $sectors read sectors checked, $lost vectors lost, $aborted pages aborted"

[[ $phases -gt 0 ]] || fail "no channel clock phase measured"
[[ $short -eq 0 ]] || fail "$short channel clock phases under 625 ps"
[[ $shortest -ge 625 ]] || fail "shortest phase $shortest ps"
[[ $switches -ge 2 ]] || fail "$switches rate switches seen, expected full, compatibility and full again"
[[ $sectors -gt 0 ]] || fail "no read sector was checked"
[[ $lost -eq 0 && $aborted -eq 0 ]] || fail "sectors lost"
echo "SWITCH PASS"
