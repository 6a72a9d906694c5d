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
# Build and run one model; a pass needs exit 0, no error and a state explored
# ---------------------------------------------------------------------------

check() {
    local name=$1 source=$2
    local log=$build_dir/$name.log

    if ! rumur --threads "$threads" --output "$build_dir/$name.c" "$source" < /dev/null \
            > "$build_dir/$name.rumur.log" 2>&1; then
        echo "FAIL  $name (model did not translate, see $build_dir/$name.rumur.log)"
        return 1
    fi
    if ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread \
            > "$build_dir/$name.cc.log" 2>&1; then
        echo "FAIL  $name (verifier did not compile)"
        return 1
    fi

    local start=${EPOCHREALTIME/,/.} status
    timeout "$time_limit" "$build_dir/$name" < /dev/null > "$log" 2>&1
    status=$?
    local end=${EPOCHREALTIME/,/.} seconds states
    seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -1)
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
        if [ "${states:-0}" -gt 0 ]; then
            echo "PASS  $name  $states states  $seconds s"
            return 0
        fi
        echo "FAIL  $name (no state explored)"
        return 1
    fi
    if [ "$status" -eq 124 ]; then
        echo "FAIL  $name (time limit of $time_limit s)"
    else
        echo "FAIL  $name  $(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//')  ${states:-?} states  $seconds s"
    fi
    return 1
}

