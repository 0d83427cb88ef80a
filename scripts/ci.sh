#!/usr/bin/env bash
# ==============================================================================
# ci.sh  Integration checks, one line of verdict each
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.verdict

# step NAME COMMAND...: runs one check, logs it, and writes its verdict
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS  $name  ($((SECONDS - start)) s)" | tee build/ci/$name.verdict
    else
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:" | tee build/ci/$name.verdict
        tail -15 "$log" | sed 's/^/      /'
    fi
}

# miss NAME COMMAND...: runs a listed miss, which must still fail, and shows
# its figure. A pass fails the step, because the list would then be wrong.
miss() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "FAIL  $name  ($((SECONDS - start)) s), a listed miss now passes" | tee build/ci/$name.verdict
    else
        echo "MISS  $name  ($((SECONDS - start)) s), listed:" | tee build/ci/$name.verdict
        grep -E 'MISS|failed|Verdict' "$log" | cut -c1-200 | sed 's/^/      /' | tee -a build/ci/$name.verdict
    fi
}

# ------------------------------------------------------------------------------
# Function, beside the flow
# ------------------------------------------------------------------------------

# The mutant checks take most of the time, so they run while the flow builds.
(
    step function-lane make function-dtx_lane THREADS=4
    step function-top  make function-dtx_top THREADS=4
    step function-eco1 make function-eco1 THREADS=4
) &
function_job=$!

# The 1.6 GHz grade's lane runs beside them, since its bench needs no layout
(
    step function-lane-1600 make function-dtx_lane_1600 THREADS=4
    step function-top-1600  make function-dtx_top_1600 THREADS=4
) &
grade_function_job=$!

step model            make model
step vectors          make vectors

# Release 1.0's fractional-lag estimate stalls on a full-band signal. The ECO's
# model must pass that case and hold the sweep's targets.
miss full-band-release make full-band-release
step full-band-eco1   make full-band-eco1
step lag-sweep        make lag-sweep

# ------------------------------------------------------------------------------
# Flow at full size through detailed routing
# ------------------------------------------------------------------------------

step flow-lane        make final-dtx_lane
step views-lane       make abstract-dtx_lane
step flow-top         make final-dtx_top
step eco1             make eco1
step floorplan-lane   make check-floorplan-dtx_lane
step floorplan-top    make check-floorplan-dtx_top

# The grade's lane starts from the release's netlist, die and pins, and its
# top from the ECO'd top. The grade's repair gives another layout with another
# thread count, so the grade is built with the sign-off's THREADS=8. Its own
# checks are mostly simulation and flat timing, so they run beside the
# release's routed checks below, each level on its own. The top's idle power,
# a gate-level run of the whole top, is left to make signoff, as the release's
# is.
step flow-lane-1600      make g1600-lane THREADS=8
step floorplan-lane-1600 make check-floorplan-g1600-lane
step flow-top-1600       make g1600-top THREADS=8
(
    step checks-lane-1600 make final-checks-g1600-lane
    step routed-lane-1600 make routed-g1600-lane THREADS=4
    step routed-top-1600  make routed-g1600-top THREADS=4
) &
grade_lane_job=$!
(
    step checks-top-1600  make layout-checks-g1600-top
) &
grade_top_job=$!

# The routed levels must have no unconstrained endpoint, unmatched constraint,
# illegal macro, unconnected supply, unrouted net, router violation or negative
# slack that signoff/pending does not list.
step routed-lane      make routed-dtx_lane
step routed-top       make routed-dtx_top
step routed-eco1      make routed-eco1
step early-lane       make early-dtx_lane
step early-top        make early-dtx_top

# ------------------------------------------------------------------------------
# Equivalence of the last netlists to the RTL
# ------------------------------------------------------------------------------

step equiv-lane       make equiv-dtx_lane NETLIST=$PWD/build/dtx_lane/final/dtx_lane.v
step equiv-top        make equiv-dtx_top NETLIST=$PWD/build/dtx_top/final/dtx_top.v
step equiv-eco1-synth make equiv-eco1-synth
step equiv-eco1       make equiv-eco1
step equiv-eco1-fault make equiv-eco1-fault
step equiv-fault      make equiv-fault
step miter-eco1       make miter-eco1
step miter-fault      make miter-fault

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

step four-state-lane  make four-state-dtx_lane
step four-state-top   make four-state-dtx_top
step latency          make latency
step cdc-status       make cdc-status
step shift-cover      make shift-cover-final

# The grade's own checks at lclk 625 ps. The four-state run on the grade's
# netlist writes where the one on its RTL does, so it must have ended.
wait $grade_lane_job
wait $grade_top_job
step four-state-1600  make four-state-g1600
step shift-cover-1600 make shift-cover-g1600-lane shift-cover-g1600-top
step latency-1600     make latency-g1600

wait $function_job
wait $grade_function_job

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

passed=$(cat build/ci/*.verdict | grep -c '^PASS')
failed=$(cat build/ci/*.verdict | grep -c '^FAIL')
missed=$(cat build/ci/*.verdict | grep -c '^MISS')
echo
if ((failed)); then
    echo "failed: $(grep -l '^FAIL' build/ci/*.verdict | xargs -n1 basename | sed 's/\.verdict$//' | tr '\n' ' ')"
fi
echo "ci: $passed passed, $failed failed, $missed listed misses"
((failed == 0))
