#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh    Continuous integration steps
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-4}
log=build/ci
rm -rf "$log"
mkdir -p "$log"

# Steps run in parallel lanes, so each one writes its result line to a
# status file, and the lines are counted once every lane has ended.
step() {
    local name=$1
    shift
    local start=$SECONDS
    local result=FAIL
    "$@" > "$log/$name.log" 2>&1 && result=pass
    echo "$result  $name ($((SECONDS - start)) s)" | tee "$log/$name.status"
}

declare -A lanes
start=$SECONDS

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

# Each of these runs spends most of its time compiling one large file of
# the bench on one core, so they go side by side. Mutants get the most
# jobs because they repeat the bench runs for about fifty mutants. With the
# flow lane's threads the jobs come to the machine's 15 cores, and the
# compiles leave most of them idle. The bench runs at both speed grades,
# coverage and mutants at the 140 MHz grade.
config=signoff/slvsec_tx-140.toml

step signoff-bench signoff run "$config" --only lock,design,bench -j 2 --out build/signoff_ci/bench &
lanes[$!]=signoff-bench

step signoff-bench-115 signoff run signoff/slvsec_tx.toml --only lock,design,bench -j 2 --out build/signoff_ci/bench_115 &
lanes[$!]=signoff-bench-115

step signoff-coverage signoff run "$config" --only coverage -j 3 --out build/signoff_ci/coverage &
lanes[$!]=signoff-coverage

step signoff-mutants signoff run "$config" --only mutants -j 5 --out build/signoff_ci/mutants &
lanes[$!]=signoff-mutants

# The RTL against release 2.4's RTL, register by register
step fold-equivalence make fold-equivalence THREADS=2 &
lanes[$!]=fold-equivalence

# ----------------------------------------------------------------------------
# Release 1.2
# ----------------------------------------------------------------------------

# Release 1.2's layout from its commit, whose final netlist is the scan
# capture check's bad input
step release-1.2 make release-1.2 THREADS=2 &
lanes[$!]=release-1.2

# ----------------------------------------------------------------------------
# Ring reset
# ----------------------------------------------------------------------------

# The ring bench's slow destinations on this RTL, then its reset cases on
# release 2.2's destination, each of which must fail there, the lane
# bench's one-word payload on release 2.3's lane, which must fail too, then
# the snapshot's source resets on this RTL and its unit cases on release
# 2.3's snapshot, each of which must fail there, then the status reads
# after a ring reset on this RTL and on release 2.4's, which must fail there
{
    step ring-reset-slow make ring-reset-slow THREADS=2
    step ring-unit-2.2 make ring-unit-2.2 THREADS=2
    step lane-unit-2.3 make lane-unit-2.3 THREADS=2
    step snapshot-reset make snapshot-reset THREADS=2
    step snapshot-unit-2.3 make snapshot-unit-2.3 THREADS=2
    step status-fresh make status-fresh THREADS=2
    step status-fresh-2.4 make status-fresh-2.4 THREADS=2
} &
lanes[$!]=ring-reset

# ----------------------------------------------------------------------------
# Unit benches and model, and the flow
# ----------------------------------------------------------------------------

lefs=(--lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
      --lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
      --lef "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef")
placed=build/flow/place/slvsec_tx.def

{
    # unit testbenches and the reference model
    step units tests/unit/run_units.sh
    step model-tests bash -c "cd model && python3 -m unittest -q test_slvsec_ref"
    step model-compare python3 tests/model_check/model_check.py --threads "$THREADS"
    step bench-rtl-checks python3 checks/bench_rtl_checks.py --work build/netcheck/bench_rtl_checks
    step bench-rtl-checks-bad-input python3 checks/bench_rtl_checks.py --self-test --work build/netcheck/bench_rtl_checks_selftest
    step bench-baseline make bench-baseline THREADS="$THREADS"
    step bench-2.3 make bench-2.3 THREADS="$THREADS"
    step bench-2.3-bad-input make bench-2.3-selftest THREADS="$THREADS"
    step bench-2.4 make bench-2.4 THREADS="$THREADS"
    step bench-2.4-bad-input make bench-2.4-selftest THREADS="$THREADS"
    step mutant-proof make mutant-proof
    step stop-at-commit make stop-at-commit THREADS="$THREADS"
    step reset-order make reset-order THREADS="$THREADS"
    step stop-cases make stop-cases THREADS="$THREADS"
    step reset-overlap make reset-overlap-short THREADS="$THREADS"
    step reset-overlap-bad-input make reset-overlap-selftest THREADS="$THREADS"
    step ring-reset-push python3 tests/ring_reset_push.py --offsets 2:4 --seeds 1 --work build/netcheck/ring_reset_push_ci
    step ring-reset-push-bad-input make ring-reset-push-selftest THREADS="$THREADS"
    step clear-first-frame make clear-first-frame THREADS="$THREADS"
    step clear-first-frame-bad-input make clear-first-frame-selftest THREADS="$THREADS"
    step config-reload make config-reload THREADS="$THREADS"
    step config-reload-2.4 make config-reload-2.4 THREADS="$THREADS"
    step seven-lanes make seven-lanes THREADS="$THREADS"
    step seven-lanes-2.4 make seven-lanes-2.4 THREADS="$THREADS"
    step mutant-catch make mutant-catch THREADS="$THREADS"
    step budget-list make budget-list-check
    step budget-list-bad-input make budget-list-check-selftest
} &
lanes[$!]=units

