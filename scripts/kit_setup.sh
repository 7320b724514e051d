#!/bin/bash
set -euo pipefail

platform=${1:-${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}}
withdrawn=(
    lef/fakeregfile_128x64.lef
    lib/NLDM/fakeregfile_128x64.lib
    verilog/fakeregfile_128x64.v
)

if [ ! -f "$platform/lef/asap7_tech_1x_201209.lef" ]; then
    echo "kit_setup: $platform is not an asap7 platform" >&2
    exit 1
fi

for view in "${withdrawn[@]}"; do
    if [ -e "$platform/$view" ]; then
        rm -f -- "$platform/$view"
        echo "kit_setup: removed $view"
    else
        echo "kit_setup: $view already absent"
    fi
done

# a view left anywhere else in the platform means the kit layout has changed
left=$(find "$platform" -name 'fakeregfile_128x64.*')
if [ -n "$left" ]; then
    echo "kit_setup: withdrawn views remain:" >&2
    echo "$left" >&2
    exit 1
fi
