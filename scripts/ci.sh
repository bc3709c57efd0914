#!/bin/bash
# Continuous integration steps

cd "$(dirname "$0")/.."
lanes=build/ci_lanes
rm -rf "$lanes" build/ci_summary.txt
mkdir -p "$lanes"
run="make --no-print-directory"

# Run the steps of one lane in order, each given as "name|command"
# A step's output goes to the lane's log, and its result to the console and to the lane's result file.
run_lane() {
    local lane=$1
    shift
    local entry name start status
    for entry in "$@"; do
        name=${entry%%|*}
        start=$SECONDS
        echo "ci: $name" >> "$lanes/$lane.log"
        if (eval "${entry#*|}") < /dev/null >> "$lanes/$lane.log" 2>&1; then
            status=passed
        else
            status=FAILED
        fi
        echo "ci: $name $status in $((SECONDS - start)) s" >> "$lanes/$lane.log"
        echo "ci: [$lane] $name $status in $((SECONDS - start)) s"
        printf '%s\t%d\t%d\t%s\n' "$status" "$start" "$((SECONDS - start))" "$name" >> "$lanes/$lane.results"
    done
}

# Start a lane in the background, and wait for it when the lanes go one after another
declare -A lane_pid
lane_order=()
side_by_side=1

start_lane() {
    local lane=$1
    shift
    lane_order+=("$lane")
    printf '%s\n' "${@%%|*}" > "$lanes/$lane.steps"
    touch "$lanes/$lane.results"
    echo "ci: lane $lane starts with $# steps"
    run_lane "$lane" "$@" &
    lane_pid[$lane]=$!
    [ "$side_by_side" -eq 1 ] || wait "$!"
}

wait_lanes() {
    local lane
    for lane in "$@"; do
        wait "${lane_pid[$lane]}"
    done
}

# Prelude
# Several lanes make targets that depend on revision A's placed layout and on revision C's patched RTL and
# testbench. Two make runs that find such a target missing would both build it into the same folder, so these are
# built here, before the lanes start.
prelude=(
    "tool versions|$run versions"
    "revision B configuration|signoff validate signoff/dsrc_revb.toml"
    "revision C configuration|signoff validate signoff/dsrc_revc.toml"
    "revision C's patched RTL, testbench and model|$run revc-rtl revc-bench"
    "revision D and D1 configurations|signoff validate signoff/dsrc_revd.toml && signoff validate signoff/dsrc_revd1.toml"
    "revision D1's patched RTL, testbench and model|$run revd1-rtl revd1-bench"
    "flow through global placement|$run place"
)
start_lane prelude "${prelude[@]}"
wait_lanes prelude

# Run the lanes one after another if the prelude failed, since the lanes would then race to build what it lacks
if grep -q FAILED "$lanes/prelude.results"; then
    echo "ci: the prelude failed, so the lanes run one after another"
    side_by_side=0
fi

# Revisions A to D1 after placement, on layout and synthesis scripts of 8 threads
layout=(
    "revision A routed and streamed|$run gds"
    "clock report with a late west link register|$run test-clock-report"
    "revision B from revision A's layout|$run revb"
    "revision B against revision A|$run compare-revb"
    "comparison with a moved memory and a shifted pin|$run test-compare-revb"
    "revision B's netlist against revision A's|$run equiv-revb"
    "netlist equivalence with a changed gate|$run test-equiv-revb"
    "no TopMetal2 in either GDS|$run check-tm2 check-tm2-revb"
    "TopMetal2 check on an added shape|$run test-check-tm2"
    "revision C as an ECO on revision B's layout|$run revc"
    "revision C against revision B|$run compare-revc"
    "comparison with a moved memory, a moved pin and stray cells|$run test-compare-revc"
    "revision C's netlist against the patched RTL|$run equiv-revc"
    "equivalence with a changed ECO gate|$run test-equiv-revc"
    "scan shift through revision C's chains|$run scan-shift-revc"
    "no TopMetal2 in revision C's GDS|$run check-tm2-revc"
    "revision D, spares in revision C's fill|$run revd"
    "spares by kind and their distance from every unit|$run spare-report-revd"
    "spare report on a removed cluster, an open input, a crowded tie net and a cut DEF|$run test-spare-report"
    "revision D against revision C|$run compare-revd"
    "revision D1 as a metal fix on revision D's spares|$run revd1"
    "revision D1 against revision D|$run compare-revd1"
    "revision D1's netlist against its patched RTL|$run equiv-revd1"
    "masks that revision D1 changes|$run mask-diff-revd1"
    "scan shift through revision D1's chains|$run scan-shift-revd1"
)

# Speed grade through routing, then revision A's checks of its placed layout, which fit in this lane's time
grade=(
    "speed grade lock and design file|make --no-print-directory design-160 && signoff run signoff/dsrc_160.toml --only lock,design --out build/signoff/lock_160"
    "speed grade through global placement|$run place-160"
    "early sign-off on the speed grade's placed layout|$run early-160"
    "equivalence of the speed grade's placed netlist|$run equiv-160"
    "speed grade routed and streamed|$run g160-gds"
    "placed layout picture|$run picture"
    "equivalence of the placed netlist|$run equiv"
    "early sign-off on the placed layout|$run early"
    "floorplan and scan targets|$run check-floorplan"
    "floorplan check on a high side pin|$run test-check-floorplan"
    "scan shift through every chain|$run scan-shift"
    "scan shift with the clock gates off scan_en|$run test-scan-shift"
    "scan chain trace with an inverter in a chain|$run test-scan-inverter"
)

