#!/usr/bin/env bash
# ----------------------------------------------------------------------
# fold_equivalence.sh    RTL against a release's RTL, by register
# ----------------------------------------------------------------------
set -euo pipefail

usage="usage: tools/fold_equivalence.sh --work DIR [--table FILE] [--design FILE] [--rtl-root DIR] [--budget S] [--self-test]"
root=$(cd "$(dirname "$0")/.." && pwd)
table=$root/checks/fold_differences.toml
design=$root/design.json
rtl_root=$root
budget=1800
threads=${THREADS:-4}
work=""
self_test=0
while [[ $# -gt 0 ]]; do
    case $1 in
        --work)      work=$2; shift 2 ;;
        --table)     table=$(realpath "$2"); shift 2 ;;
        --design)    design=$(realpath "$2"); shift 2 ;;
        --rtl-root)  rtl_root=$(realpath "$2"); shift 2 ;;
        --budget)    budget=$2; shift 2 ;;
        --self-test) self_test=1; shift ;;
        *)           echo "$usage" >&2; exit 2 ;;
    esac
done
if [[ -z $work ]]; then
    echo "$usage" >&2
    exit 2
fi

points=$root/checks/fold_points.py

# eqcheck refuses a path through a symbolic link, so the work folder is
# taken by its resolved path.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)

# A failure names those that the run went on past as well
failures=()
fail() {
    local reasons
    reasons=$(printf '%s; ' "${failures[@]}" "$@")
    echo "fold equivalence: FAIL (${reasons%; })"
    exit 1
}

for input in "$table" "$design"; do
    [[ -f $input ]] || fail "missing $input"
done
releases=$(python3 "$points" baseline --table "$table") || fail "$releases"
read -r commit baseline_design old new <<< "$releases"

# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

