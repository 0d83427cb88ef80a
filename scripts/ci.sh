#!/usr/bin/env bash
# ==============================================================================
# ci.sh  Integration checks, one line of verdict each
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# step NAME COMMAND...: runs one check, logs it, and counts the verdict
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -15 "$log" | sed 's/^/      /'
    fi
}

# expect_failure NAME COMMAND...: a check run on a bad input must fail
expect_failure() {
    local name=$1
    shift
    step "$name" bash -c '! "$@"' _ "$@"
}

# ------------------------------------------------------------------------------
# Model, vectors and function
# ------------------------------------------------------------------------------

step model            make model
step vectors          make vectors
step function-lane    make function-dtx_lane
step function-top     make function-dtx_top

# ------------------------------------------------------------------------------
# Flow at full size, as far as it goes
# ------------------------------------------------------------------------------

step flow-lane        make place-dtx_lane
step flow-top         make place-dtx_top
step floorplan-lane   make check-floorplan-dtx_lane
step floorplan-top    make check-floorplan-dtx_top
step early-lane       make early-dtx_lane
step early-top        make early-dtx_top

# ------------------------------------------------------------------------------
# Equivalence of the last netlists to the RTL
# ------------------------------------------------------------------------------

step equiv-synth-lane make equiv-synth-dtx_lane
step equiv-synth-top  make equiv-synth-dtx_top
step equiv-lane       make equiv-dtx_lane NETLIST=$PWD/build/dtx_lane/3_place.odb
step equiv-top        make equiv-dtx_top NETLIST=$PWD/build/dtx_top/3_place.odb
step equiv-fault      make equiv-fault

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

step four-state-lane  make four-state-dtx_lane
step four-state-top   make four-state-dtx_top
step latency          make latency

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

echo
((failed)) && echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
((failed == 0))