# Write model:OPTION[=VALUE]+... as its own file with each option set, 1
# where no value is given, and print the variant's name
variant() {
    local entry=$1
    local model=${entry%%:*} settings=${entry#*:}
    local name=${model}_${settings//[+=]/_}
    local file=$build_dir/$name.m options setting option value

    cp "$source_dir/$model.m" "$file"
    IFS=+ read -ra options <<< "$settings"
    for setting in "${options[@]}"; do
        option=${setting%%=*}
        value=1
        if [[ $setting == *=* ]]; then
            value=${setting#*=}
        fi
        sed -i "s/^\(  $option *: *\)[0-9][0-9]*;/\1$value;/" "$file"
        if ! grep -q "^  $option *: *$value;" "$file"; then
            echo "option $option not found in $model.m" >&2
            return 1
        fi
    done
    echo "$name"
}

passed=0
failed=0

# ---------------------------------------------------------------------------
# Self-test: a model that explores no state must fail
# ---------------------------------------------------------------------------

cat > "$build_dir/no_states.m" << 'EOF'
var
  x : boolean;

startstate "power-up"
begin
  x := false;
end;

rule "toggle"
  true
==>
begin
  x := !x;
end;

assume "no state is kept"
  false;
EOF
if result=$(check no_states "$build_dir/no_states.m") ||
        ! grep -q 'no state explored' <<< "$result"; then
    echo "FAIL  self-test, a model with no state was not refused: $result"
    failed=$((failed + 1))
else
    echo "PASS  self-test, a model with no state is refused"
    passed=$((passed + 1))
fi

# ---------------------------------------------------------------------------
# Models as written, and under the options that must also pass
# ---------------------------------------------------------------------------

# A model listed in signoff/pending as model-NAME is a known miss: its
# failure is counted as listed, and a pass fails it as a stale row
pending=$root/signoff/pending
listed=0

for entry in handoff readout push push:PUSHES=1 epoch snapshot snapshot:RELEASE_2_3+HELD_EDGES=3; do
    if [[ $entry != *:* ]]; then
        name=$entry
        source=$source_dir/$entry.m
    elif name=$(variant "$entry"); then
        source=$build_dir/$name.m
    else
        echo "FAIL  $entry (option not found)"
        failed=$((failed + 1))
        continue
    fi
    known=no
    if [ -f "$pending" ] && grep -q "^model-$name " "$pending"; then
        known=yes
    fi
    if result=$(check "$name" "$source"); then
        if [ "$known" = yes ]; then
            echo "FAIL  $name passes, but signoff/pending lists model-$name"
            failed=$((failed + 1))
        else
            echo "$result"
            passed=$((passed + 1))
        fi
    elif [ "$known" = yes ] && ! grep -q 'time limit' <<< "$result" \
            && grep -q 'error trace for' "$build_dir/$name.log"; then
        echo "LISTED ${result#FAIL  }  (signoff/pending: model-$name)"
        listed=$((listed + 1))
    else
        echo "$result"
        failed=$((failed + 1))
    fi
done

# ---------------------------------------------------------------------------
# Planted faults, each of which must be found, and fairness bounds one round
# short, each of which must fail its bound
# ---------------------------------------------------------------------------

# The verifier's threads do not search in a fixed order, so a fault with two
# ways to fail may show either. The runs that give the replay traces name the
# check they must fail, and the two-handshake candidate, whose second
# handshake outlasts the bound, runs with a bound that it cannot reach first.

found() {
    local entry=$1 expected=$2 name
    if ! name=$(variant "$entry"); then
        echo "FAIL  $entry (option not found)"
        return 1
    fi
    # the check must report an error, not run out of time
    if check "$name" "$build_dir/$name.m" > "$build_dir/$name.result"; then
        echo "FAIL  $entry (fault not found)"
        return 1
    elif grep -q 'time limit' "$build_dir/$name.result"; then
        echo "FAIL  $entry (time limit)"
        return 1
    elif ! grep -q 'error trace for' "$build_dir/$name.log"; then
        echo "FAIL  $entry (no counterexample)"
        return 1
    elif [ -n "$expected" ] && ! grep -q -- "$expected" "$build_dir/$name.log"; then
        echo "FAIL  $entry (failed on another check than \"$expected\")"
        return 1
    fi
    echo "PASS  $entry found: $(sed 's/^FAIL  [^ ]*  //' "$build_dir/$name.result")"
}

if [ "${1:-}" = "--planted" ]; then
    idle_shadow='shadow equals CONFIG" failed'
    bound='within the fair rounds'
    declined_hold='declined clear holds no waiting line'
    loop='the loop holds one level change'
    mixed='at most one mixed snapshot'
    old_copy='no copy takes a capture made before'
    mix='a shadow takes a mix'
    pushed='every clear is pushed within the fair rounds'
    while read -r entry expected; do
        if found "$entry" "$expected"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done << EOF
handoff:BUG_TOGGLE_BANK
handoff:BUG_READ_IN_CLEAR
handoff:BUG_READ_CLEARS_FIRST
handoff:BUG_IGNORE_TAKEN
handoff:BUG_LATE_WRITE_CLEAR
handoff:BUG_DONE_HOLD
handoff:BUG_HOLD_DECLINED                                $declined_hold
handoff:BUG_NO_LATE_REQUEST                              $declined_hold
readout:BUG_ASYNC_LANE_CLEAR
readout:BUG_ACK_IN_RESET
readout:BUG_KEEP_ENDED
push:BUG_RELEASE_2_3                                     $mix
push:BUG_RELEASE_2_3+PUSHES=1                            $mix
push:BUG_NO_RESET_CLEAR
push:BUG_NO_RESET_CLEAR+SETTLED_START                    $idle_shadow
push:BUG_SECOND_HANDSHAKE+FAIR_ROUNDS=60
push:BUG_SECOND_HANDSHAKE+SETTLED_START+FAIR_ROUNDS=60   $idle_shadow
push:BUG_ACK_CLEAR_ONLY
push:BUG_ACK_CLEAR_ONLY+SETTLED_START                    $idle_shadow
push:BUG_CLEAR_DROPS_ACK                                 $idle_shadow
snapshot:RELEASE_2_3                                     $loop
snapshot:RELEASE_2_3+BUG_REQ_RESET_LOW+HELD_EDGES=3
snapshot:RELEASE_2_3+BUG_SYNC_KEPT+HELD_EDGES=3
snapshot:BUG_ACK_CLEARED                                 $loop
snapshot:BUG_RING_CLEARS                                 $loop
snapshot:BUG_NO_LOOP_SET                                 $loop
snapshot:RELEASE_2_4+BUG_NO_LOOP_SET+OWN_EDGES=3         $mixed
snapshot:RELEASE_2_4                                     $old_copy
push:FAIR_ROUNDS=20                                      $bound
snapshot:FAIR_ROUNDS=19                                  $bound
snapshot:RELEASE_2_3+FAIR_ROUNDS=17+HELD_EDGES=3         $bound
epoch:BUG_EPOCH_PULSE                                    $pushed
epoch:BUG_EPOCH_TOGGLE                                   $pushed
push:FAIR_ROUNDS=22                                      $bound
push:PUSHES=1+FAIR_ROUNDS=22                             $bound
epoch:FAIR_ROUNDS=22                                     $pushed
EOF
fi

echo "$passed passed, $listed listed, $failed failed"
[ "$failed" -eq 0 ]