# Each case is one edit of the candidate's RTL or of the table, on which
# the check has to fail for the expected reason.
if [[ $self_test -eq 1 ]]; then
    case $new in
        2.2)
            # The gate case puts a clock gate of its own on frame_bytes,
            # enabled by the registered pack_valid, and drops the hold mux
            # where one is left, so that it applies with or without a gate
            # of 2.2 there. Its test pin is tied low, the value that the
            # fold holds scan_en at. The chain case clocks the FIFO's pair
            # gates from a new gate on busy that stays closed for a last
            # pair, so the AND of the two enables misses the loads of 2.1
            # that carry write_last. The rename order case swaps entry and
            # bit in the store's new index. Each register of 2.1 still finds
            # one of 2.2, so only the compared points can catch it. The
            # rename count case lists one register fewer than are renamed.
            cases=(
                "unlisted|rtl/ring_regs.sv|s/raw10        <= 1'b0;/raw10        <= 1'b1;/|unlisted difference u_ring_ctrl.u_regs.raw10"
                "stale|table|\$ a [[differs]]\nname   = \"id_version\"\npoint  = 'u_ring_ctrl\\\\.u_node\\\\.shift\\\\[8\\\\]:data'\nreason = \"The version field of ID.\"|stale entry id_version: no point of"
                "unpaired|rtl/lnk_datapath.sv|s/\([ (]\)raw10\([ );]\)/\1working_raw10\2/g|unlisted register of 2.1 alone: u_lnk_datapath.raw10"
                "gate_enable|rtl/framer.sv|:a;N;\$!ba;s/\(always_ff @(posedge \)[A-Za-z_]*\() begin\n *\(if ([^\n]*) begin\n *\)\?frame_bytes <= pack_bytes;\)/\1planted_clk\2/;s/if (pack_valid) begin\(\n *frame_bytes <= pack_bytes;\)/begin\1/;s/\(\n\( *\)logic \[95:0\] *frame_bytes;[^\n]*\)/\1\n\2logic planted_clk;\n\2clock_gate u_planted_gate (.clk (clk), .enable (frame_valid), .test_enable (1'b0), .gated_clk (planted_clk));/|unlisted difference u_lnk_datapath.u_frame.frame_bytes["
                "gate_chain|rtl/lane_fifo.sv|:a;N;\$!ba;s/\n\( *\)\(for (genvar pair [^\n]*begin : g_pair\n\([^\n]*\n\)* *clock_gate u_gate (\n *\.clk *\)(clk)/\n\1logic busy_clk;\n\n\1clock_gate u_busy_gate (.clk (clk), .enable (busy \&\& !write_last), .test_enable (scan_en), .gated_clk (busy_clk));\n\n\1\2(busy_clk)/|unlisted difference u_lnk_datapath.g_lane[0].u_lane.u_fifo.store["
                "rename_order|table|s/{8\\*\\\\2 + \\\\3}/{8*\\\\3 + \\\\2}/|u_lnk_datapath.g_lane[0].u_lane.u_fifo.store[1]:data differs under the pairs of names"
                "rename_count|table|s/^count     = 512\$/count     = 511/|renamed entry 'u_lnk_datapath\\.g_lane\\[([0-7])\\]\\.u_lane\\.u_fifo\\.store\\[([0-7])\\]\\[([0-7])\\]': 512 registers, 511 listed"
            )
            ;;
        2.3)
            # The partial fix leaves the request synchronizer without its
            # reset, so only the two acknowledges differ. The version case
            # gives ID 0x07, which differs from 0x05 in bit 9 alone. The
            # through case names a register that is no leaf of shift[8].
            cases=(
                "unlisted|rtl/ring_regs.sv|s/raw10        <= 1'b0;/raw10        <= 1'b1;/|unlisted difference u_ring_ctrl.u_regs.raw10"
                "stale|table|\$ a [[differs]]\nname   = \"id_lanes\"\npoint  = 'u_ring_ctrl\\\\.u_node\\\\.shift\\\\[0\\\\]:data'\nreason = \"The lanes field of ID.\"|stale entry id_lanes: no point of"
                "unpaired|rtl/lnk_datapath.sv|s/\([ (]\)raw10\([ );]\)/\1working_raw10\2/g|unlisted register of 2.2 alone: u_lnk_datapath.raw10"
                "gate_enable|rtl/framer.sv|:a;N;\$!ba;s/\(always_ff @(posedge \)[A-Za-z_]*\() begin\n *\(if ([^\n]*) begin\n *\)\?frame_bytes <= pack_bytes;\)/\1planted_clk\2/;s/if (pack_valid) begin\(\n *frame_bytes <= pack_bytes;\)/begin\1/;s/\(\n\( *\)logic \[95:0\] *frame_bytes;[^\n]*\)/\1\n\2logic planted_clk;\n\2clock_gate u_planted_gate (.clk (clk), .enable (frame_valid), .test_enable (1'b0), .gated_clk (planted_clk));/|unlisted difference u_lnk_datapath.u_frame.frame_bytes["
                "gate_chain|rtl/lane_fifo.sv|:a;N;\$!ba;s/\n\( *\)\(for (genvar pair [^\n]*begin : g_pair\n\([^\n]*\n\)* *clock_gate u_gate (\n *\.clk *\)(clk)/\n\1logic busy_clk;\n\n\1clock_gate u_busy_gate (.clk (clk), .enable (busy \&\& !write_last), .test_enable (scan_en), .gated_clk (busy_clk));\n\n\1\2(busy_clk)/|unlisted difference u_lnk_datapath.g_lane[0].u_lane.u_fifo.store["
                "partial_fix|rtl/cfg_push_rx.sv|s/\.HAS_RESET (1'b1)/.HAS_RESET (1'b0)/|entry push_ring_reset: 2 points differ, 6 listed"
                "version|rtl/ring_regs.sv|s/8'h06, 8'(LANES)/8'h07, 8'(LANES)/|entry id_version: 1 points differ, 2 listed"
                "through|table|s/u_node\.in_data_q\[7\]/u_node.shift[10]/|unlisted difference u_ring_ctrl.u_node.shift[8]:data"
            )
            ;;
        2.4)
            # The partial fix leaves the destination's acknowledge deaf to
            # the flush, so only the shadows of push_flush_hold differ. The
            # version case gives back ID 0x06 of 2.3. The through case names
            # a register that is no leaf of shift[8].
            cases=(
                "unlisted|rtl/ring_regs.sv|s/raw10        <= 1'b0;/raw10        <= 1'b1;/|unlisted difference u_ring_ctrl.u_regs.raw10"
                "stale|table|\$ a [[differs]]\nname   = \"id_lanes\"\npoint  = 'u_ring_ctrl\\\\.u_node\\\\.shift\\\\[0\\\\]:data'\nreason = \"The lanes field of ID.\"|stale entry id_lanes: no point of"
                "unpaired|rtl/lnk_datapath.sv|s/\([ (]\)raw10\([ );]\)/\1working_raw10\2/g|unlisted register of 2.3 alone: u_lnk_datapath.raw10"
                "gate_enable|rtl/framer.sv|:a;N;\$!ba;s/\(always_ff @(posedge \)[A-Za-z_]*\() begin\n *\(if ([^\n]*) begin\n *\)\?frame_bytes <= pack_bytes;\)/\1planted_clk\2/;s/if (pack_valid) begin\(\n *frame_bytes <= pack_bytes;\)/begin\1/;s/\(\n\( *\)logic \[95:0\] *frame_bytes;[^\n]*\)/\1\n\2logic planted_clk;\n\2clock_gate u_planted_gate (.clk (clk), .enable (frame_valid), .test_enable (1'b0), .gated_clk (planted_clk));/|unlisted difference u_lnk_datapath.u_frame.frame_bytes["
                "gate_chain|rtl/lane_fifo.sv|:a;N;\$!ba;s/\n\( *\)\(for (genvar pair [^\n]*begin : g_pair\n\([^\n]*\n\)* *clock_gate u_gate (\n *\.clk *\)(clk)/\n\1logic busy_clk;\n\n\1clock_gate u_busy_gate (.clk (clk), .enable (busy \&\& !write_last), .test_enable (scan_en), .gated_clk (busy_clk));\n\n\1\2(busy_clk)/|unlisted difference u_lnk_datapath.g_lane[0].u_lane.u_fifo.store["
                "partial_fix|rtl/cfg_push_rx.sv|s/ack <= req_sync \& ~flush_sync;/ack <= req_sync;/|entry push_flush_hold: 19 points differ, 21 listed"
                "version|rtl/ring_regs.sv|s/8'h07, 8'(LANES)/8'h06, 8'(LANES)/|stale entry id_version: no point of"
                "through|table|s/u_node\.in_data_q\[7\]/u_node.shift[10]/|unlisted difference u_ring_ctrl.u_node.shift[8]:data"
            )
            ;;
        2.5)
            # The unpaired case renames invert_load, whose load is the same
            # in both releases. A renamed raw10, whose load differs, leaves
            # the sweep without a partner for it, and the sweep then stops
            # before it counts any point. The partial fix keeps release
            # 2.4's load for lane_enable, so raw10 alone differs in
            # config_load. The version case gives back ID 0x07 of 2.4. The
            # through case names a register that is no leaf of shift[8].
            cases=(
                "unlisted|rtl/ring_regs.sv|s/raw10        <= 1'b0;/raw10        <= 1'b1;/|unlisted difference u_ring_ctrl.u_regs.raw10"
                "stale|table|\$ a [[differs]]\nname   = \"id_lanes\"\npoint  = 'u_ring_ctrl\\\\.u_node\\\\.shift\\\\[0\\\\]:data'\nreason = \"The lanes field of ID.\"|stale entry id_lanes: no point of"
                "unpaired|rtl/lnk_datapath.sv|s/\([ (]\)invert_load\([ );]\)/\1polarity_load\2/g|unlisted register of 2.4 alone: u_lnk_datapath.invert_load"
                "gate_enable|rtl/framer.sv|:a;N;\$!ba;s/\(always_ff @(posedge \)[A-Za-z_]*\() begin\n *\(if ([^\n]*) begin\n *\)\?frame_bytes <= pack_bytes;\)/\1planted_clk\2/;s/if (pack_valid) begin\(\n *frame_bytes <= pack_bytes;\)/begin\1/;s/\(\n\( *\)logic \[95:0\] *frame_bytes;[^\n]*\)/\1\n\2logic planted_clk;\n\2clock_gate u_planted_gate (.clk (clk), .enable (frame_valid), .test_enable (1'b0), .gated_clk (planted_clk));/|unlisted difference u_lnk_datapath.u_frame.frame_bytes["
                "gate_chain|rtl/lane_fifo.sv|:a;N;\$!ba;s/\n\( *\)\(for (genvar pair [^\n]*begin : g_pair\n\([^\n]*\n\)* *clock_gate u_gate (\n *\.clk *\)(clk)/\n\1logic busy_clk;\n\n\1clock_gate u_busy_gate (.clk (clk), .enable (busy \&\& !write_last), .test_enable (scan_en), .gated_clk (busy_clk));\n\n\1\2(busy_clk)/|unlisted difference u_lnk_datapath.g_lane[0].u_lane.u_fifo.store["
                "partial_fix|rtl/lnk_datapath.sv|/lane_enable <= '1;/d;/lane_enable <= cfg_lane_enable;/d;/^ *assign config_load/a\    always_ff @(posedge clk) if (cfg_clear) lane_enable <= '1; else if (start \&\& meta_sof) lane_enable <= cfg_lane_enable;|entry config_load: 1 points differ, 9 listed"
                "version|rtl/ring_regs.sv|s/8'h08, 8'(LANES)/8'h07, 8'(LANES)/|stale entry id_version: no point of"
                "through|table|s/u_node\.in_data_q\[7\]/u_node.shift[10]/|unlisted difference u_ring_ctrl.u_node.shift[8]:data"
            )
            ;;
        1K)
            cases=(
                "unlisted|rtl/ring_regs.sv|s/raw10        <= 1'b0;/raw10        <= 1'b1;/|unlisted difference u_ring_ctrl.u_regs.raw10"
                "stale|table|\$ a [[differs]]\nname   = \"pack_final\"\npoint  = 'u_lnk_datapath\\\\.u_pack\\\\.pack_final\\\\[[01]\\\\]:data'\nreason = \"The end marks beside pack_bytes.\"|stale entry pack_final: no point of"
                "bank_bit|rtl/1k/line_buffer.sv|s/write_word = {write_enable\[1\]/write_word = {write_enable[0]/|unlisted difference u_buffer.u_bank1_slice0.u_sram.A_MEN"
                "capture_bits|rtl/1k/line_buffer.sv|s/capture_slice0 <= dout_slice0;/capture_slice0 <= {dout_slice0[30:0], dout_slice0[31]};/|u_buffer.capture_slice0[0] takes its data from"
                "slice_order|rtl/1k/line_buffer.sv|s/= {capture_slice2, capture_slice1, capture_slice0};/= {capture_slice2, capture_slice0, capture_slice1};/|unlisted difference u_lnk_datapath.u_pack.pack_bytes["
            )
            ;;
        *)
            fail "no self-test cases for release $new"
            ;;
    esac
    # A failing case must still count every point
    summary_line='^points: [0-9]+ compared, [0-9]+ equal, [0-9]+ differ, [0-9]+ undecided, [0-9]+ listed, [0-9]+ unlisted, [0-9]+ with no counterexample, [0-9]+ open$'
    verdict=0
    for entry in "${cases[@]}"; do
        IFS='|' read -r name file edit expected <<< "$entry"
        copy=$work/self_test/$name
        rm -rf "$copy"
        mkdir -p "$copy"
        cp -r "$rtl_root/rtl" "$copy/rtl"
        cp "$table" "$copy/table.toml"
        if [[ $file == table ]]; then
            original=$table
            file=table.toml
        else
            original=$rtl_root/$file
        fi
        sed -i "$edit" "$copy/$file"
        if cmp -s "$original" "$copy/$file"; then
            echo "self-test $name: the edit changed nothing in $file"
            verdict=1
            continue
        fi
        status=0
        THREADS=$threads "$0" --work "$copy/run" --table "$copy/table.toml" --design "$design" \
            --rtl-root "$copy" --budget "$budget" > "$copy/check.out" 2>&1 || status=$?
        summary=$(grep -E "$summary_line" "$copy/check.out" || true)
        if [[ $status -eq 1 ]] && grep -qF "FAIL $expected" "$copy/check.out"; then
            if [[ -n $summary ]]; then
                echo "self-test $name: check failed as expected ($expected)"
                echo "    $summary"
            else
                echo "self-test $name: check failed as expected but counted no points (log $copy/check.out)"
                verdict=1
            fi
        else
            echo "self-test $name: check did not fail as expected (exit $status, log $copy/check.out)"
            tail -5 "$copy/check.out"
            verdict=1
        fi
    done
    if [[ $verdict -ne 0 ]]; then
        echo "fold equivalence self-test: FAIL"
        exit 1
    fi
    echo "fold equivalence self-test: PASS"
    exit 0
