#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_units.sh    Build and run every unit testbench
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

# Names given on the command line (ring_ctrl_tb+seed=1+strict_slow) select
# those runs alone.
selected=("$@")

out=${UNIT_BUILD:-build/unit}
threads=${THREADS:-4}
mkdir -p "$out"
passed=0
failed=0

# bench, file list, plusargs of each run
runs=(
    "encoder_8b10b_tb encoder_8b10b -"
    "rs_encoder_tb rs_encoder -"
    "crc16_parallel_tb crc16_parallel -"
    "crc32_parallel_tb crc32_parallel -"
    "lane_tb lane -"
    "lane_tb lane +length=2"
    "lane_tb lane +length=4"
    "lane_tb lane +length=26"
    "lane_tb lane +length=64"
    "lane_tb lane +length=90"
    "lane_tb lane +length=128"
    "lane_tb lane +length=154"
    "lnk_datapath_tb lnk_datapath -"
    "lnk_datapath_tb lnk_datapath_7 -"
    "ring_ctrl_tb ring_ctrl +seed=1"
    "ring_ctrl_tb ring_ctrl +seed=2"
    "ring_ctrl_tb ring_ctrl +seed=1 +strict_slow"
    "ring_ctrl_tb ring_ctrl +test=u9_stopped"
    "ring_ctrl_tb ring_ctrl +test=u9_model"
    "ring_ctrl_tb ring_ctrl +test=write_between_pushes"
    "ring_ctrl_tb ring_ctrl +test=clear_slip"
    "status_snapshot_tb status_snapshot +test=n2_trace"
    "status_snapshot_tb status_snapshot +test=sweep"
    "status_snapshot_tb status_snapshot +test=ring_release"
    "ring_ctrl_tb ring_ctrl +test=clear_runs"
    "ring_ctrl_tb ring_ctrl +test=j3_bound"
    "write_unit_tb write_unit +test=back_to_back"
    "write_unit_tb write_unit +test=refused"
    "write_unit_tb write_unit +test=abandoned"
    "write_unit_tb write_unit +test=markers"
    "write_unit_tb write_unit +test=stop"
    "write_unit_tb write_unit +test=first_edges"
    "write_unit_tb write_unit +test=reset_at_commit"
    "write_unit_tb write_unit +test=clear"
    "write_unit_tb write_unit +test=power_up"
    "line_buffer_1k_tb line_buffer_1k +lnk_period_ns=8.6957"
    "line_buffer_1k_tb line_buffer_1k +lnk_period_ns=20"
    "line_buffer_1k_tb line_buffer_1k +lnk_period_ns=400"
    "line_buffer_1k_tb line_buffer_1k +lnk_period_ns=1"
    "write_unit_tb write_unit_1k +test=back_to_back"
    "write_unit_tb write_unit_1k +test=refused"
    "write_unit_tb write_unit_1k +test=abandoned"
    "write_unit_tb write_unit_1k +test=markers"
    "write_unit_tb write_unit_1k +test=stop"
    "write_unit_tb write_unit_1k +test=first_edges"
    "write_unit_tb write_unit_1k +test=reset_at_commit"
    "write_unit_tb write_unit_1k +test=clear"
    "write_unit_tb write_unit_1k +test=power_up"
)

# The lane bench draws its payloads from the simulator's seed
for seed in {1..20}; do
    runs+=("lane_tb lane +verilator+seed+$seed")
done

# A bench is built once for each file list, so the same bench can run on
# two versions of a unit.
declare -A built
declare -A found
for run in "${runs[@]}"; do
    read -r bench list plusargs <<< "$run"
    build="${list}_tb"
    args=()
    [[ "$plusargs" != "-" ]] && read -r -a args <<< "$plusargs"
    name="$build$(printf '%s' "${args[@]}")"
    if [[ ${#selected[@]} -gt 0 ]]; then
        [[ " ${selected[*]} " == *" $name "* ]] || continue
        found[$name]=1
    fi
    if [[ -z "${built[$build]:-}" ]]; then
        if verilator --binary --timing --assert --timescale 1ns/1ps -DFUNCTIONAL \
                -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j "$threads" \
                --top-module "$bench" -Mdir "$out/$build" -o "$bench" \
                -f "tests/unit/$list.f" > "$out/$build.build.log" 2>&1; then
            built[$build]=ok
        else
            built[$build]=failed
        fi
    fi
    if [[ "${built[$build]}" != ok ]]; then
        echo "FAIL  $name (build, see $out/$build.build.log)"
        failed=$((failed + 1))
        continue
    fi
    if "$out/$build/$bench" "${args[@]}" +verilator+error+limit+20 > "$out/$name.log" 2>&1; then
        echo "pass  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (see $out/$name.log)"
        failed=$((failed + 1))
    fi
done

for name in "${selected[@]}"; do
    if [[ -z "${found[$name]:-}" ]]; then
        echo "FAIL  $name (no such run)"
        failed=$((failed + 1))
    fi
done

echo "units: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
