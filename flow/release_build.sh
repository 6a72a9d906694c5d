#!/bin/sh
# ----------------------------------------------------------------------
# release_build.sh    Build a released design from its own commit
# ----------------------------------------------------------------------
#
# Usage: flow/release_build.sh NAME COMMIT STEP...
#
# Checks out COMMIT as a clean worktree in build/releases/NAME (once) and
# runs each STEP there with that commit's own Makefile and scripts:
#
#   gds          make gds, the flow's layout of that commit
#   parasitics   the sign-off command's extraction of that layout alone,
#                which the 1.1 ECO starts from
#   parasitics-140
#                the same at 140 MHz, which the 2.0 hand-off takes
#   eco          make eco, the 1.1 ECO's layout
#   eco-parasitics
#                the sign-off command's extraction of the ECO's layout
#                alone, which the 1.1 hand-off takes
#   metal        make metal, the metal change of 1.3, 2.1 or 2.3, which
#                builds its 1.2, 2.0 or 2.2 base in a worktree of its own
#                inside this one
#   metal-parasitics
#                the sign-off command's extraction of the metal change's
#                layout alone, which the 1.3 hand-off takes
#   metal-parasitics-140
#                the same at 140 MHz, which the 2.1 and 2.3 hand-offs take
#   handoff      make handoff at that commit
#   handoff-1.0  make handoff-1.0 at that commit
#   1k-gds       make 1k-gds, derivative 1K's layout in build/flow-1k
#   1k-parasitics
#                the sign-off command's extraction of the 1K layout alone,
#                which its hand-off takes
#   1k-handoff   make handoff-1k at that commit
#
# and closes with the sha256 of each final DEF that the worktree holds.
# It stops on the first failure, or when the worktree is not at COMMIT or
# holds changes.

set -eu

if [ $# -lt 3 ]; then
    echo "usage: $0 NAME COMMIT STEP..." >&2
    exit 2
fi
name=$1
commit=$(git rev-parse --verify "$2^{commit}")
shift 2
dir=build/releases/$name
threads=${THREADS:-4}

mkdir -p build/releases
if [ ! -e "$dir/.git" ]; then
    git worktree add --detach "$dir" "$commit"
fi
head=$(git -C "$dir" rev-parse HEAD)
if [ "$head" != "$commit" ]; then
    echo "FAIL: $dir is at $head, not $commit" >&2
    exit 1
fi
if [ -n "$(git -C "$dir" status --porcelain --untracked-files=no)" ]; then
    echo "FAIL: $dir holds changes to tracked files" >&2
    exit 1
fi

for step in "$@"; do
    echo "== $name at $commit: $step"
    case $step in
        gds|eco|metal|handoff|handoff-1.0|1k-gds)
            make -C "$dir" --no-print-directory THREADS="$threads" "$step" ;;
        1k-handoff)
            make -C "$dir" --no-print-directory THREADS="$threads" handoff-1k ;;
        parasitics)
            (cd "$dir" && signoff run signoff/slvsec_tx.toml --only parasitics -j "$threads") ;;
        parasitics-140)
            (cd "$dir" && signoff run signoff/slvsec_tx-140.toml --only parasitics -j "$threads") ;;
        eco-parasitics)
            (cd "$dir" && signoff run signoff/slvsec_tx-lane_invert.toml --only parasitics -j "$threads") ;;
        metal-parasitics)
            (cd "$dir" && signoff run signoff/slvsec_tx-metal.toml --only parasitics \
                --out build/signoff/slvsec_tx-metal -j "$threads") ;;
        metal-parasitics-140)
            (cd "$dir" && signoff run signoff/slvsec_tx-metal-140.toml --only parasitics \
                --out build/signoff/slvsec_tx-metal-140 -j "$threads") ;;
        final-netlist)
            make -C "$dir" --no-print-directory THREADS="$threads" build/netcheck/final/slvsec_tx.v ;;
        1k-parasitics)
            (cd "$dir" && signoff run signoff/slvsec_tx-1k.toml --only parasitics -j "$threads") ;;
        *)
            echo "unknown step: $step" >&2
            exit 2 ;;
    esac
done

for def in "$dir"/build/flow/final/slvsec_tx.def "$dir"/build/lane_invert/final/slvsec_tx.def \
           "$dir"/build/metal/final/slvsec_tx.def "$dir"/build/flow-1k/final/slvsec_tx.def; do
    if [ -f "$def" ]; then
        printf '%s  %s\n' "$(sha256sum < "$def" | cut -d' ' -f1)" "${def#"$dir"/}"
    fi
done
