#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
missed=()

# run one step, keep going, count it
step() {
    local name=$1
    shift
    echo "=== ci step: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ci step $name: pass ($((SECONDS - start)) s)"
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
    step "signoff-function-$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants \
        -j "$THREADS" --out "build/signoff/ci_function_$level"
done

# full-size flow as far as it goes
step flow-partition make THREADS="$THREADS" place-mlfq_partition abstract-mlfq_partition
step flow-demoter make THREADS="$THREADS" place-mlfq_demoter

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
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
