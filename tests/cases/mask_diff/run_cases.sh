#!/usr/bin/env bash
# Mask comparison on its cases
#
# Writes the changed copies of SOURCE with make_cases.py and runs scripts/mask_diff.py on each pair. Every case must
# end with its exit status and print its lines below, and the script fails on the first case that does not.
# Usage: PYTHON_EXE=... tests/cases/mask_diff/run_cases.sh SOURCE.gds OUT_FOLDER

set -u
cd "$(dirname "$0")/../../.."
python=${PYTHON_EXE:-python3}
source=$1
out=$2
metals="Metal1 Via1 Metal2 Via2 Metal3"

# Name, base, stepping, options, exit status and the lines it must print
expected="identical|$source|$source||0|^mask_diff: no mask changed$
activ_moved|$source|$out/activ_moved.gds|--allowed $metals|1|^mask_diff: changed masks: Activ$|^mask_diff: FAIL, masks changed outside the allowed list: Activ$
metal2_moved|$source|$out/metal2_moved.gds|--allowed $metals|0|^mask_diff: changed masks: Metal2$|^mask_diff: every changed mask is allowed
tm2_moved|$out/tm2_base.gds|$out/tm2_moved.gds|--allowed $metals|1|^mask_diff: changed masks: TopMetal2$|^mask_diff: FAIL, masks changed outside the allowed list: TopMetal2$
tm2_added|$source|$out/tm2_base.gds|--allowed $metals|1|^134 .*only in stepping: 134/0|^mask_diff: changed masks: TopMetal2$
truncated|$source|$out/truncated.gds||2|^mask_diff: ERROR, cannot read the stepping GDS
no_top|$source|$source|--top no_such_cell|2|^mask_diff: ERROR, no cell no_such_cell in"

mkdir -p "$out"
$python tests/cases/mask_diff/make_cases.py "$source" "$out" || exit 1

while IFS='|' read -r name base stepping options status lines; do
    log=$out/$name.log
    echo "run_cases: $name"
    began=$(date +%s)
    # shellcheck disable=SC2086
    $python scripts/mask_diff.py "$base" "$stepping" $options --json "$out/$name.json" > "$log" 2>&1 < /dev/null
    result=$?
    grep -E "^mask_diff: (changed masks|no mask|FAIL|ERROR|every)" "$log" | sed 's/^/    /'
    echo "    exit status $result in $(($(date +%s) - began)) s"
    if [ "$result" -ne "$status" ]; then
        echo "run_cases: FAIL, $name ends with exit status $result, expected $status (see $log)"
        exit 1
    fi
    IFS='|' read -ra patterns <<< "$lines"
    for pattern in "${patterns[@]}"; do
        if ! grep -qE "$pattern" "$log"; then
            echo "run_cases: FAIL, $name does not print a line matching '$pattern' (see $log)"
            exit 1
        fi
    done
done <<< "$expected"

echo "run_cases: every case gives its masks and exit status, as it must"
