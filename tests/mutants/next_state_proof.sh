#!/usr/bin/env bash
# ----------------------------------------------------------------------
# next_state_proof.sh    Equivalent mutants proved register by register
# ----------------------------------------------------------------------
#
# Usage: tests/mutants/next_state_proof.sh WORK_DIR
#
# Each patch is applied to a copy of its module, and every register and
# output of the copy must take the RTL's next value from any state that
# the two share. Each proof is run again on a variant that must fail on
# the named register, which shows that the check can fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
work=${1:?usage: $0 WORK_DIR}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# The kit's clock gate is left a black box, the same cell in both copies.
cat > "$work/clock_gate_cell.v" <<'VERILOG'
(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
VERILOG

# prove NAME PATCH EDIT TOP PARAMETERS EXPECT FILES..
# EDIT is a sed expression applied to the last file after the patch, or
# "-". EXPECT is "equal", or the register that must be left unproven.
prove() {
    local name=$1 patch=$2 edit=$3 top=$4 parameters=$5 expect=$6
    shift 6
    local case_dir=$work/$name
    rm -rf "$case_dir"
    mkdir -p "$case_dir/gold" "$case_dir/gate/rtl"

    local file
    for file in "$@"; do
        cp "$root/$file" "$case_dir/gate/$file"
    done
    if ! patch -p1 --forward --batch -d "$case_dir/gate" < "$here/$patch" > "$case_dir/patch.log" 2>&1; then
        echo "$name: $patch does not apply to rtl/  FAIL (log $case_dir/patch.log)"
        return 1
    fi
    if [[ "$edit" != "-" ]]; then
        sed -i "$edit" "$case_dir/gate/${@: -1}"
        if cmp -s "$root/${@: -1}" "$case_dir/gate/${@: -1}"; then
            echo "$name: the edit changed nothing  FAIL"
            return 1
        fi
    fi

    local gold_files=() gate_files=()
    for file in "$@"; do
        gold_files+=("$root/$file")
        gate_files+=("$case_dir/gate/$file")
    done

    cat > "$case_dir/proof.ys" <<YOSYS
read_verilog -sv $work/clock_gate_cell.v
read_slang --ignore-assertions $parameters ${gold_files[*]} --top $top
hierarchy -top $top
proc; flatten; async2sync; opt_clean
rename $top gold
design -stash gold

read_verilog -sv $work/clock_gate_cell.v
read_slang --ignore-assertions $parameters ${gate_files[*]} --top $top
hierarchy -top $top
proc; flatten; async2sync; opt_clean
rename $top gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_status
YOSYS

    local status=0
    (cd "$case_dir" && TMPDIR=/tmp yosys -q -l proof.log proof.ys > /dev/null 2>&1) || status=$?
    local log=$case_dir/proof.log
    local summary
    summary=$(grep -E "Of those cells [0-9]+ are proven and [0-9]+ are unproven" "$log" | tail -1 | sed 's/^ *//' || true)
    if [[ $status -ne 0 || -z "$summary" ]]; then
        echo "$name: the proof did not run (exit $status, log $log)  FAIL"
        return 1
    fi
    local unproven
    unproven=$(grep -E "^ *Unproven \\\$equiv" "$log" | sed -E 's/.*: \\([^ ]*)_gold .*/\1/' | sort -u | tr '\n' ' ')

    if [[ "$expect" == "equal" ]]; then
        if grep -q "Equivalence successfully proven!" "$log" && [[ -z "$unproven" ]]; then
            echo "$name: equal, $summary  pass"
            return 0
        fi
        echo "$name: not proved equal, unproven ${unproven:-none listed} (log $log)  FAIL"
        return 1
    fi
    if [[ " $unproven " == *" $expect "* ]]; then
        echo "$name: $expect unproven, as it must be, $summary  pass"
        return 0
    fi
    echo "$name: $expect was not left unproven (unproven: ${unproven:-none}, log $log)  FAIL"
    return 1
}

write_files=(rtl/sync_2ff.sv rtl/clock_gate.sv rtl/write_unit.sv)
read_files=(rtl/slvsec_pkg.sv rtl/read_controller.sv)
failed=0

# ----------------------------------------------------------------------
# Mutant 26, work_test_pattern's accept term held at 1
# ----------------------------------------------------------------------

prove mutant_26 test_pattern_every_edge.patch - \
    write_unit "" equal "${write_files[@]}" || failed=1

# the whole accept branch taken on every edge loads wr_bank
prove mutant_26_control test_pattern_every_edge.patch "s/end else if (accept) begin/end else if (1'b1) begin/" \
    write_unit "" wr_bank "${write_files[@]}" || failed=1

# ----------------------------------------------------------------------
# Mutant 95, reading dropped on an edge that issues no read
# ----------------------------------------------------------------------

prove mutant_95 reading_hold_dropped.patch - \
    read_controller "-G LANES=8" equal "${read_files[@]}" || failed=1

# below eight lanes issue also waits for lane credit
prove mutant_95_control reading_hold_dropped.patch - \
    read_controller "-G LANES=7" reading "${read_files[@]}" || failed=1

if [[ $failed -ne 0 ]]; then
    echo "next-state proof: FAIL"
    exit 1
fi
echo "next-state proof: PASS (mutants 26 and 95 equal from any state, both controls fail)"
