#!/bin/bash
# ECO STAGE IN SESSIONS OF ITS OWN
# Usage: eco_attempts.sh SCRIPT LIST OPENROAD-COMMAND...
# Runs SCRIPT (flow/eco.tcl or flow/eco_route.tcl) with the OpenROAD command
# given, in a new session for each attempt; LIST is a file in the reports
# folder that this script empties first. Status 3 of an attempt means that
# it stopped on a known tool error and has added the net named there to
# LIST, which the next attempt reads (flow/eco.tcl: RSZ-0074, nets kept out
# of the repair; flow/eco_route.tcl: DRT-1231, nets given new wires). Each
# attempt starts from the same database, so the attempts repeat exactly.
# Any other failing status, or eight attempts, fail the stage.
set -u
if [ $# -lt 3 ]; then
    echo "eco_attempts.sh: usage: eco_attempts.sh SCRIPT LIST OPENROAD-COMMAND..." >&2
    exit 1
fi
script=$1
list=$2
shift 2
reports=$DESIGN_DIR/reports
mkdir -p "$reports"
: > "$reports/$list"
for attempt in 1 2 3 4 5 6 7 8; do
    status=0
    ECO_ATTEMPT=$attempt "$@" "$script" || status=$?
    case $status in
        0) exit 0 ;;
        3) echo "eco_attempts.sh: $script attempt $attempt stopped on a listed tool error, next attempt" ;;
        *) echo "eco_attempts.sh: $script attempt $attempt failed with status $status" >&2; exit 1 ;;
    esac
done
echo "eco_attempts.sh: $script stopped eight times" >&2
exit 1
