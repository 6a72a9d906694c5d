#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# lane_unit_2_3.sh    One-word payload on release 2.3's lane
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

commit=${1:?usage: lane_unit_2_3.sh COMMIT [FOLDER]}
out=${2:-build/unit_lane_2_3}
threads=${THREADS:-4}
rm -rf "$out"
mkdir -p "$out/rtl"

# Release 2.3's lane loads its parity from the remainder register when the
# word that ends a block restarts the code
if ! git show "$commit:rtl/lane.sv" > "$out/rtl/lane.sv" 2> "$out/git.log"; then
    echo "FAIL  no rtl/lane.sv at $commit (see $out/git.log)"
    exit 1
fi
if ! grep -q '(a_load && !a_restart) ? a_updated : a_remainder' "$out/rtl/lane.sv"; then
    echo "FAIL  rtl/lane.sv at $commit does not take the remainder register on a restart"
    exit 1
fi
sed "s#^rtl/lane.sv\$#$out/rtl/lane.sv#" tests/unit/lane.f > "$out/lane.f"
if ! grep -qx "$out/rtl/lane.sv" "$out/lane.f"; then
    echo "FAIL  tests/unit/lane.f names no rtl/lane.sv"
    exit 1
fi

if ! verilator --binary --timing --assert --timescale 1ns/1ps -DFUNCTIONAL \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j "$threads" \
        --top-module lane_tb -Mdir "$out/lane_tb" -o lane_tb \
        -f "$out/lane.f" > "$out/build.log" 2>&1; then
    echo "FAIL  build (see $out/build.log)"
    exit 1
fi

# The one-word case must fail on its tail parity, and the lengths beside it
# must pass, so that the failure is the restart alone
failed=0
for length in 2 4 90; do
    log="$out/lane_tb+length=$length.log"
    "$out/lane_tb/lane_tb" "+length=$length" +verilator+error+limit+1000 > "$log" 2>&1
    status=$?
    first=$(grep -m 1 -o 'Assertion failed in lane_tb.fail: .*' "$log" | sed 's/^[^:]*: [0-9]*: //')
    if [[ $length -eq 2 ]]; then
        if [[ $status -ne 0 ]] && grep -q 'lane_tb FAIL' "$log" && [[ "$first" == *"tail word 0"* ]]; then
            echo "pass  length $length fails on release 2.3: $first"
        else
            echo "FAIL  length $length did not fail on its tail parity (see $log): ${first:-no error}"
            failed=$((failed + 1))
        fi
    elif [[ $status -eq 0 ]] && grep -q "lane_tb PASS, 6 packets, length $length\$" "$log"; then
        echo "pass  length $length passes on release 2.3"
    else
        echo "FAIL  length $length did not pass on release 2.3 (see $log): ${first:-no verdict}"
        failed=$((failed + 1))
    fi
done

echo "lane unit 2.3: $((3 - failed)) of 3 cases as expected"
[[ $failed -eq 0 ]]