fi

# ----------------------------------------------------------------------
# Tools and baseline sources
# ----------------------------------------------------------------------

for tool in gatesyn eqcheck git; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done

rm -rf "$work/src" "$work/synth" "$work/link" "$work/fold"
mkdir -p "$work/src" "$work/synth" "$work/link" "$work/fold"

# A baseline named worktree is this checkout's own files as they stand.
baseline=$work/src/$old
mkdir -p "$baseline"
if [[ $commit == worktree ]]; then
    [[ -f $root/$baseline_design ]] || fail "missing $root/$baseline_design"
    cp -r "$root/rtl" "$baseline/rtl"
    cp "$root/$baseline_design" "$baseline/$baseline_design"
else
    git -C "$root" archive "$commit" rtl "$baseline_design" | tar -x -C "$baseline" \
        || fail "cannot extract commit $commit"
fi

declare -A source_root=([$old]=$baseline [$new]=$rtl_root)
declare -A design_file=([$old]=$baseline/$baseline_design [$new]=$design)

# ----------------------------------------------------------------------
# Designs and libraries
# ----------------------------------------------------------------------

top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
clocks=$(python3 -c 'import json, sys; print(", ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design")
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The synthesis script takes one SRAM macro, so each design file has to
# name exactly one.
declare -A macro
for release in "$old" "$new"; do
    macro[$release]=$(python3 -c 'import json, sys; macros = json.load(open(sys.argv[1]))["macros"]; print(macros[0] if len(macros) == 1 else "")' \
        "${design_file[$release]}") || fail "no macros in ${design_file[$release]}"
    [[ -n ${macro[$release]} ]] || fail "${design_file[$release]} does not name one macro"
    [[ -f $sram_lib/${macro[$release]}_slow_1p08V_125C.lib ]] || fail "no Liberty for ${macro[$release]}"
done

liberty="'$cells', '$sram_lib/${macro[$old]}_slow_1p08V_125C.lib'"
if [[ ${macro[$new]} != "${macro[$old]}" ]]; then
    liberty+=", '$sram_lib/${macro[$new]}_slow_1p08V_125C.lib'"
fi

run_job() {
    local folder=$1
    (cd "$folder" && timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1)
}

# ----------------------------------------------------------------------
# Netlists and their proofs against the RTL
# ----------------------------------------------------------------------

# Paired registers need netlists on both sides, because synthesis stores
# preset registers inverted and eqcheck takes a complement only with plain
# clocks, which the scan clock muxes are not. Each netlist is first proved
# against its own RTL.
for release in "$old" "$new"; do
    out=$work/synth/$release
    link=$work/link/$release
    sram=$sram_lib/${macro[$release]}_slow_1p08V_125C.lib
    mkdir -p "$out" "$link/in"
    python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
        "${design_file[$release]}" "${source_root[$release]}" > "$out/rtl.f"
    mapfile -t rtl < "$out/rtl.f"

    (cd "$root" && gatesyn tools/synth.tcl -files "$out/rtl.f" -sdc constraints/func.sdc -out "$out" \
        -threads "$threads" -macro "${macro[$release]}") \
        > "$out/synth.log" 2>&1 || { tail -20 "$out/synth.log"; fail "synthesis of $release"; }

    gatesyn ref --top "$top" --lib "$cells" --lib "$sram" --remove-port scan_out \
        --threads "$threads" --findings "$link/in/findings.txt" \
        -o "$link/in/reference.v" "${rtl[@]}" > "$link/reference.log" 2>&1 \
        || { tail -20 "$link/reference.log"; fail "reference of $release"; }

    python3 "$root/checks/drop_ports.py" "$out/$top.v" "$link/in/netlist.v" --top "$top" --port scan_out
    cp -r "$out/stages" "$link/in/stages"
    sed -e "s|@TOP@|$top|" \
        -e "s|@LIBERTY@|'$cells', '$sram'|" \
        -e "s|@CLOCKS@|$clocks|" \
        -e "s|@THREADS@|$threads|" \
        -e "s|@BUDGET@|$budget|" \
        "$root/tools/equivalence.yaml" > "$link/job.yaml"

    status=0
    run_job "$link" || status=$?
    grep -h "Verdict:" "$link/eqcheck.out" || tail -5 "$link/eqcheck.out"
    [[ $status -eq 0 ]] || fail "netlist of $release against its RTL: eqcheck exit $status, log $link/eqcheck.out"
done

# ----------------------------------------------------------------------
# Register pairing
# ----------------------------------------------------------------------

# Each gated register is compared on its gate's clock with its data held
# while the enable is low, which the prepare step writes into both
# netlists. eqcheck's own clock_gates: as_enables is not taken, because it
# refuses that key beside search: points, on which the sweep lists the
# points that differ.
fold=$work/fold

# A pairing problem fails the run only after the sweep, so that its points
# are counted too. Netlists that could not be written stop it at once.
status=0
python3 "$points" prepare --table "$table" --top "$top" \
    --golden "$work/link/$old/in/netlist.v" --candidate "$work/link/$new/in/netlist.v" \
    --golden-registers "$work/synth/$old/registers.tsv" --candidate-registers "$work/synth/$new/registers.tsv" \
    --out "$fold/sweep/in" --report "$fold/registers.rpt" || status=$?
case $status in
    0) ;;
    1) failures+=("registers of one release only, see $fold/registers.rpt") ;;
    *) fail "registers of one release only, see $fold/registers.rpt" ;;
