#!/bin/bash
# Writes the release candidate's tree: a copy of this tree (or, with a third
# argument, the tree already at DIR) in which the renewed testbenches and the
# design descriptions and pending list that go with them take the place of
# the locked copies. In that tree the sign-off's lock item fails until the
# lock takes the two testbenches; every other item is meant to pass.
#   scripts/candidate_tree.sh SRC DIR        copy SRC (without build/ and .git) to DIR, then overlay
#   scripts/candidate_tree.sh SRC DIR inplace overlay DIR as it is (a clean clone)
set -euo pipefail
src=$1
dir=$2
mode=${3:-copy}

# renewed file -> the path it takes in the candidate
overlay=(
    "tb/proposed/dmp_part_tb.sv tb/dmp_part_tb.sv"
    "tb/proposed/reset_x_tb.sv tb/reset_x_tb.sv"
    "designs/proposed/dmp_part.json designs/dmp_part.json"
    "designs/proposed/dmp_part_1200.json designs/dmp_part_1200.json"
    "signoff/proposed/pending signoff/pending"
)

if [ "$mode" = copy ]; then
    rm -rf "$dir"
    mkdir -p "$dir"
    for entry in "$src"/* "$src"/.[!.]*; do
        [ -e "$entry" ] || continue
        case $(basename "$entry") in
            build|.git) ;;
            *) cp -a "$entry" "$dir"/ ;;
        esac
    done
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
