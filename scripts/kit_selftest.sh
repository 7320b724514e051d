#!/bin/bash
set -euo pipefail

source_platform=${1:-$FLOW_HOME/platforms/asap7}
work=${2:-build/infra/kit}
copy=$work/asap7
setup=${KIT_SETUP:-scripts/kit_setup.sh}

listing() {
    (cd "$copy" && find . \( -type f -o -type l \) -print0 | sort -z | xargs -0 sha256sum)
}

rm -rf "$work"
mkdir -p "$work"
cp -a "$source_platform" "$copy"

# a kit that is already set up gets stand-ins for the views, so the test still sees them go
views="lef/fakeregfile_128x64.lef lib/NLDM/fakeregfile_128x64.lib verilog/fakeregfile_128x64.v"
for view in $views; do
    [ -e "$copy/$view" ] || echo "stand-in for $view" > "$copy/$view"
done
listing > "$work/before.txt"

"$setup" "$copy"
listing > "$work/after_first.txt"

"$setup" "$copy"
listing > "$work/after_second.txt"

printf './%s\n' $views | sort > "$work/expected_removed.txt"
diff "$work/before.txt" "$work/after_first.txt" > "$work/changes.txt" || true
sed -n 's/^< [0-9a-f]*  //p' "$work/changes.txt" | sort > "$work/removed.txt"
added=$(grep -c '^>' "$work/changes.txt" || true)

status=0
if ! cmp -s "$work/removed.txt" "$work/expected_removed.txt"; then
    echo "kit_selftest: FAIL first run removed other files than the three views:"
    diff "$work/expected_removed.txt" "$work/removed.txt" || true
    status=1
fi
if [ "$added" -ne 0 ]; then
    echo "kit_selftest: FAIL first run added or changed $added files"
    status=1
fi
if ! cmp -s "$work/after_first.txt" "$work/after_second.txt"; then
    echo "kit_selftest: FAIL second run changed the platform"
    status=1
fi
before=$(wc -l < "$work/before.txt")
after=$(wc -l < "$work/after_second.txt")
echo "kit_selftest: $before files before, $after after, removed: $(tr '\n' ' ' < "$work/removed.txt")"
[ $status -eq 0 ] && echo "kit_selftest: PASS"
exit $status
