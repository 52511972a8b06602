#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_steps.sh : landing checks, one verdict line each
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci/steps

# The steps run in lanes side by side, and the lanes' thread counts add up
# to the machine's 15 cores. Steps on one build folder stay in one lane, in
# order, because two make calls on one folder both rewrite its stamps.
BENCH_CORES=4
BLOCK_THREADS=4
GRADE_THREADS=3

# every step, in the order of the summary
steps="model signoff_bench four_state flow equivalence signoff_early floorplan base_eco signoff_stack_early
       grade_flow grade_signoff_early grade_stack_early signoff_1200_bench"

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    local verdict=fail
    {
        echo "=== $name: $*"
        if "$@" > "$log" 2>&1; then
            verdict=pass
            echo "--- $name: pass ($((SECONDS - start)) s)"
            grep -E '^(SIGNOFF|PASS|FAIL|EQUIV|figures)' "$log" | tail -n 12
        else
            echo "--- $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
            tail -n 40 "$log"
        fi
    } > build/ci/steps/$name.txt
    echo $verdict > build/ci/steps/$name.verdict
}

# sign-off groups that need only the sources, coverage since RTL freeze
(
    step signoff_bench signoff run signoff/kakapo.toml --only lock,design,bench,mutants,coverage \
        -j $BENCH_CORES --out build/ci/signoff_bench
) &

# the same groups on the speed grade 1200
(
    step signoff_1200_bench signoff run signoff/kakapo_1200.toml --only lock,design,bench,mutants,coverage \
        -j $BENCH_CORES --out build/ci/signoff_1200_bench
) &

# The 900 MHz grade keeps the default 4 threads. The four-state runs have
# wall-time limits, and the base layout must repeat release 1.0's DEF,
# which was laid out at 4 threads.
(
    # every testbench test on the RTL in four states
    step four_state make THREADS=$BLOCK_THREADS check-four-state FOUR_STATE_DIR=build/ci/four_state

    # synthesis through scan stitching, with the flow's own stops
    step flow make THREADS=$BLOCK_THREADS place-ci

    # the stitched netlist against the RTL
    step equivalence make THREADS=$BLOCK_THREADS equivalence

    # constraints and taps on the stitched placement
    step signoff_early signoff run signoff/kakapo.toml --early build/kakapo/3_scan_chains.def \
        -j $BLOCK_THREADS --out build/ci/signoff_early

    # floorplan and scan targets
    step floorplan make THREADS=$BLOCK_THREADS check-floorplan

    # the release 1.0 base layout, equal to release 1.0's final DEF, and the
    # functional ECO on it
    step base_eco make THREADS=$BLOCK_THREADS build/kakapo/final.odb
) &

# The speed grade 1200 pins 8 threads for its layout, but through scan
# stitching its flow lays out the same DEF at 3.
(
    # reference model and vectors
    step model python3 -m pytest -q -p no:cacheprovider tests

    # the stack's constraints on its synthesized netlist, from the committed views
    step signoff_stack_early make THREADS=$GRADE_THREADS stack-early STACK_EARLY_OUT=build/ci/signoff_stack_early

    # the grade's synthesis through scan stitching at 833 ps
    step grade_flow make GRADE=1200 THREADS=$GRADE_THREADS place-ci

    # its constraints and taps on the stitched placement
    step grade_signoff_early signoff run signoff/kakapo_1200.toml --early build/kakapo_1200/3_scan_chains.def \
        -j $GRADE_THREADS --out build/ci/signoff_1200_early

    # its stack's constraints on the stack's netlist, from the grade's views
    step grade_stack_early make GRADE=1200 THREADS=$GRADE_THREADS stack-early \
        STACK_EARLY_OUT=build/ci/signoff_stack_1200_early
) &

wait

# Summary in step order. A step that left no verdict did not finish, and
# fails.
passed=0
failed=0
failures=""
for name in $steps; do
    cat build/ci/steps/$name.txt 2>/dev/null || echo "=== $name"
    verdict=$(cat build/ci/steps/$name.verdict 2>/dev/null)
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
    [ -n "$verdict" ] || echo "--- $name: FAIL, no verdict"
done

echo
echo "wall time: $SECONDS s"
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
