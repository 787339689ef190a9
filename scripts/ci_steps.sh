#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

# THREADS for each sign-off run; the flow itself runs at the Makefile's fixed count
THREADS=${THREADS:-4}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
open=0
missed=()
pids=()
names=()

# a miss that signoff/pending lists under a key without a colon
listed() {
    grep -q -E "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# count one finished step; a listed miss is open, not failed
record() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== ci step $name: pass ($seconds s)"
        if listed "$name"; then
            echo "=== ci step $name: passes although signoff/pending lists it: remove its row once the cause is understood"
        fi
    elif listed "$name"; then
        open=$((open + 1))
        echo "=== ci step $name: OPEN, listed in signoff/pending ($seconds s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "=== ci step $name: FAIL ($seconds s)"
    fi
}

# run one step in the foreground, where later steps need its result
step() {
    local name=$1
    shift
    echo "=== ci step: $name"
    local start=$SECONDS
    "$@"
    record "$name" $? $((SECONDS - start))
}

# start one step beside the others, with its output kept for the report
background() {
    local name=$1
    shift
    echo "=== ci step: $name (started beside the others)"
    (
        start=$SECONDS
        "$@"
        status=$?
        echo $((SECONDS - start)) > "$LOGS/$name.seconds"
        exit $status
    ) > "$LOGS/$name.log" 2>&1 &
    pids+=($!)
    names+=("$name")
}

# wait for every step started beside the others, and report each in turn
settle() {
    local index
    for index in "${!pids[@]}"; do
        wait "${pids[$index]}"
        local status=$?
        echo "=== ci step: ${names[$index]}"
        cat "$LOGS/${names[$index]}.log"
        record "${names[$index]}" $status "$(cat "$LOGS/${names[$index]}.seconds" 2>/dev/null || echo "?")"
    done
    pids=()
    names=()
}

# model, own scripts and the function at both levels, beside the flow
background model-tests python3 -m pytest -q model scripts/tests
background vectors python3 model/gen_cases.py --check tests/cases
for level in mlfq_partition mlfq_demoter; do
    background "signoff-function-$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
        -j "$THREADS" --out "build/signoff/ci_function_$level"
done

# full-size flow of the partition through detailed routing, and its views
step flow-partition make final-mlfq_partition abstract-mlfq_partition

# routed partition: unconstrained endpoints, unmatched constraints, illegal macros,
# unconnected supplies, unrouted nets, router violations and slack not listed as pending,
# then equivalence, constraints and taps on the placed layout, and the floorplan targets
layout_checks() {
    local level=$1
    background "signoff-layout-$level" signoff run "signoff/$level.toml" \
        --only placement,macros,grid,routing,slack -j "$THREADS" --out "build/signoff/ci_layout_$level"
    background "signoff-constraints-$level" signoff run "signoff/$level.toml" \
        --only constrained,sdc,exceptions -j "$THREADS" --out "build/signoff/ci_constraints_$level"
    background "signoff-early-$level" signoff run "signoff/$level.toml" \
        --early "build/$level/results/asap7/$level/base/3_place.def" -j "$THREADS" --out "build/signoff/ci_early_$level"
}
layout_checks mlfq_partition
background equiv-partition make THREADS="$THREADS" equiv-mlfq_partition

# release 2.2: the patched copy and its model tests, then the partition's metal ECO and
# its frozen items, equivalence and bench; the block's ECO waits for its views
metal_partition() {
    make metal-src metal-model-tests && make THREADS="$THREADS" metal-handoff-mlfq_partition || return 1
    touch "$LOGS/metal-partition.ready"
    signoff run signoff/mlfq_partition_metal.toml --only lock,design,bench,frozen,equiv \
        -j "$THREADS" --out build/signoff/ci_metal_mlfq_partition
}
background metal-partition metal_partition
background floorplan-partition make check-floorplan-mlfq_partition

# the partition's hand-off models, which the block's sign-off reads, and their Liberty check
background views-partition make handoff-mlfq_partition check-liberty-mlfq_partition

# full-size flow of the block through detailed routing, beside the partition's checks
step flow-demoter make final-mlfq_demoter

# routed block, as for the partition, once the partition's models are written
until [ -f "$LOGS/views-partition.seconds" ]; do
    sleep 5
done
layout_checks mlfq_demoter
background equiv-demoter make THREADS="$THREADS" equiv-mlfq_demoter
background floorplan-demoter make check-floorplan-mlfq_demoter

# the block's metal ECO on the changed partition, once that is written
until [ -f "$LOGS/metal-partition.ready" ] || [ -f "$LOGS/metal-partition.seconds" ]; do
    sleep 5
done
metal_demoter() {
    make THREADS="$THREADS" metal-final-mlfq_demoter && signoff run signoff/mlfq_demoter_metal.toml \
        --only lock,design,bench,frozen,equiv -j "$THREADS" --out build/signoff/ci_metal_mlfq_demoter
}
background metal-demoter metal_demoter

settle

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "ci: $open open items listed in signoff/pending"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
