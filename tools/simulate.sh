#!/usr/bin/env bash
# ----------------------------------------------------------------------
# simulate.sh    Four-state simulation with Poppy
# ----------------------------------------------------------------------
set -euo pipefail

if [[ $# -lt 3 ]]; then
    echo "usage: tools/simulate.sh TOP LOG SOURCES_AND_PLUSARGS.." >&2
    exit 2
fi
top=$1
log=$2
shift 2
threads=${THREADS:-4}
mkdir -p "$(dirname "$log")"

# Specify blocks are left out, so the kit cells act as zero-delay models,
# unless SIMULATE_TIMED is set for a run with SDF.
timing=(-nospecify)
if [[ -n ${SIMULATE_TIMED:-} ]]; then
    timing=()
fi
status=0
poppy sim --top "$top" --threads "$threads" --build-threads "$threads" \
    "${timing[@]}" --timescale 1ns/1ps "$@" > "$log" 2>&1 || status=$?
exit $status
