#!/usr/bin/env bash
# ==============================================================================
# latency.sh  Lane latency from HB2 output to RF-DAC pins
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

limit=20
if [[ ${1:-} == --limit ]]; then
    limit=$2
    shift 2
fi

cannot_run() {
    echo "latency: cannot run: $*" >&2
    for paths in 2 1; do
        echo "FIGURE latency_hb2_to_dac_paths$paths - cycles limit $limit FAIL"
    done
    exit 2
}

# lclk period in ns, the release's unless LCLK_NS names another
lclk_ns=${LCLK_NS:-0.678168}
period_args=()
work=$root/build/checks/latency
if [[ -n ${LCLK_NS:-} ]]; then
    [[ $LCLK_NS =~ ^[0-9]*\.?[0-9]+$ ]] && python3 -c "import sys; sys.exit(float('$LCLK_NS') <= 0)" \
        || cannot_run "LCLK_NS '$LCLK_NS' is no period in ns"
    period_args=("+lclk_ns=$LCLK_NS")
    work=$root/build/checks/latency-lclk$LCLK_NS
fi

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The RTL of the lane unless other files are given
if [[ $# -gt 0 ]]; then
    sources=("$@")
else
    sources=(rtl/common/*.sv rtl/lane/*.sv)
fi
sources+=(rtl/macros/*.sv tests/latency/latency_tb.sv tests/latency/latency_probe.sv)
absolute=()
for file in "${sources[@]}"; do
    [[ -f $file ]] || cannot_run "no file $file"
    absolute+=("$root/$file")
done

[[ -n ${SIM_CMD:-} ]] || cannot_run "SIM_CMD is not set (run through make)"
[[ -n ${SIM_TOP_FLAG:-} ]] || cannot_run "SIM_TOP_FLAG is not set (run through make)"
read -ra simulate <<< "$SIM_CMD"
mapfile -t models < <(scripts/kit_models.sh "$root/build/checks/kit") || cannot_run "no kit cell models"
[[ ${#models[@]} -gt 0 ]] || cannot_run "no kit cell models"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

mkdir -p "$work"
log=$work/simulation.log
(cd "$work" && timeout 600 "${simulate[@]}" "${absolute[@]}" "${models[@]}" "$SIM_TOP_FLAG" latency_tb \
    "${period_args[@]}") > "$log" 2>&1
status=$?
grep '^latency:' "$log"
[[ $status -eq 0 ]] || { tail -5 "$log" >&2; cannot_run "simulation ended with status $status, see $log"; }

# The simulated period must be the one asked for, within the simulator's 1 ps
measured=$(sed -n 's/^latency: lclk period \([0-9.]*\) ns$/\1/p' "$log")
[[ -n $measured ]] || cannot_run "no lclk period in $log"
python3 -c "import sys; sys.exit(abs($measured - $lclk_ns) > 0.001)" \
    || cannot_run "lclk ran at $measured ns, not $lclk_ns ns"

failed=0
for paths in 2 1; do
    cycles=$(sed -n "s/^latency: NUM_PATHS=$paths cycles \([0-9][0-9]*\)\$/\1/p" "$log")
    [[ -n $cycles ]] || cannot_run "no result for NUM_PATHS=$paths in $log"
    verdict=PASS
    if [[ $cycles -gt $limit ]]; then
        verdict=FAIL
        failed=1
    fi
    echo "FIGURE latency_hb2_to_dac_paths$paths $cycles cycles limit $limit $verdict"
done
exit $failed
