#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh    Continuous integration steps
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-4}
log=build/ci
mkdir -p "$log"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - start)) s)"
        tail -25 "$log/$name.log" | sed 's/^/      /'
    fi
}

lefs=(--lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
      --lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
      --lef "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef")
placed=build/flow/place/slvsec_tx.def

# lock, design rules, testbench, mutants and coverage
step signoff-function signoff run signoff/slvsec_tx.toml --only lock,design,bench,mutants,coverage \
    -j "${SIGNOFF_JOBS:-8}" --out build/signoff_ci

# unit testbenches and the reference model
step units tests/unit/run_units.sh
step model-tests bash -c "cd model && python3 -m unittest -q test_slvsec_ref"
step model-compare python3 tests/model_check/model_check.py

# flow through global placement, with its own checks of constraints, macros and supplies
step flow make ci-flow THREADS="$THREADS"
step size python3 checks/size_check.py build/flow/synth/slvsec_tx.v
step equivalence make equivalence THREADS="$THREADS"
step early signoff run signoff/slvsec_tx.toml --early "$placed" -j "$THREADS" --out build/signoff_early
step floorplan python3 checks/floorplan_check.py --def "$placed" "${lefs[@]}" --targets checks/floorplan.toml
step floorplan-bad-input python3 checks/floorplan_selftest.py --def "$placed" "${lefs[@]}" --targets checks/floorplan.toml
step scan-shift make scan-shift THREADS="$THREADS"
step xstate make xstate THREADS="$THREADS"

echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
