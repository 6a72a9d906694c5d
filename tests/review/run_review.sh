#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_review.sh    Build and run the review benches of release 2.4
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
out=${REVIEW_BUILD:-build/review}
threads=${THREADS:-4}
mkdir -p "$out"
cells=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v")
passed=0
failed=0

build() {
    local bench=$1
    shift
    verilator --binary --timing --assert --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -j "$threads" --top-module "$bench" -Mdir "$out/$bench" -o "$bench" \
        "$@" "$root/tests/review/$bench.sv" > "$out/$bench.build.log" 2>&1
}

# name, bench, plusargs; a name starting with ! is a listed miss or a bad
# input and must fail
check() {
    local name=$1 bench=$2
    shift 2
    local status=0
    "$out/$bench/$bench" "$@" > "$out/$name.log" 2>&1 || status=$?
    if [[ $name == !* ]]; then
        [[ $status -ne 0 ]] && status=0 || status=1
    fi
    if [[ $status -eq 0 ]]; then
        echo "pass  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (see $out/$name.log)"
        failed=$((failed + 1))
    fi
}

# Ring reset across a push
build push_reset_tb rtl/sync_2ff.sv rtl/reset_sync.sv rtl/cfg_push_tx.sv rtl/cfg_push_rx.sv \
    || { echo "FAIL  push_reset_tb (build)"; exit 1; }
check push_nominal push_reset_tb
check push_slow push_reset_tb +scale=10
check push_ring_100 push_reset_tb +ring_period=100
check '!push_tear_any' push_reset_tb +tear_any

# Source resets against the snapshot loop
build snapshot_reset_tb rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/status_snapshot_tx.sv \
    rtl/status_snapshot_rx.sv "${cells[@]}" || { echo "FAIL  snapshot_reset_tb (build)"; exit 1; }
for args in "+ring_period=40" "+ring_period=50" "+ring_period=80" \
            "+ring_period=40 +source_period=7.1429 +reset_length=57" \
            "+ring_period=50 +source_period=7.1429 +reset_length=57" \
            "+ring_period=80 +source_period=8.6957 +reset_length=70"; do
    read -r -a plusargs <<< "$args"
    check "snapshot_min$(printf '%s' "${plusargs[@]}")" snapshot_reset_tb "${plusargs[@]}"
done

# A runt overlap of the two resets sets part of the loop, a listed miss:
# these runs fail until the loop set is changed
check '!snapshot_runt_40' snapshot_reset_tb +mode=runt +ring_period=40
check '!snapshot_runt_80' snapshot_reset_tb +mode=runt +ring_period=80

# Buffer clears against the ring's push
build clear_push_tb rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/cfg_push_tx.sv rtl/cfg_push_rx.sv \
    rtl/status_snapshot_tx.sv rtl/status_snapshot_rx.sv rtl/ring_node.sv rtl/ring_regs.sv rtl/ring_ctrl.sv \
    rtl/read_handoff.sv "${cells[@]}" || { echo "FAIL  clear_push_tb (build)"; exit 1; }
check clear_push clear_push_tb

echo "review: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
