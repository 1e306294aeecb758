#!/usr/bin/env bash
# ============================================================================
# run_unit_reset.sh : crossing FIFO unit reset model from any start
# ============================================================================
set -euo pipefail

fail() {
    echo "UNIT RESET FAIL: $*" >&2
    exit 1
}

cd "$(dirname "$0")/../.."
design_json=${DESIGN_JSON:-design.json}
work=${UNIT_RESET_WORK:-build/tests/unit_reset}
depth=${UNIT_RESET_DEPTH:-55}
run_limit=${UNIT_RESET_TIMEOUT:-1800}
model_dir=tests/xprop

command -v sby > /dev/null || fail "sby not found"
command -v yosys > /dev/null || fail "yosys not found"
command -v yosys-smtbmc > /dev/null || fail "yosys-smtbmc not found"
command -v yices-smt2 > /dev/null || fail "yices-smt2 not found"
command -v python3 > /dev/null || fail "python3 not found"
[[ -f $design_json ]] || fail "design file $design_json not found"
for file in nfc_unit_reset_check.sv nfc_sync_model.v; do
    [[ -f $model_dir/$file ]] || fail "model file $model_dir/$file not found"
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The FIFO and the reset synchronizer come from the design file. Every clock
# edge becomes one model step: each posedge block runs on the global clock
# when its clock input, which carries that domain's edge, is high, and an
# asynchronous clear takes effect on the next step.
rm -rf "$work"
mkdir -p "$work"

for module in nfc_cdc_fifo nfc_reset_sync; do
    source=$(python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if f.endswith("/" + sys.argv[2] + ".v") or f == sys.argv[2] + ".v"))' \
        "$design_json" "$module")
    [[ $(echo "$source" | grep -c .) -eq 1 ]] || fail "$design_json names no single $module.v"
    [[ -f $source ]] || fail "missing source $source"

    sed -E -e 's/always @\(posedge ([A-Za-z_]+) or negedge ([A-Za-z_]+)\)/always @($global_clock) if (\1 || !\2)/' \
           -e 's/always @\(posedge ([A-Za-z_]+)\)/always @($global_clock) if (\1)/' \
           "$source" > "$work/$module.v"
    grep -q "@(\s*\(pos\|neg\)edge" "$work/$module.v" && fail "clock edge left in $source after the step rewrite"
    grep -q 'always @(\$global_clock)' "$work/$module.v" || fail "no clocked block found in $source"
done
cp "$model_dir/nfc_unit_reset_check.sv" "$model_dir/nfc_sync_model.v" "$work/"

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
# Both crossings, checked to the depth, and one cover run each to show that
# the depth reaches both sides open with a word in the FIFO.
cat > "$work/unit_reset.sby" << EOF
[tasks]
desc     check
result   check
desc_cover   cover
result_cover cover

[options]
check: mode bmc
cover: mode cover
depth $depth

[engines]
smtbmc yices

[script]
read_verilog -formal nfc_unit_reset_check.sv nfc_sync_model.v nfc_reset_sync.v nfc_cdc_fifo.v
desc:         chparam -set RESULT 0 nfc_unit_reset_check
result:       chparam -set RESULT 1 nfc_unit_reset_check
desc_cover:   chparam -set RESULT 0 nfc_unit_reset_check
result_cover: chparam -set RESULT 1 nfc_unit_reset_check
hierarchy -top nfc_unit_reset_check
proc
flatten
connect -nounset -set write_binary u_fifo.write_binary_q
connect -nounset -set read_binary u_fifo.read_binary_q
connect -nounset -set write_gray_seen u_fifo.write_gray_synced
connect -nounset -set read_gray_seen u_fifo.read_gray_synced
prep -top nfc_unit_reset_check

[files]
nfc_unit_reset_check.sv
nfc_sync_model.v
nfc_reset_sync.v
nfc_cdc_fifo.v
EOF

# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------
tasks=(desc result desc_cover result_cover)
status=0
(cd "$work" && timeout "$run_limit" sby -f -j 4 unit_reset.sby "${tasks[@]}" > sby.log 2>&1) || status=$?
[[ $status -ne 124 ]] || fail "time-out after $run_limit s, see $work/sby.log"

verdict=0
for task in "${tasks[@]}"; do
    result_file=$work/unit_reset_$task/status
    [[ -f $result_file ]] || fail "$task left no status, see $work/sby.log"
    read -r result _ < "$result_file"
    echo "unit reset $task: $result at depth $depth"
    grep -h "failed assertion\|unreached cover" "$work/unit_reset_$task/logfile.txt" | head -4 || true
    [[ $result == PASS ]] || verdict=1
done

[[ $verdict -eq 0 ]] || fail "see $work/sby.log"
echo "UNIT RESET PASS"