# The flow has a lane of its own, since the unit lane alone takes most of
# CI's time
{
    # flow through global placement, with its own checks of constraints, macros and supplies
    step flow make ci-flow THREADS="$THREADS"
    step size python3 checks/size_check.py build/flow/synth/slvsec_tx.v
    step equivalence make equivalence THREADS="$THREADS"
    step early signoff run "$config" --early "$placed" -j "$THREADS" --out build/signoff_early
    step floorplan python3 checks/floorplan_check.py --def "$placed" "${lefs[@]}" --targets checks/floorplan.toml \
        --listed "read controller=floorplan-read-pipeline"
    step floorplan-bad-input python3 checks/floorplan_selftest.py --def "$placed" "${lefs[@]}" --targets checks/floorplan.toml \
        --listed "read controller=floorplan-read-pipeline"

    # pins are fixed at the floorplan, so the placed layout's are final
    step pin-compare python3 checks/pin_compare.py --def "$placed" --reference checks/pins_1_0.csv
    step pin-compare-bad-input python3 checks/pin_compare.py --def "$placed" --self-test --work build/netcheck/pin_selftest
    step spare-distance-bad-input python3 checks/spare_selftest.py --def "$placed" "${lefs[@]}" \
        --targets checks/floorplan.toml --work build/netcheck/spare_selftest
    step scan-shift make scan-shift THREADS="$THREADS"
    step xstate make xstate THREADS="$THREADS"
    step xstate-bad-input make xstate-selftest THREADS="$THREADS"
} &
lanes[$!]=flow

# ----------------------------------------------------------------------------
# Derivative 1K
# ----------------------------------------------------------------------------

# The bench on the derivative's RTL, its RTL against the main line's, and
# its flow through global placement with the main line's checks
step signoff-bench-1k signoff run signoff/slvsec_tx-1k.toml --only lock,design,bench -j 2 --out build/signoff_ci/bench_1k &
lanes[$!]=signoff-bench-1k

step fold-equivalence-1k make fold-equivalence-1k THREADS=2 &
lanes[$!]=fold-equivalence-1k

lefs_1k=(--lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
         --lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
         --lef "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef")
placed_1k=build/flow-1k/place/slvsec_tx.def

{
    step flow-1k make 1k-ci-flow THREADS="$THREADS"
    step size-1k python3 checks/size_check.py build/flow-1k/synth/slvsec_tx.v
    step equivalence-1k make 1k-equivalence THREADS="$THREADS"
    step early-1k signoff run signoff/slvsec_tx-1k.toml --early "$placed_1k" -j "$THREADS" --out build/signoff_early_1k
    step floorplan-1k python3 checks/floorplan_check.py --def "$placed_1k" "${lefs_1k[@]}" --targets checks/floorplan-1k.toml \
        --listed utilization=floorplan-1k-utilization \
        --placed
    step floorplan-1k-bad-input python3 checks/floorplan_selftest.py --def "$placed_1k" "${lefs_1k[@]}" \
        --targets checks/floorplan-1k.toml --placed --damages 1k --listed utilization=floorplan-1k-utilization
    step pin-compare-1k python3 checks/pin_compare.py --def "$placed_1k" --reference checks/pins_1_0.csv --scaled
    step scan-shift-1k make 1k-scan-shift THREADS="$THREADS"
} &
lanes[$!]=flow-1k

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# A lane that ends early leaves its later steps without a status, so it
# counts as a failure of its own.
lost=0
for pid in "${!lanes[@]}"; do
    if ! wait "$pid"; then
        echo "FAIL  lane ${lanes[$pid]} ended early"
        lost=$((lost + 1))
    fi
done

# The scan capture's bad input is the 1.2 netlist of the release lane, and
# it runs on the flow lane's placed netlist, so it waits for both
step scan-capture-bad-input make scan-capture-selftest THREADS="$THREADS"

passed=$(cat "$log"/*.status 2>/dev/null | grep -c '^pass')
failed=$(cat "$log"/*.status 2>/dev/null | grep -c '^FAIL')
failed=$((failed + lost))

for status in "$log"/*.status; do
    grep -q '^FAIL' "$status" || continue
    name=$(basename "$status" .status)
    echo "end of $log/$name.log:"
    tail -25 "$log/$name.log" | sed 's/^/      /'
done

echo "wall time $((SECONDS - start)) s"
echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
