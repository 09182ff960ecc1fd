#!/bin/bash
# Checks run at every landing
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named step and log it
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "[ci] $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "[ci] $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "[ci] $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Start the flow through global placement in the background
# The flow is the longest path, so the steps beside it run at a lower
# priority. Placement gains nothing above four threads, and the stages
# write the same databases at 3, 4 and 8 threads. CI's checks on the
# placed database judge constraints, taps, macros, supplies, pins and
# chains, not slack, so placement leaves out its timing-driven rounds
# here; make signoff keeps them.
FLOW_THREADS=4 PLACE_TIMING_DRIVEN=0 make flow-ci >build/ci/flow.log 2>&1 &
flow_pid=$!
echo "[ci] flow through global placement started"

step model nice -n 10 make model-test
step function nice -n 10 make function-ci
step xcheck nice -n 10 make xcheck
step formal nice -n 10 make formal
step nch2 nice -n 10 make nch2
step unit nice -n 10 make unit

# Collect the flow, which ends with the floorplan check, and judge the placed database
if wait "$flow_pid"; then
    passed=$((passed + 1))
    echo "[ci] flow passed"
else
    failed=$((failed + 1))
    failures+=("flow")
    echo "[ci] flow FAILED, last lines of build/ci/flow.log:"
    tail -n 40 build/ci/flow.log | sed 's/^/    /'
fi
step early make early-ci

echo "[ci] failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
