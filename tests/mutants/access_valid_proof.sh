#!/usr/bin/env bash
# ----------------------------------------------------------------------
# access_valid_proof.sh    Proof that an unreset access_valid is unseen
# ----------------------------------------------------------------------
#
# Usage: tests/mutants/access_valid_proof.sh WORK_DIR
#
# The read pipeline's word tags of the RTL, taken from lnk_datapath.sv,
# against a copy whose access_valid has no reset (sign-off's mutant 8).
# The tags must agree from any start state once the synchronized reset
# has acted with scan_mode low, and must disagree with scan_mode free,
# which shows that the miter can fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
work=${1:?usage: $0 WORK_DIR}
mkdir -p "$work"
cd "$work"

sed -n '/Word tags through the SRAM/,/^    end$/p' "$root/rtl/lnk_datapath.sv" | sed -n '/always_ff/,$p' > clean_tags.svh
if ! grep -q "access_valid  <= |sram_read;" clean_tags.svh; then
    echo "access_valid proof: FAIL (the tag block of lnk_datapath.sv was not found)"
    exit 1
fi
cp "$here/access_valid_miter.sv" miter.sv

cat > proof.sby <<SBY
[tasks]
func
scan

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
func: read_slang -I . slvsec_pkg.sv reset_sync.sv read_controller.sv miter.sv
scan: read_slang -I . -D FREE_SCAN slvsec_pkg.sv reset_sync.sv read_controller.sv miter.sv
prep -top access_valid_miter

[files]
$root/rtl/slvsec_pkg.sv
$root/rtl/reset_sync.sv
$root/rtl/read_controller.sv
miter.sv
clean_tags.svh
SBY

TMPDIR=/tmp sby -f proof.sby > sby.log 2>&1 || true
grep -E "DONE" sby.log || true
if grep -q "\[proof_func\] DONE (PASS" sby.log && grep -q "\[proof_scan\] DONE (FAIL" sby.log; then
    echo "access_valid proof: PASS (equal with scan_mode low, a counterexample with scan_mode free)"
    exit 0
fi
echo "access_valid proof: FAIL (log $work/sby.log)"
exit 1
