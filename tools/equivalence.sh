#!/usr/bin/env bash
# ----------------------------------------------------------------------
# equivalence.sh    Placed netlist against the RTL with eqcheck
# ----------------------------------------------------------------------
set -euo pipefail

usage="usage: tools/equivalence.sh --netlist FILE --hints DIR --work DIR [--design FILE] [--rtl-root DIR] [--budget S]"
root=$(cd "$(dirname "$0")/.." && pwd)
design=$root/design.json
rtl_root=$root
budget=1800
threads=${THREADS:-4}
netlist=""
hints=""
work=""
while [[ $# -gt 0 ]]; do
    case $1 in
        --netlist)  netlist=$(realpath "$2"); shift 2 ;;
        --hints)    hints=$(realpath "$2"); shift 2 ;;
        --work)     work=$2; shift 2 ;;
        --design)   design=$(realpath "$2"); shift 2 ;;
        --rtl-root) rtl_root=$(realpath "$2"); shift 2 ;;
        --budget)   budget=$2; shift 2 ;;
        *)          echo "$usage" >&2; exit 2 ;;
    esac
done
if [[ -z $netlist || -z $hints || -z $work ]]; then
    echo "$usage" >&2
    exit 2
fi
for input in "$netlist" "$hints" "$design"; do
    if [[ ! -e $input ]]; then
        echo "equivalence: missing $input" >&2
        exit 2
    fi
done

# ----------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------

top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
clocks=$(python3 -c 'import json, sys; print(", ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design")
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' "$design" "$rtl_root")

cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$design")
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries=(--lib "$cells")
liberty="'$cells'"
for macro in $macros; do
    sram=$sram_lib/${macro}_slow_1p08V_125C.lib
    if [[ ! -f $sram ]]; then
        echo "equivalence: no Liberty for $macro" >&2
        exit 2
    fi
    libraries+=(--lib "$sram")
    liberty+=", '$sram'"
done

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs beside its
# job, so it runs in the resolved folder with its inputs in in/.
mkdir -p "$work"
rm -rf "$work/in" "$work/job.yaml" "$work/eqcheck.out" "$work/eqcheck.log" "$work/report.json"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

gatesyn ref --top "$top" "${libraries[@]}" --remove-port scan_out \
    --threads "$threads" --findings "$work/in/findings.txt" \
    -o "$work/in/reference.v" "${rtl[@]}" > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; exit 2; }

python3 "$root/checks/drop_ports.py" "$netlist" "$work/in/netlist.v" --top "$top" --port scan_out
cp -r "$hints" "$work/in/stages"

sed -e "s|@TOP@|$top|" \
    -e "s|@LIBERTY@|$liberty|" \
    -e "s|@CLOCKS@|$clocks|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    "$root/tools/equivalence.yaml" > "$work/job.yaml"

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------

cd "$work"
status=0
timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict:" eqcheck.out || tail -5 eqcheck.out

# Only exit 0 is a proof, because 2 (no answer) can hide a real difference.
if [[ $status -ne 0 ]]; then
    echo "equivalence: FAIL (eqcheck exit $status, log $work/eqcheck.out)"
    exit 1
fi
echo "equivalence: PASS"
