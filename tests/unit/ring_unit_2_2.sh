#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ring_unit_2_2.sh    Ring reset cases on release 2.2's destination
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

commit=${1:?usage: ring_unit_2_2.sh COMMIT [FOLDER]}
out=${2:-build/unit_2_2}
threads=${THREADS:-4}
rm -rf "$out"
mkdir -p "$out/rtl"

# Release 2.2's destination takes no ring reset and drops its acknowledge on
# a buffer clear, so the bench is built for its port list and its clear
if ! git show "$commit:rtl/cfg_push_rx.sv" > "$out/rtl/cfg_push_rx.sv" 2> "$out/git.log"; then
    echo "FAIL  no rtl/cfg_push_rx.sv at $commit (see $out/git.log)"
    exit 1
fi
if grep -q ring_rst_n "$out/rtl/cfg_push_rx.sv"; then
    echo "FAIL  rtl/cfg_push_rx.sv at $commit already takes the ring reset"
    exit 1
fi
# The ring's own side of the push and clear epoch is taken from the same
# commit, since release 2.4 changed its ports
# The status snapshots of that commit too, whose ports its ring takes
for file in cfg_push_tx ring_ctrl status_snapshot_tx status_snapshot_rx; do
    if ! git show "$commit:rtl/$file.sv" > "$out/rtl/$file.sv" 2>> "$out/git.log"; then
        echo "FAIL  no rtl/$file.sv at $commit (see $out/git.log)"
        exit 1
    fi
done
sed -e "s#^rtl/cfg_push_rx.sv\$#$out/rtl/cfg_push_rx.sv#" \
    -e "s#^rtl/cfg_push_tx.sv\$#$out/rtl/cfg_push_tx.sv#" \
    -e "s#^rtl/ring_ctrl.sv\$#$out/rtl/ring_ctrl.sv#" \
    -e "s#^rtl/status_snapshot_tx.sv\$#$out/rtl/status_snapshot_tx.sv#" \
    -e "s#^rtl/status_snapshot_rx.sv\$#$out/rtl/status_snapshot_rx.sv#" tests/unit/ring_ctrl.f > "$out/ring_ctrl.f"
for file in cfg_push_rx cfg_push_tx ring_ctrl status_snapshot_tx status_snapshot_rx; do
    if ! grep -qx "$out/rtl/$file.sv" "$out/ring_ctrl.f"; then
        echo "FAIL  tests/unit/ring_ctrl.f names no rtl/$file.sv"
        exit 1
    fi
done

# Each case stops at its first error, which must be a stale shadow. The
# bench is compiled without optimization, which builds it in a fifth of the
# time and leaves these short runs a few seconds each.
if ! verilator --binary --timing --assert --timescale 1ns/1ps -DFUNCTIONAL -DCFG_PUSH_RX_2_2 -DRING_2_3 -DSNAPSHOT_2_3 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j "$threads" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module ring_ctrl_tb -Mdir "$out/ring_ctrl_tb" -o ring_ctrl_tb \
        -f "$out/ring_ctrl.f" > "$out/build.log" 2>&1; then
    echo "FAIL  build (see $out/build.log)"
    exit 1
fi

runs=("+test=u9_stopped" "+test=u9_model" "+test=write_between_pushes" "+seed=1 +strict_slow" "+test=clear_slip")
pids=()
for run in "${runs[@]}"; do
    read -r -a args <<< "$run"
    name="ring_ctrl_tb$(printf '%s' "${args[@]}")"
    "$out/ring_ctrl_tb/ring_ctrl_tb" "${args[@]}" +stop_on_fault > "$out/$name.log" 2>&1 &
    pids+=($!)
    while [[ $(jobs -rp | wc -l) -ge $threads ]]; do wait -n; done
done
wait "${pids[@]}"

failed=0
for run in "${runs[@]}"; do
    read -r -a args <<< "$run"
    name="ring_ctrl_tb$(printf '%s' "${args[@]}")"
    log="$out/$name.log"
    first=$(grep -m 1 ' ERROR ' "$log")
    if grep -q 'FAIL ring_ctrl_tb: stopped at the first error' "$log" && [[ "$first" == *"stale shadow"* ]]; then
        echo "pass  $name fails on release 2.2: ${first#* ERROR }"
    else
        echo "FAIL  $name did not fail on a stale shadow (see $log): ${first:-no error}"
        failed=$((failed + 1))
    fi
done

echo "ring unit 2.2: $((${#runs[@]} - failed)) of ${#runs[@]} cases fail on a stale shadow"
[[ $failed -eq 0 ]]
