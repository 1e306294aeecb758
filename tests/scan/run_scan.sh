#!/usr/bin/env bash
# ============================================================================
# run_scan.sh : scan shift simulation of the stitched netlist
# ============================================================================
set -euo pipefail

fail() {
    echo "SCAN FAIL: $*" >&2
    exit 1
}

cd "$(dirname "$0")/../.."
source_db=${1:-build/flow/final.odb}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
cell_models=$platform/verilog/stdcell
work=${SCAN_WORK:-build/tests/scan}
run_limit=${SCAN_TIMEOUT:-600}

for tool in openroad iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[[ -f $source_db ]] || fail "stitched design $source_db not found"

# ----------------------------------------------------------------------------
# Netlist and chain trace
# ----------------------------------------------------------------------------
mkdir -p "$work"
rm -f "$work/netlist.v" "$work/chains.txt"
if ! SCAN_SOURCE=$source_db SCAN_WORK=$work PLATFORM_DIR=$platform \
        timeout "$run_limit" openroad -exit -no_init tests/scan/scan_chains.tcl > "$work/trace.log" 2>&1; then
    grep -E "^chain|^scan|ERROR|Error" "$work/trace.log" | head -20 || true
    fail "chain trace failed, see $work/trace.log"
fi
grep -E "^chain|^scan (flops|netlist)" "$work/trace.log"
[[ -s $work/netlist.v ]] || fail "no netlist written"
[[ $(wc -l < "$work/chains.txt") -eq 8 ]] || fail "$work/chains.txt does not hold 8 chains"

plusargs=()
while read -r chain length parity; do
    [[ $chain =~ ^[0-7]$ && $length =~ ^[0-9]+$ && $parity =~ ^[01]$ ]] || fail "unparsed chain line: $chain $length $parity"
    plusargs+=("+length$chain=$length" "+invert$chain=$parity")
done < "$work/chains.txt"

# The kit ships simulation models for the RVT cells only. LVT and SLVT
# instances take the RVT model of the same function here.
sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$work/netlist.v" > "$work/netlist_rvt.v"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Flops come from the project's nonblocking models. In a run without
# delays a UDP flop behind more clock buffers can take its neighbour's new
# value at the same edge, and the models also run three times faster.
library=()
for group in AO INVBUF OA SIMPLE; do
    model=$(ls "$cell_models"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
    [[ -n $model ]] || fail "no $group cell model in $cell_models"
    library+=(-l "$model")
done
[[ -f $cell_models/empty.v ]] || fail "no empty.v in $cell_models"
library+=(-l "$cell_models/empty.v" -l tests/models/asap7_sequential.v)

if ! iverilog -g2005 -o "$work/scan.vvp" -s nfc_scan_tb tests/scan/nfc_scan_tb.v "$work/netlist_rvt.v" \
        tb/models/*.v "${library[@]}" > "$work/build.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/build.log" | head -20 || true
    fail "build failed, see $work/build.log"
fi
if awk 'tolower($0) ~ /: (error|sorry)|^error/ && !/sorry: ifnone with an edge-sensitive path/ { found = 1 }
        END { exit !found }' "$work/build.log"; then
    grep -v "sorry: ifnone" "$work/build.log" | head -20 || true
    fail "build messages, see $work/build.log"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
status=0
timeout "$run_limit" vvp -n "$work/scan.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
[[ $status -ne 124 ]] || fail "time-out after $run_limit s, see $work/run.log"
[[ $status -eq 0 ]] || fail "vvp exit $status, see $work/run.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
grep "^SCAN chain" "$work/run.log" || true
grep -q "^SCAN FAIL" "$work/run.log" && fail "broken chains"

# Every traced chain must come back with its traced length and its bits
declare -A traced
while read -r chain length parity; do
    traced[$chain]=$length
done < "$work/chains.txt"
reported=0
shifted=0
while read -r chain length checked wrong unknown; do
    [[ ${traced[$chain]:-} == "$length" ]] || fail "chain $chain simulated with $length flops, traced ${traced[$chain]:-none}"
    [[ $checked -gt 0 && $wrong -eq 0 && $unknown -eq 0 ]] || fail "chain $chain: $checked bits checked, $wrong wrong, $unknown unknown"
    reported=$((reported + 1))
    shifted=$((shifted + checked))
done < <(sed -nE 's/^SCAN chain ([0-7]) length ([0-9]+) inverts [01] checked ([0-9]+) wrong ([0-9]+) unknown ([0-9]+)$/\1 \2 \3 \4 \5/p' "$work/run.log")
[[ $reported -eq 8 ]] || fail "$reported of 8 chains simulated"
grep -q "^SCAN PASS$" "$work/run.log" || fail "no SCAN PASS in $work/run.log"
echo "scan: 8 chains, $shifted bits shifted out and checked"
echo "SCAN PASS"
