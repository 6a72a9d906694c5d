#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# snapshot_unit_2_4.sh    Snapshot unit cases on release 2.4's snapshot
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

commit=${1:?usage: snapshot_unit_2_4.sh COMMIT [FOLDER]}
out=${2:-build/unit_snapshot_2_4}
threads=${THREADS:-4}
rm -rf "$out"
mkdir -p "$out/rtl"

cp tests/unit/status_snapshot.f "$out/status_snapshot.f"
for file in status_snapshot_tx.sv status_snapshot_rx.sv; do
    if ! git show "$commit:rtl/$file" > "$out/rtl/$file" 2> "$out/git.log"; then
        echo "FAIL  no rtl/$file at $commit (see $out/git.log)"
        exit 1
    fi
    sed -i "s#^rtl/$file\$#$out/rtl/$file#" "$out/status_snapshot.f"
    if ! grep -qx "$out/rtl/$file" "$out/status_snapshot.f"; then
        echo "FAIL  tests/unit/status_snapshot.f names no rtl/$file"
        exit 1
    fi
done
if grep -q armed "$out/rtl/status_snapshot_rx.sv"; then
    echo "FAIL  rtl/status_snapshot_rx.sv at $commit already skips the first load"
    exit 1
fi

if ! verilator --binary --timing --assert --timescale 1ns/1ps -DFUNCTIONAL \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j "$threads" \
        --top-module status_snapshot_tb -Mdir "$out/status_snapshot_tb" -o status_snapshot_tb \
        -f "$out/status_snapshot.f" > "$out/build.log" 2>&1; then
    echo "FAIL  build (see $out/build.log)"
    exit 1
fi

# The case stops at its first error, which must be the stale copy
name="status_snapshot_tb+test=ring_release"
log="$out/$name.log"
"$out/status_snapshot_tb/status_snapshot_tb" +test=ring_release +stop_on_fault > "$log" 2>&1
first=$(grep -m 1 ' ERROR ' "$log")
if grep -q 'FAIL status_snapshot_tb: stopped at the first error' "$log" \
        && [[ "$first" == *"captured before the ring's release"* ]]; then
    echo "pass  $name fails on release 2.4: ${first#* ERROR }"
    echo "snapshot unit 2.4: 1 of 1 cases fail on the stale copy"
else
    echo "FAIL  $name did not fail on the stale copy (see $log): ${first:-no error}"
    echo "snapshot unit 2.4: 0 of 1 cases fail on the stale copy"
    exit 1
fi
