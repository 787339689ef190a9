#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
open=0
missed=()

# a miss that signoff/pending lists under a key without a colon
listed() {
    grep -q -E "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# run one step, keep going, count it; a listed miss is open, not failed
step() {
    local name=$1
    shift
    echo "=== ci step: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ci step $name: pass ($((SECONDS - start)) s)"
        if listed "$name"; then
            echo "=== ci step $name: passes although signoff/pending lists it: remove its row once the cause is understood"
        fi
    elif listed "$name"; then
        open=$((open + 1))
        echo "=== ci step $name: OPEN, listed in signoff/pending ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "=== ci step $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# model and own scripts
step model-tests python3 -m pytest -q model scripts/tests
step vectors python3 model/gen_cases.py --check tests/cases

# sign-off of the function at both levels
for level in mlfq_partition mlfq_demoter; do
    step "signoff-function-$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
        -j "$THREADS" --out "build/signoff/ci_function_$level"
done

# full-size flow through detailed routing
step flow-partition make THREADS="$THREADS" final-mlfq_partition abstract-mlfq_partition
step flow-demoter make THREADS="$THREADS" final-mlfq_demoter

# the block's last ECO round, on sign-off's own parasitics, as make signoff runs it
eco_round() {
    signoff run signoff/mlfq_demoter.toml --only slack -j "$THREADS" --out build/signoff/eco_mlfq_demoter
    make THREADS="$THREADS" eco-signoff-mlfq_demoter SIGNOFF_RUN=build/signoff/eco_mlfq_demoter
}
step eco-demoter eco_round

# routed layouts: unconstrained endpoints, unmatched constraints, illegal macros,
# unconnected supplies, unrouted nets, router violations and slack not listed as pending
for level in mlfq_partition mlfq_demoter; do
    step "signoff-layout-$level" signoff run "signoff/$level.toml" \
        --only placement,macros,grid,routing,constrained,sdc,exceptions,slack \
        -j "$THREADS" --out "build/signoff/ci_layout_$level"
done

# equivalence of the last netlists
step equiv-partition make THREADS="$THREADS" equiv-mlfq_partition
step equiv-demoter make THREADS="$THREADS" equiv-mlfq_demoter

# constraints and taps on the placed layouts
for level in mlfq_partition mlfq_demoter; do
    step "signoff-early-$level" signoff run "signoff/$level.toml" --early "build/$level/results/asap7/$level/base/3_place.def" \
        -j "$THREADS" --out "build/signoff/ci_early_$level"
done

# floorplan targets
step floorplan-partition make check-floorplan-mlfq_partition
step floorplan-demoter make check-floorplan-mlfq_demoter

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "ci: $open open items listed in signoff/pending"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
