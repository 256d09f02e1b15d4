#!/bin/bash
set -u

kit=${1:-build/kit}
design_dir=${2:-build/maroon_dpd}
stages=${3:-1_synth 2_scan 3_floorplan 4_pdn 5_place}
signoff_dir=${4:-}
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
for stage in $stages; do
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

# FINAL VIEWS
# The GDS is binary, so its structure names are searched as text.
if [[ " $stages " == *" 8_finish "* ]]; then
    for view in 8_final.v 8_final.def 8_final.gds; do
        if [ ! -s "$design_dir/$view" ]; then
            echo "FAIL final view $design_dir/$view is missing"
            failures=$((failures + 1))
        elif grep -aqE "$pattern" "$design_dir/$view"; then
            echo "FAIL final view $design_dir/$view names the 512x32 macro"
            failures=$((failures + 1))
        fi
    done
fi

# SIGN-OFF RUN
if [ -n "$signoff_dir" ]; then
    if [ ! -s "$signoff_dir/report.json" ]; then
        echo "FAIL sign-off run $signoff_dir has no report"
        failures=$((failures + 1))
    fi
    # The faults folder holds the planted bad inputs of the own checks, two
    # of which name the 512x32 macro on purpose ([[fault]] in the sign-off
    # configuration), so it is left out.
    found=$(grep -rlIE --exclude-dir=faults "$pattern" "$signoff_dir" 2>/dev/null | head -5)
    if [ -n "$found" ]; then
        echo "FAIL sign-off files name the 512x32 macro: $found"
        failures=$((failures + 1))
    fi
fi

if [ "$failures" -ne 0 ]; then
    echo "check_no_512: FAIL ($failures)"
    exit 1
fi
echo "check_no_512: PASS"
