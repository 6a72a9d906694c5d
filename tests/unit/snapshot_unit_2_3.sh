#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# snapshot_unit_2_3.sh    Snapshot unit cases on release 2.3's snapshot
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

commit=${1:?usage: snapshot_unit_2_3.sh COMMIT [FOLDER]}
out=${2:-build/unit_snapshot_2_3}
threads=${THREADS:-4}
rm -rf "$out"
mkdir -p "$out/rtl"

# Release 2.3's snapshot clears each side of the loop with its own reset and
# has no loop reset port, so the bench is built for that port list
cp tests/unit/status_snapshot.f "$out/status_snapshot.f"
for file in status_snapshot_tx.sv status_snapshot_rx.sv; do
    if ! git show "$commit:rtl/$file" > "$out/rtl/$file" 2> "$out/git.log"; then
        echo "FAIL  no rtl/$file at $commit (see $out/git.log)"
        exit 1
    fi
    if grep -q loop_rst_n "$out/rtl/$file"; then
        echo "FAIL  rtl/$file at $commit already has the loop reset"
        exit 1
    fi
    sed -i "s#^rtl/$file\$#$out/rtl/$file#" "$out/status_snapshot.f"
    if ! grep -qx "$out/rtl/$file" "$out/status_snapshot.f"; then
        echo "FAIL  tests/unit/status_snapshot.f names no rtl/$file"
        exit 1
    fi
done

if ! verilator --binary --timing --assert --timescale 1ns/1ps -DFUNCTIONAL -DSNAPSHOT_2_3 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j "$threads" \
        --top-module status_snapshot_tb -Mdir "$out/status_snapshot_tb" -o status_snapshot_tb \
        -f "$out/status_snapshot.f" > "$out/build.log" 2>&1; then
    echo "FAIL  build (see $out/build.log)"
    exit 1
fi

# Each case stops at its first error, which must be the loop's
failed=0
runs=("+test=n2_trace" "+test=sweep")
for run in "${runs[@]}"; do
    name="status_snapshot_tb$run"
    log="$out/$name.log"
    "$out/status_snapshot_tb/status_snapshot_tb" "$run" +stop_on_fault > "$log" 2>&1
    first=$(grep -m 1 ' ERROR ' "$log")
    if grep -q 'FAIL status_snapshot_tb: stopped at the first error' "$log" \
            && [[ "$first" == *"level changes"* ]]; then
        echo "pass  $name fails on release 2.3: ${first#* ERROR }"
    else
        echo "FAIL  $name did not fail on the loop (see $log): ${first:-no error}"
        failed=$((failed + 1))
    fi
done

echo "snapshot unit 2.3: $((${#runs[@]} - failed)) of ${#runs[@]} cases fail on the loop"
[[ $failed -eq 0 ]]
