#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ring_unit_2_3.sh    Clear runs on release 2.3's epoch pulse
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/unit_2_3}
threads=${THREADS:-4}
rm -rf "$out"
mkdir -p "$out"

# The bench drives the link side's epoch itself, so the same ring takes
# release 2.3's pulse alone or a plain toggle alone in place of the level
if ! verilator --binary --timing --assert --timescale 1ns/1ps -DFUNCTIONAL \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j "$threads" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module ring_ctrl_tb -Mdir "$out/ring_ctrl_tb" -o ring_ctrl_tb \
        -f tests/unit/ring_ctrl.f > "$out/build.log" 2>&1; then
    echo "FAIL  build (see $out/build.log)"
    exit 1
fi

# epoch, plusargs, the cases that must fail
runs=("pulse|+epoch=pulse +fast_link|ring_clk 50 ns"
      "toggle|+epoch=toggle|ring_clk stopped across 2 clears")
failed=0
for run in "${runs[@]}"; do
    IFS='|' read -r name plusargs expected <<< "$run"
    read -r -a args <<< "$plusargs"
    log=$out/clear_runs_$name.log
    "$out/ring_ctrl_tb/ring_ctrl_tb" +test=clear_runs "${args[@]}" > "$log" 2>&1
    summary=$(grep -m 1 'clear runs:' "$log")
    hits=$(grep -c " ERROR $expected.*stale shadow" "$log")
    if [[ -n "$summary" && $hits -gt 0 ]]; then
        echo "pass  $name fails as expected, $hits cases at $expected (${summary#* clear runs: })"
    else
        echo "FAIL  $name did not fail at $expected (see $log)"
        failed=1
    fi
done
exit $failed
