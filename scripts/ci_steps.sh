#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_steps.sh : landing checks, one verdict line each
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name: pass ($((SECONDS - start)) s)"
        grep -E '^(SIGNOFF|PASS|FAIL|EQUIV|figures)' "$log" | tail -n 12
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 40 "$log"
    fi
}

# reference model and vectors
step model python3 -m pytest -q -p no:cacheprovider tests

# sign-off groups that need only the sources, coverage since RTL freeze
step signoff_bench signoff run signoff/kakapo.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_bench

# every testbench test on the RTL in four states
step four_state make check-four-state FOUR_STATE_DIR=build/ci/four_state

# synthesis through scan stitching, with the flow's own stops
step flow make place-ci

# the stitched netlist against the RTL
step equivalence make equivalence

# constraints and taps on the stitched placement
step signoff_early signoff run signoff/kakapo.toml --early build/kakapo/3_scan_chains.def --out build/ci/signoff_early

# floorplan and scan targets
step floorplan make check-floorplan

# the release 1.0 base layout, equal to release 1.0's final DEF, and the
# functional ECO on it
step base_eco make build/kakapo/final.odb

# the stack's constraints on its synthesized netlist, from the committed views
step signoff_stack_early make stack-early STACK_EARLY_OUT=build/ci/signoff_stack_early

# the speed grade 1200: synthesis through scan stitching at 833 ps, its
# constraints and taps on the stitched placement, and its stack's
# constraints on the stack's netlist from the grade's committed views
step grade_flow make GRADE=1200 place-ci
step grade_signoff_early signoff run signoff/kakapo_1200.toml --early build/kakapo_1200/3_scan_chains.def \
    --out build/ci/signoff_1200_early
step grade_stack_early make GRADE=1200 stack-early STACK_EARLY_OUT=build/ci/signoff_stack_1200_early

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
