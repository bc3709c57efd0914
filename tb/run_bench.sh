#!/usr/bin/env bash
# Build the testbench with Verilator and run every line of tb/runs.txt

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=7.272

# Design files, or a netlist given in RTL_FILES
# The internal checks find their cells by the RTL's instance names, so they run on the RTL alone.
if [ -n "${RTL_FILES:-}" ]; then
    design=$RTL_FILES
    internal=
else
    design=$(ls rtl/*.v)
    internal=tb/bench_internal.sv
fi
models="$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        tb/models/sg13g2_slgcp_1.v"

# Build
mkdir -p $build
echo "run_bench: building in $build"
start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module tb_dsrc -Itb -DFUNCTIONAL --timescale 1ns/1ps \
        -Mdir $build/obj -o tb_dsrc \
        tb/tb_dsrc.sv $internal $design $models > $build/build.log 2>&1; then
    grep -E '%Error' $build/build.log | head -20
    echo "run_bench: build failed, see $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "run_bench: built in $(printf '%.0f' "$(echo "$(date +%s.%N) - $start" | bc)") s"

# Run each line of the run list
passed=0
failed=0
total=0
while IFS= read -r line || [ -n "$line" ]; do
    case "$line" in
        ''|'#'*) continue ;;
    esac
    name=$(echo "$line" | sed -e 's/^+//' -e 's/ +/,/g')
    log=$build/$(echo "$name" | tr '=,' '_-').log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    $build/obj/tb_dsrc $line +period_ns=$period_ns > "$log" 2>&1 < /dev/null
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
            ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        verdict=FAIL
    fi
    printf 'run_bench: %-30s %s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    if [ $verdict = FAIL ]; then
        grep -E 'BENCH FAIL|%Error|Assertion' "$log" | head -5 | sed 's/^/    /'
    fi
done < tb/runs.txt

echo "run_bench: all runs took $(printf '%.1f' "$total") s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