esac

fold_job() {
    sed -e "s|@TOP@|$top|" \
        -e "s|@LIBERTY@|$liberty|" \
        -e "s|@CLOCKS@|$clocks|" \
        -e "s|@SEARCH@|$2|" \
        -e "s|@THREADS@|$threads|" \
        -e "s|@BUDGET@|$budget|" \
        "$root/tools/fold_equivalence.yaml" > "$1/job.yaml"
}

# ----------------------------------------------------------------------
# Sweep of all points
# ----------------------------------------------------------------------

# The sweep pairs registers by name alone and decides every point. It
# ends with exit 2 while points differ, so its report is judged instead.
# eqcheck's diagnosis gives counterexamples for only part of a long list,
# so the points that have one are cut and the sweep runs again on the rest
# (judge exit 3), until every point has one. After a pairing problem the
# later sweeps would not hold, so the first is judged alone.
sweep=$fold/sweep
carried=()
[[ ${#failures[@]} -eq 0 ]] || carried=(--single)
for round in $(seq 1 20); do
    next=$fold/sweep_$((round + 1))
    fold_job "$sweep" points
    status=0
    run_job "$sweep" || status=$?
    grep -h "Verdict:" "$sweep/eqcheck.out" || tail -5 "$sweep/eqcheck.out"
    if [[ $status -gt 2 ]] || { [[ $status -eq 2 ]] && ! grep -q "INCONCLUSIVE (exit 2): points-left" "$sweep/eqcheck.out"; }; then
        fail "sweep $round: eqcheck exit $status, log $sweep/eqcheck.out"
    fi

    status=0
    python3 "$points" judge --table "$table" --top "$top" --design "$design" --units "$root/tests/unit/run_units.sh" \
        --report "$sweep/report.json" --netlists "$fold/sweep/in" \
        --points "$fold/points.rpt" --out "$fold/proof/in" --next "$next/in" \
        "${carried[@]}" --carry "$sweep/carried.json" || status=$?
    [[ $status -eq 3 ]] || break
    carried=(--carried "$sweep/carried.json")
    sweep=$next
done
case $status in
    0) ;;
    3) fail "points still without a counterexample after $round sweeps, see $fold/points.rpt" ;;
    *) fail "points of the sweep, see $fold/points.rpt" ;;
esac

# ----------------------------------------------------------------------
# Proof of the other points
# ----------------------------------------------------------------------

# Each listed point is cut to one input shared by both netlists, and the
# rest must then pass with exit 0 and a checked certificate.
fold_job "$fold/proof" all
status=0
run_job "$fold/proof" || status=$?
grep -h "Verdict:" "$fold/proof/eqcheck.out" || tail -5 "$fold/proof/eqcheck.out"
python3 "$points" confirm --report "$fold/proof/report.json" \
    || fail "proof of the other points: eqcheck exit $status, log $fold/proof/eqcheck.out"
[[ $status -eq 0 ]] || fail "proof of the other points: eqcheck exit $status"
[[ ${#failures[@]} -eq 0 ]] || fail

echo "fold equivalence: PASS"