# Compact derivative and its low-power spin through global placement, with their own checks of the placed layouts
compact=(
    "compact derivative's configuration|signoff validate signoff/dsrc_compact.toml"
    "compact derivative through global placement|$run place-compact"
    "early sign-off on the compact derivative's placed layout|$run early-compact"
    "equivalence of the compact derivative's placed netlist|$run equiv-compact-place"
    "compact derivative's floorplan and scan targets|$run check-floorplan-compact CMP_CHECK_STAGE=place"
    "floorplan check on the compact derivative under 65%|$run test-check-floorplan-compact"
    "low-power spin's configuration and design file|signoff validate signoff/dsrc_compact_lp.toml && $run design-lp"
    "low-power spin through global placement|$run lp-place"
    "early sign-off on the spin's placed layout|$run early-lp"
    "equivalence of the spin's placed netlist, with the gating hints|$run equiv-lp-place"
    "spin's die, core, pins and scan targets against the compact derivative|$run check-floorplan-compact-lp LP_CHECK_STAGE=place"
    "floorplan check on the spin with a moved pin|$run test-check-floorplan-compact-lp"
)

# Model, and the four-state checks that read its vectors
model=(
    "model self-test and vectors|$run model"
    "unknown outputs after reset|$run xcheck"
    "unknown outputs with out_valid out of reset|$run test-xcheck"
)

start_lane layout "${layout[@]}"
start_lane grade "${grade[@]}"
start_lane compact "${compact[@]}"
start_lane model "${model[@]}"

# Testbenches, each through sign-off with 4 jobs
# They start after the model, which rewrites the vectors under tests/cases that both benches read.
wait_lanes model
start_lane bench "testbench through sign-off|$run bench"
revc_bench=(
    "patched model and the revision C case|$run model-revc"
    "patched testbench on the patched RTL|$run bench-revc"
    "unknown outputs of the patched RTL|$run xcheck-revc"
    "unknown outputs with the channel flags out of reset|$run test-xcheck-revc"
)
start_lane bench-revc "${revc_bench[@]}"
revd1_bench=(
    "patched model and the revision D1 case|$run model-revd1"
    "revision D1's patched testbench on its RTL|$run bench-revd1"
    "testbench on the spin's patched RTL|$run bench-lp"
    "unknown outputs of the spin's patched RTL|$run xcheck-lp"
)
start_lane bench-revd1 "${revd1_bench[@]}"

# Mask list cases on revision A's GDS, which the layout lane streams first, once the grade lane has ended
wait_lanes grade
start_lane masks "mask list on a moved base shape, a moved wire and moved and added TopMetal2 shapes|$run mask-diff-cases"

# Hand-off views and the grade comparison, once all six layouts are routed
# Each view is written by a session of 4 threads, so 3 jobs keep the lane at 12 threads.
wait_lanes layout
handoff=(
    "speed grade's outline, pins and memories against revision A's|$run compare-160"
    "grade comparison with a moved pin, a pin on another layer, a narrower die and a moved memory|$run test-compare-160"
    "hand-off views of the five revisions and the speed grade|$run -j 3 handoff-views handoff-revb handoff-revc handoff-160 handoff-revd handoff-revd1"
    "view check on bad views|$run test-check-views"
)
start_lane handoff "${handoff[@]}"
wait_lanes bench bench-revc bench-revd1 handoff masks compact

# Print each lane's log
for lane in "${lane_order[@]}"; do
    echo
    echo "ci: ===== log of lane $lane ($lanes/$lane.log) ====="
    cat "$lanes/$lane.log" 2> /dev/null
done

# Tabulate every step, and count a step that its lane never reported as failed
passed=0
failed=0
lane_times=()
echo
printf 'ci: %-11s %7s %7s  %-7s %s\n' lane start seconds result step
for lane in "${lane_order[@]}"; do
    reported=0
    first=
    last=0
    while IFS=$'\t' read -r status start seconds name; do
        reported=$((reported + 1))
        first=${first:-$start}
        last=$((start + seconds))
        if [ "$status" = passed ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
        printf 'ci: %-11s %7d %7d  %-7s %s\n' "$lane" "$start" "$seconds" "$status" "$name"
    done < "$lanes/$lane.results"
    while IFS= read -r name; do
        failed=$((failed + 1))
        printf 'ci: %-11s %7s %7s  %-7s %s\n' "$lane" - - "NOT RUN" "$name (the lane ended without its result)"
    done < <(tail -n +$((reported + 1)) "$lanes/$lane.steps")
    lane_times+=("ci: lane $lane ran from ${first:-0} s to $last s")
done
printf '%s\n' "${lane_times[@]}"
echo "ci: wall time $SECONDS s"

echo "$passed passed, $failed failed" | tee build/ci_summary.txt
[ "$failed" -eq 0 ]
