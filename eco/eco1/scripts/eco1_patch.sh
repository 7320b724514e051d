#!/bin/sh
# Writes the ECO 1 patch from an edited copy of the patched sources. The
# copy's own generators rewrite its cases first, so the cases hunks are
# exactly what they give.
set -eu

tree=${1:?usage: eco1_patch.sh TREE WORK OUTPUT}
work=${2:?usage: eco1_patch.sh TREE WORK OUTPUT}
output=${3:?usage: eco1_patch.sh TREE WORK OUTPUT}
trees="rtl model tb tests sim"

rm -rf "$work"
mkdir -p "$work/a" "$work/b" "$work/check"
for dir in $trees; do
    test -d "$tree/$dir" || { echo "eco1-patch: $tree/$dir is missing"; exit 1; }
    cp -r "$dir" "$work/a/"
    cp -r "$dir" "$work/check/"
    cp -r "$tree/$dir" "$work/b/"
done

python3 "$work/b/model/gen_cases.py" "$work/b/tests/cases" > /dev/null
python3 "$work/b/model/gen_top_cases.py" "$work/b/tests/cases" > /dev/null

# diff exits 1 when the trees differ, and the labels keep no dates. The
# make fragments under tests/ run the ECO from the checkout, so a copy's
# older fragment never goes into the patch.
status=0
(cd "$work" && LC_ALL=C diff -ruN -x __pycache__ -x '*.mk' a b) > "$work/raw.patch" || status=$?
test $status -eq 1 || { echo "eco1-patch: diff exit $status"; exit 1; }
sed -e '/^diff -ruN /d' -e 's/^\(---\|+++\) \([^	]*\)	.*$/\1 \2/' "$work/raw.patch" > "$work/eco1.patch"

# the patch must rebuild the copy exactly
patch -p1 --no-backup-if-mismatch --forward -s -d "$work/check" < "$work/eco1.patch"
LC_ALL=C diff -r -x __pycache__ -x '*.mk' "$work/b" "$work/check" > /dev/null || { echo "eco1-patch: the patch does not rebuild $tree"; exit 1; }

cp "$work/eco1.patch" "$output"
echo "eco1-patch: $output from $tree, $(grep -c '^+++ ' "$output") files"
