#!/bin/bash
# Writes the candidate's tree: a copy of this tree (or, with a third argument,
# the tree already at DIR) in which the proposed testbenches and their design
# descriptions take the place of the locked copies. The copy's build folder is
# a link to this tree's, so the gate-level runs read its netlists. In that
# tree the sign-off's lock item fails until the lock takes the proposed
# copies; every other item is meant to pass.
#   scripts/candidate_tree.sh SRC DIR         copy SRC (without build/ and .git) to DIR, then overlay
#   scripts/candidate_tree.sh SRC DIR inplace overlay DIR as it is (a clean clone)
set -euo pipefail
src=$1
dir=$2
mode=${3:-copy}

# proposed file -> the path it takes in the candidate
overlay=(
    "tb/proposed/dmp_top_tb.sv tb/dmp_top_tb.sv"
    "designs/proposed/dmp_top.json designs/dmp_top.json"
    "designs/proposed/dmp_top_1200.json designs/dmp_top_1200.json"
)

if [ "$mode" = copy ]; then
    build=$(realpath -m "$src/build")
    rm -rf "$dir"
    mkdir -p "$dir"
    for entry in "$src"/* "$src"/.[!.]*; do
        [ -e "$entry" ] || continue
        case $(basename "$entry") in
            build|.git) ;;
            *) cp -a "$entry" "$dir"/ ;;
        esac
    done
    mkdir -p "$build"
    ln -s "$build" "$dir/build"
elif [ "$mode" != inplace ]; then
    echo "candidate_tree: unknown mode $mode" >&2
    exit 2
fi

for pair in "${overlay[@]}"; do
    set -- $pair
    if [ ! -f "$dir/$1" ]; then
        echo "candidate_tree: FAIL no $1 in $dir" >&2
        exit 1
    fi
    cp "$dir/$1" "$dir/$2"
    echo "candidate_tree: $2 from $1"
done
