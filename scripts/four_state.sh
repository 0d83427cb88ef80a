#!/usr/bin/env bash
# ==============================================================================
# four_state.sh  Outputs known after reset, simulated from X
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

level=${1:-dtx_lane}
shift $(( $# > 0 ? 1 : 0 ))
figure=unknown_outputs_$level

cannot_run() {
    echo "four_state: cannot run: $*" >&2
    echo "FIGURE $figure - ports limit 0 FAIL"
    exit 2
}

case $level in
    dtx_lane) rtl=(rtl/common/*.sv rtl/lane/*.sv) ;;
    dtx_top)  rtl=(rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv) ;;
    *)        cannot_run "no level $level (dtx_lane or dtx_top)" ;;
esac
bench=tests/fourstate/four_state_${level#dtx_}_tb.sv

# lclk period in ns, the release's unless LCLK_NS names another
lclk_ns=${LCLK_NS:-0.678168}
period_args=()
work=$root/build/checks/fourstate/$level
if [[ -n ${LCLK_NS:-} ]]; then
    [[ $LCLK_NS =~ ^[0-9]*\.?[0-9]+$ ]] && python3 -c "import sys; sys.exit(float('$LCLK_NS') <= 0)" \
        || cannot_run "LCLK_NS '$LCLK_NS' is no period in ns"
    period_args=("+lclk_ns=$LCLK_NS")
    work=$work-lclk$LCLK_NS
fi

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# No file after the level takes the RTL, "final" the routed netlists, and any
# other list is taken as netlists. A top netlist needs the lane's beside it.
netlist_flags=()
if [[ $# -eq 0 ]]; then
    sources=("${rtl[@]}")
    source_kind=RTL
else
    if [[ $1 == final ]]; then
        set -- build/dtx_lane/final/dtx_lane.v
        [[ $level == dtx_top ]] && set -- "$@" build/dtx_top/final/dtx_top.v
    fi
    sources=("$@")
    source_kind="netlist $*"
    [[ $# -le 2 ]] || source_kind="$# netlist files"
    [[ -n ${SIM_NETLIST_FLAGS+set} ]] || cannot_run "SIM_NETLIST_FLAGS is not set (run through make)"
    read -ra netlist_flags <<< "$SIM_NETLIST_FLAGS"
fi
for file in "${sources[@]}" "$bench"; do
    [[ -f $file ]] || cannot_run "no file $file"
done

[[ -n ${SIM_CMD:-} ]] || cannot_run "SIM_CMD is not set (run through make)"
[[ -n ${SIM_TOP_FLAG:-} ]] || cannot_run "SIM_TOP_FLAG is not set (run through make)"
read -ra simulate <<< "$SIM_CMD"

mkdir -p "$work"
mapfile -t models < <(scripts/kit_models.sh "$root/build/checks/kit") || cannot_run "no kit cell models"
[[ ${#models[@]} -gt 0 ]] || cannot_run "no kit cell models"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

log=$work/simulation.log
absolute=()
for file in "$bench" "${sources[@]}" rtl/macros/*.sv; do
    absolute+=("$root/$file")
done
(cd "$work" && timeout 1200 "${simulate[@]}" "${absolute[@]}" "${models[@]}" \
    "${netlist_flags[@]}" "$SIM_TOP_FLAG" "four_state_${level#dtx_}_tb" "${period_args[@]}") > "$log" 2>&1
status=$?

grep '^four_state:' "$log"
count=$(sed -n "s/^four_state: $level unknown_ports \([0-9][0-9]*\)\$/\1/p" "$log")
if [[ $status -ne 0 || -z $count ]]; then
    tail -5 "$log" >&2
    cannot_run "simulation of the $source_kind ended with status $status, see $log"
fi

# The simulated period must be the one asked for, within the simulator's 1 ps
measured=$(sed -n 's/^four_state: lclk period \([0-9.]*\) ns$/\1/p' "$log")
[[ -n $measured ]] || cannot_run "no lclk period in $log"
python3 -c "import sys; sys.exit(abs($measured - $lclk_ns) > 0.001)" \
    || cannot_run "lclk ran at $measured ns, not $lclk_ns ns"

verdict=PASS
[[ $count -eq 0 ]] || verdict=FAIL
echo "four_state: $level from X, $source_kind, lclk $lclk_ns ns"
echo "FIGURE $figure $count ports limit 0 $verdict"
[[ $verdict == PASS ]]
