#!/usr/bin/env bash
# ============================================================================
# run_slice.sh : stream slice traffic test in Icarus Verilog
# ============================================================================
set -euo pipefail

fail() {
    echo "SLICE FAIL: $*" >&2
    exit 1
}

cd "$(dirname "$0")/../.."

slice=${1:-}
work=${SLICE_WORK:-build/tests/slice}
[[ -n $slice ]] || fail "usage: run_slice.sh SLICE_RTL"
[[ -f $slice ]] || fail "slice RTL $slice not found"
command -v iverilog > /dev/null || fail "iverilog not found"

mkdir -p "$work"
iverilog -g2012 -o "$work/slice_sim" tests/slice/nfc_slice_tb.sv "$slice" > "$work/build.log" 2>&1 \
    || { cat "$work/build.log"; fail "build failed"; }
timeout 300 vvp -n "$work/slice_sim" > "$work/run.log" 2>&1 || { tail -5 "$work/run.log"; fail "simulation failed"; }

grep -m 5 "^SLICE FAIL" "$work/run.log" && fail "see $work/run.log"
grep "^SLICE PASS" "$work/run.log" || fail "no verdict in $work/run.log"
