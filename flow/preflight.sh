#!/bin/bash
# PREFLIGHT
# Usage: preflight.sh "STAGES" [MAKEFILE]
# Before any stage runs: every tool and Python module in flow/tools.txt is
# present, and the stage list STAGES (ALL_STAGES of the Makefile, which the
# checks of the stage logs read) names exactly the stages that the Makefile's
# rules run, so that no check reads the log of a stage that the flow no
# longer runs.
set -u
cd "$(dirname "$0")/.."
stages=${1:?usage: preflight.sh STAGES [MAKEFILE]}
makefile=${2:-Makefile}
list=flow/tools.txt
failures=0

if [ ! -s "$list" ]; then
    echo "PREFLIGHT FAIL: $list is missing"
    exit 1
fi
while read -r kind name rest; do
    case "$kind" in
        ''|'#'*) continue ;;
        tool)
            command -v "$name" > /dev/null || { echo "PREFLIGHT FAIL: missing tool $name"; failures=$((failures + 1)); } ;;
        python)
            python3 -c "import $name" 2> /dev/null || { echo "PREFLIGHT FAIL: missing Python module $name (python3 is $(command -v python3))"; failures=$((failures + 1)); } ;;
        *)
            echo "PREFLIGHT FAIL: $list: unparsed line: $kind $name $rest"; failures=$((failures + 1)) ;;
    esac
done < "$list"

# STAGE LIST
rules=$(sed -nE 's/^\s*\$\(call run_stage,.*,([A-Za-z0-9_]+)\)\s*$/\1/p' "$makefile" | sort)
listed=$(tr ' ' '\n' <<< "$stages" | sed '/^$/d' | sort)
if [ -z "$rules" ]; then
    echo "PREFLIGHT FAIL: no stage rule found in $makefile"
    failures=$((failures + 1))
fi
for stage in $(comm -13 <(echo "$rules") <(echo "$listed")); do
    echo "PREFLIGHT FAIL: stage list names $stage, which no rule of $makefile runs"
    failures=$((failures + 1))
done
for stage in $(comm -23 <(echo "$rules") <(echo "$listed")); do
    echo "PREFLIGHT FAIL: $makefile runs stage $stage, which the stage list leaves out"
    failures=$((failures + 1))
done
duplicates=$(tr ' ' '\n' <<< "$stages" | sed '/^$/d' | sort | uniq -d)
if [ -n "$duplicates" ]; then
    echo "PREFLIGHT FAIL: stage list names twice: $duplicates"
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "PREFLIGHT FAIL: $failures missing or inconsistent"
    exit 1
fi
echo "PREFLIGHT PASS: $(grep -cE '^(tool|python) ' "$list") tools and modules present, $(wc -w <<< "$stages") stages listed as the rules run them"
