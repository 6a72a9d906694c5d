#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_models.sh    Check the Murphi protocol models
# ----------------------------------------------------------------------------

set -u

case "${1:-}" in
    ""|--planted) ;;
    *) echo "usage: $0 [--planted]" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$root/model/murphi
build_dir=${MODEL_BUILD_DIR:-$root/build/models}
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "run_models: $tool not found" >&2
        exit 2
    fi
done
mkdir -p "$build_dir"

# ---------------------------------------------------------------------------
# Build and run one model; the verifier exits 0 only with no error
# ---------------------------------------------------------------------------

check() {
    local name=$1 source=$2
    local log=$build_dir/$name.log

    if ! rumur --threads "$threads" --output "$build_dir/$name.c" "$source" \
            > "$build_dir/$name.rumur.log" 2>&1; then
        echo "FAIL  $name (model did not translate, see $build_dir/$name.rumur.log)"
        return 1
    fi
    if ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread \
            > "$build_dir/$name.cc.log" 2>&1; then
        echo "FAIL  $name (verifier did not compile)"
        return 1
    fi

    local start=$SECONDS status
    timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1
    status=$?
    local states
    states=$(grep -Eo '[0-9]+ states' "$log" | tail -1)
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
        echo "PASS  $name  ${states:-? states}  $((SECONDS - start)) s"
        return 0
    fi
    if [ "$status" -eq 124 ]; then
        echo "FAIL  $name (time limit of $time_limit s)"
    else
        echo "FAIL  $name  $(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//')"
    fi
    return 1
}

# ---------------------------------------------------------------------------
# Models as written
# ---------------------------------------------------------------------------

passed=0
failed=0
for model in handoff readout; do
    if check "$model" "$source_dir/$model.m"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

# ---------------------------------------------------------------------------
# Planted faults, each of which must be found
# ---------------------------------------------------------------------------

if [ "${1:-}" = "--planted" ]; then
    for entry in handoff:BUG_TOGGLE_BANK handoff:BUG_READ_IN_CLEAR \
                 handoff:BUG_READ_CLEARS_FIRST handoff:BUG_IGNORE_TAKEN \
                 handoff:BUG_LATE_WRITE_CLEAR handoff:BUG_DONE_HOLD \
                 readout:BUG_ASYNC_LANE_CLEAR readout:BUG_ACK_IN_RESET \
                 readout:BUG_KEEP_ENDED; do
        model=${entry%%:*}
        option=${entry#*:}
        variant=$build_dir/${model}_$option.m
        sed "s/^\(  $option *: *\)0;/\11;/" "$source_dir/$model.m" > "$variant"
        if ! grep -q "^  $option *: *1;" "$variant"; then
            echo "FAIL  $model with $option (option not found)"
            failed=$((failed + 1))
            continue
        fi
        # the check must report an error, not run out of time
        if check "${model}_$option" "$variant" > "$build_dir/${model}_$option.result"; then
            echo "FAIL  $model with $option (fault not found)"
            failed=$((failed + 1))
        elif grep -q 'time limit' "$build_dir/${model}_$option.result"; then
            echo "FAIL  $model with $option (time limit)"
            failed=$((failed + 1))
        elif ! grep -q 'error trace for' "$build_dir/${model}_$option.log"; then
            echo "FAIL  $model with $option (no counterexample)"
            failed=$((failed + 1))
        else
            echo "PASS  $model with $option found: $(sed 's/^FAIL  [^ ]*  //' "$build_dir/${model}_$option.result")"
            passed=$((passed + 1))
        fi
    done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
