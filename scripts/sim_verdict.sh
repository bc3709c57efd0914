#!/bin/bash
# Simulation verdict

set -uo pipefail
name=$1
log=$2
status=$3

# Pass on a clean exit whose last line is the testbench's own PASS
last=$(grep -v '^\s*$' "$log" 2>/dev/null | tail -n 1)
if [ "$status" -eq 0 ] && [[ "$last" == "$name: PASS"* ]]; then
    exit 0
fi
echo "$name: FAIL, the simulation ended with status $status and without a PASS line (log $log)"
exit 1
