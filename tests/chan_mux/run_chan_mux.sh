#!/usr/bin/env bash
# ============================================================================
# run_chan_mux.sh : channel clock mux phase proof, design and copies
# ============================================================================
set -euo pipefail

fail() {
    echo "CHAN_MUX FAIL: $*" >&2
    exit 1
}

cd "$(dirname "$0")/../.."
design_json=${DESIGN_JSON:-design.json}
work=${CHAN_MUX_WORK:-build/tests/chan_mux}
cover_depth=${CHAN_MUX_COVER_DEPTH:-300}
run_limit=${CHAN_MUX_TIMEOUT:-900}
check_dir=tests/chan_mux

command -v sby > /dev/null || fail "sby not found"
command -v yosys > /dev/null || fail "yosys not found"
command -v yosys-abc > /dev/null || fail "yosys-abc not found"
command -v yices-smt2 > /dev/null || fail "yices-smt2 not found"
command -v python3 > /dev/null || fail "python3 not found"
[[ -f $design_json ]] || fail "design file $design_json not found"
[[ -f $check_dir/nfc_chan_mux_check.sv ]] || fail "missing $check_dir/nfc_chan_mux_check.sv"

design_file() {
    local file
    file=$(python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if f.endswith("/" + sys.argv[2]) or f == sys.argv[2]))' \
        "$design_json" "$1")
    [[ $(echo "$file" | grep -c .) -eq 1 ]] || fail "$design_json names no single $1"
    [[ -f $file ]] || fail "missing source $file"
    echo "$file"
}

source=$(design_file nfc_chan_clock_mux.v)
scan_mux=$(design_file nfc_clock_mux2.v)

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# The slow-side wait on the fast enable, stuck at 1, is the mutant that
# survives the bench. The fast-side wait on the slow enable, stuck at 1,
# lets the fast branch start before the slow one stops, which the proof
# must reject.
rm -rf "$work"
mkdir -p "$work"/design "$work"/mutant "$work"/fast_wait

slow_wait='slow_stage1_q <= rate_request \&\& !fast_stage2_q;'
fast_wait='fast_stage1_q <= !rate_request \&\& !slow_stage2_q;'
[[ $(grep -c "$slow_wait" "$source") -eq 1 ]] || fail "slow-side wait not found once in $source"
[[ $(grep -c "$fast_wait" "$source") -eq 1 ]] || fail "fast-side wait not found once in $source"
slow_line=$(grep -n "$slow_wait" "$source" | cut -d: -f1)

cp "$source" "$work/design/nfc_chan_clock_mux.v"
sed -e "s/$slow_wait/slow_stage1_q <= rate_request \&\& 1'b1;/" "$source" > "$work/mutant/nfc_chan_clock_mux.v"
sed -e "s/$fast_wait/fast_stage1_q <= !rate_request \&\& 1'b1;/" "$source" > "$work/fast_wait/nfc_chan_clock_mux.v"
cmp -s "$source" "$work/mutant/nfc_chan_clock_mux.v" && fail "mutant copy equals the source"
cmp -s "$source" "$work/fast_wait/nfc_chan_clock_mux.v" && fail "fast-side copy equals the source"
fast_line=$(grep -n "$fast_wait" "$source" | cut -d: -f1)

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
for copy in design mutant fast_wait; do
    cp "$check_dir/nfc_chan_mux_check.sv" "$scan_mux" "$work/$copy/"
    cat > "$work/$copy/chan_mux.sby" << SBY
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth $cover_depth
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_verilog -formal nfc_chan_clock_mux.v nfc_clock_mux2.v
read_verilog -formal -sv nfc_chan_mux_check.sv
prep -top nfc_chan_mux_check

[files]
nfc_chan_clock_mux.v
nfc_clock_mux2.v
nfc_chan_mux_check.sv
SBY
done

run_task() {
    (cd "$work/$1" && timeout "$run_limit" sby -f -d "chan_mux_$2" chan_mux.sby "$2" > "$2.log" 2>&1) || true
}

run_task design prove &
run_task design cover &
run_task mutant prove &
run_task fast_wait prove &
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
result() {
    local status_file=$work/$1/chan_mux_$2/status
    [[ -f $status_file ]] || fail "$1 $2 left no status, see $work/$1/$2.log"
    read -r value _ < "$status_file"
    echo "$value"
}

design_prove=$(result design prove)
design_cover=$(result design cover)
mutant_prove=$(result mutant prove)
fast_prove=$(result fast_wait prove)

echo "design      phases and enables: $design_prove"
echo "design      switch each way within $cover_depth steps: $design_cover"
echo "mutant      (line $slow_line, fast enable wait stuck at 1): $mutant_prove"
echo "fast wait   (line $fast_line, slow enable wait stuck at 1): $fast_prove, a failure expected"
grep -h "failed assertion" "$work"/*/chan_mux_prove/logfile.txt | sed -e 's/^.*summary: *//' || true

verdict=0
[[ $design_prove == PASS ]] || { echo "the design does not keep the phases" >&2; verdict=1; }
[[ $design_cover == PASS ]] || { echo "the model does not reach a switch each way" >&2; verdict=1; }
[[ $fast_prove == FAIL ]] || { echo "the proof does not reject the fast-side copy" >&2; verdict=1; }
[[ $mutant_prove == PASS || $mutant_prove == FAIL ]] || { echo "the mutant proof ended $mutant_prove" >&2; verdict=1; }
[[ $verdict -eq 0 ]] || fail "see $work"
echo "CHAN_MUX PASS: the design keeps every phase, and the mutant $( [[ $mutant_prove == PASS ]] && echo keeps them too || echo breaks them)"
