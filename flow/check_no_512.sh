#!/bin/bash
set -u

kit=${1:-build/kit}
design_dir=${2:-build/maroon_dpd}
pattern='32x512|2kbyte_1rw1r'
failures=0

# PLATFORM
if [ ! -d "$kit/sram" ] || [ ! -d "$kit/platform" ]; then
    echo "FAIL platform $kit is not built"
    failures=$((failures + 1))
fi
found=$(find "$kit" -regextype egrep -iregex ".*($pattern).*" | head -5)
if [ -n "$found" ]; then
    echo "FAIL platform holds 512x32 views: $found"
    failures=$((failures + 1))
fi
found=$(grep -rlIE "$pattern" "$kit" | head -5)
if [ -n "$found" ]; then
    echo "FAIL platform files name the 512x32 macro: $found"
    failures=$((failures + 1))
fi

# STAGE SCRIPTS
# The kit set-up names the macro only to delete it, so it is left out here.
found=$(grep -lE "$pattern" flow/*.tcl flow/*.script constraints/*.sdc Makefile design.json)
if [ -n "$found" ]; then
    echo "FAIL stage scripts name the 512x32 macro: $found"
    failures=$((failures + 1))
fi

# STAGE LOGS AND RESULTS
for stage in 1_synth 2_scan 3_floorplan 4_pdn 5_place; do
    if [ ! -s "$design_dir/logs/$stage.log" ]; then
        echo "FAIL stage log $design_dir/logs/$stage.log is missing"
        failures=$((failures + 1))
    fi
done
found=$(grep -rlIE "$pattern" "$design_dir/logs" "$design_dir/1_synth.v" "$design_dir/reports" 2>/dev/null | head -5)
if [ -n "$found" ]; then
    echo "FAIL stage logs name the 512x32 macro: $found"
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "check_no_512: FAIL ($failures)"
    exit 1
fi
echo "check_no_512: PASS"
