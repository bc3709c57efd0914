#!/usr/bin/env bash
# Revision D1 testbench on the broken RTL copies
#
# Runs the D1 testbench on every copy that make_bad_copies.py writes and fails unless each copy fails the checks
# named for it below. COPY is the folder of the patched tb/ with a tests link, as make revd1-bench builds it in
# build/flow/revd1. The copies listed as missed must pass every run, and the script says so.
# Usage: tests/cases/revd1_bad/run_bad_copies.sh COPY OUT_FOLDER

set -u
cd "$(dirname "$0")/../../.."
copy=$(realpath "$1")
out=$2

# Copy, run and the start of the failure it must show
expected="bad_start_keeps_channels:start_clears:OVERLOAD reads a9 4 clk_ring cycles after CTRL.run = 1
bad_start_keeps_channels:start_clears:core flags after a cycle with start 1
bad_start_keeps_status:start_clears:STATUS reads 06 8 clk_ring cycles after CTRL.run = 1
bad_start_keeps_status:start_clears:core flags after a cycle with start 1
bad_start_clears_frame_error:start_clears:STATUS reads 00 8 clk_ring cycles after CTRL.run = 1
bad_start_late:start_clears:core flags after a cycle with start 1
bad_start_in_clear_cycle:start_clears:a start takes effect in the cycle of a flag clear
bad_revision_01:ring:REVISION: register 07 reads 01, expected 02
bad_revision_01:start_clears:REVISION: register 07 reads 01, expected 02
revision_c:ring:REVISION: register 07 reads 01, expected 02
revision_c:start_clears:OVERLOAD reads a9 4 clk_ring cycles after CTRL.run = 1"

# Copies that no run can reject, with the reason
missed="bad_start_wins:no clamp event can fall in the cycle of a start"

python3 tests/cases/revd1_bad/make_bad_copies.py build/flow/revd1/rtl build/flow/revc/rtl "$out" || exit 1

# Build and run the testbench on one copy
run_copy() {
    local folder=$out/$1
    ln -sfn "$copy/tb" "$folder/tb"
    [ -e "$folder/tests" ] || ln -s "$(realpath tests)" "$folder/tests"
    echo "run_bad_copies: $1"
    BENCH_BUILD=$(realpath "$folder")/bench "$folder/tb/run_bench.sh" > "$folder/bench.log" 2>&1
    grep -E "^run_bench: test=|^[0-9]+ passed" "$folder/bench.log" | grep -E "FAIL|passed" | sed 's/^/    /'
}

missed_checks=0
for name in $(echo "$expected" | cut -d: -f1 | uniq); do
    run_copy "$name"
    while IFS=: read -r case run message; do
        [ "$case" = "$name" ] || continue
        log=$out/$name/bench/test_${run}-seed_*.log
        # shellcheck disable=SC2086
        if grep -hF "BENCH FAIL" $log | grep -F "$message" | head -1 | sed 's/^/    /' | grep .; then
            continue
        fi
        echo "run_bad_copies: FAIL, $name passes the $run check that must reject it ($message)"
        missed_checks=$((missed_checks + 1))
    done <<< "$expected"
done

unexpected=0
while IFS=: read -r name reason; do
    run_copy "$name"
    if grep -qE "^[0-9]+ passed, 0 failed" "$out/$name/bench.log"; then
        echo "run_bad_copies: $name passes every run, a listed miss: $reason"
    else
        echo "run_bad_copies: FAIL, $name is listed as missed but fails a run, so the list is out of date"
        unexpected=$((unexpected + 1))
    fi
done <<< "$missed"

if [ $missed_checks -eq 0 ] && [ $unexpected -eq 0 ]; then
    echo "run_bad_copies: every broken copy fails its checks, and the listed misses pass, as they must"
else
    echo "run_bad_copies: FAIL, $missed_checks checks passed a broken copy and $unexpected listed misses failed"
    exit 1
fi
