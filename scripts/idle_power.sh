#!/usr/bin/env bash
# ==============================================================================
# idle_power.sh  Idle standard-cell power against full load
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

level=${1:-dtx_lane}
source_kind=${2:-netlist}
limit=15
figure=idle_power_share_$level

cannot_run() {
    echo "idle_power: cannot run: $*" >&2
    echo "FIGURE $figure - % limit $limit FAIL"
    exit 2
}

case $level in
    dtx_lane) rtl=(rtl/common/*.sv rtl/lane/*.sv) ;;
    dtx_top)  rtl=(rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv) ;;
    *)        cannot_run "no level $level (dtx_lane or dtx_top)" ;;
esac

# lclk period in ns, the release's unless LCLK_NS names another. The bench
# takes it as its design period, and the constraints must give it too.
lclk_ns=${LCLK_NS:-0.678168}
period_args=()
run_tag=$level-$source_kind
if [[ -n ${LCLK_NS:-} ]]; then
    [[ $LCLK_NS =~ ^[0-9]*\.?[0-9]+$ ]] && python3 -c "import sys; sys.exit(float('$LCLK_NS') <= 0)" \
        || cannot_run "LCLK_NS '$LCLK_NS' is no period in ns"
    period_args=("+period_ns=$LCLK_NS")
    run_tag=$run_tag-lclk$LCLK_NS
fi

# The power netlist is the routed one with its parasitics unless NETLISTS and
# SPEF name others. SPEF=none leaves wires out and is said in the result.
if [[ $level == dtx_top ]]; then
    default_netlists="build/dtx_lane/final/dtx_lane.v build/dtx_top/final/dtx_top.v"
else
    default_netlists=build/dtx_lane/final/dtx_lane.v
fi
read -ra netlists <<< "${NETLISTS:-$default_netlists}"
spef=${SPEF:-build/$level/final/$level.spef}
for file in "${netlists[@]}"; do
    [[ -f $file ]] || cannot_run "no file $file"
done
[[ $spef == none || -f $spef ]] || cannot_run "no file $spef"

[[ -n ${SIM_CMD:-} ]] || cannot_run "SIM_CMD is not set (run through make)"
[[ -n ${SIM_TOP_FLAG:-} ]] || cannot_run "SIM_TOP_FLAG is not set (run through make)"
[[ -n ${SIM_DUMP_FLAGS+set} ]] || cannot_run "SIM_DUMP_FLAGS is not set (run through make)"
read -ra simulate <<< "$SIM_CMD"
read -ra dump_flags <<< "$SIM_DUMP_FLAGS"
netlist_flags=()
mapfile -t models < <(scripts/kit_models.sh "$root/build/checks/kit") || cannot_run "no kit cell models"
[[ ${#models[@]} -gt 0 ]] || cannot_run "no kit cell models"

# ------------------------------------------------------------------------------
# Activity of the bench runs
# ------------------------------------------------------------------------------

case $source_kind in
    rtl)
        sources=("${rtl[@]}")
        depth=0
        ;;
    netlist)
        sources=("${netlists[@]}")
        depth=1
        [[ -n ${SIM_NETLIST_FLAGS+set} ]] || cannot_run "SIM_NETLIST_FLAGS is not set (run through make)"
        read -ra netlist_flags <<< "$SIM_NETLIST_FLAGS"
        dump_flags+=("${netlist_flags[@]}")
        ;;
    *)
        cannot_run "activity source '$source_kind' is neither rtl nor netlist"
        ;;
esac

work=$root/build/checks/power/$run_tag
mkdir -p "$work"
bench=(tb/${level}_tb.sv tests/power/${level}_activity.sv "${sources[@]}" rtl/macros/*.sv "${models[@]}")

# The bench reads its vectors from the root of the checkout. The first run
# finds the run's steady window and the second dumps exactly that window.
declare -A power
for run in idle workload; do
    log=$work/$run.log
    timeout 1200 "${simulate[@]}" "${bench[@]}" "${netlist_flags[@]}" "$SIM_TOP_FLAG" ${level}_tb \
        +test=$run "${period_args[@]}" > "$log" 2>&1
    grep -q '^BENCH PASS' "$log" || { tail -5 "$log" >&2; cannot_run "bench run $run did not pass, see $log"; }
    from=$(sed -n 's/^FIGURE \(idle\|steady\|load\)_from_ns \([0-9.]*\)$/\2/p' "$log" | head -1)
    to=$(sed -n 's/^FIGURE \(idle\|steady\|load\)_to_ns \([0-9.]*\)$/\2/p' "$log" | head -1)
    [[ -n $from && -n $to ]] || cannot_run "bench run $run printed no window, see $log"

    vcd=$work/$run.vcd
    timeout 1200 "${simulate[@]}" "${bench[@]}" "${dump_flags[@]}" "$SIM_TOP_FLAG" ${level}_tb \
        "$SIM_TOP_FLAG" ${level}_activity +test=$run "${period_args[@]}" +activity_file="$vcd" \
        +activity_from_ns="$from" +activity_to_ns="$to" +activity_depth=$depth > "$work/$run.dump.log" 2>&1
    [[ -s $vcd ]] || { tail -5 "$work/$run.dump.log" >&2; cannot_run "no activity dump for $run"; }

    # The simulated period must be the one asked for, within the simulator's 1 ps
    measured=$(sed -n 's/^activity: lclk period \([0-9.]*\) ns$/\1/p' "$work/$run.dump.log")
    [[ -n $measured ]] || cannot_run "no lclk period in $work/$run.dump.log"
    python3 -c "import sys; sys.exit(abs($measured - $lclk_ns) > 0.001)" \
        || cannot_run "lclk of $run ran at $measured ns, not $lclk_ns ns"

    python3 scripts/activity_map.py "$vcd" "$work/$run.saif" "${netlists[@]}" \
        --scope ${level}_tb.dut --top $level > "$work/$run.map.log" 2>&1 \
        || { cat "$work/$run.map.log" >&2; cannot_run "activity of $run could not be mapped"; }
    rm -f "$vcd"

    TOP=$level NETLISTS="${netlists[*]}" SPEF=$spef SAIF=$work/$run.saif SCOPE=${level}_tb/dut LCLK_NS=$lclk_ns \
        openroad -no_init -no_splash -threads 3 -exit scripts/idle_power.tcl > "$work/$run.power.log" 2>&1
    watts=$(sed -n 's/^idle_power: standard_cells \([-+0-9.eE]*\) .*/\1/p' "$work/$run.power.log")
    [[ -n $watts ]] || { tail -5 "$work/$run.power.log" >&2; cannot_run "no power for $run"; }
    power[$run]=$watts
    echo "idle_power: $run window $from to $to ns, lclk $measured ns, $(sed 's/^activity_map: [0-9.]* ns, //' "$work/$run.map.log")"
    echo "idle_power: $run standard cells $watts W"
done

# ------------------------------------------------------------------------------
# Share
# ------------------------------------------------------------------------------

parasitics=$spef
[[ $spef != none ]] || parasitics="no parasitics"
echo "idle_power: activity from the $source_kind simulation of the bench, power of ${netlists[*]} with $parasitics at TT"
python3 - "${power[idle]}" "${power[workload]}" "$limit" "$figure" <<'EOF'
import sys
idle, load, limit, figure = float(sys.argv[1]), float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
if load <= 0:
    print(f"FIGURE {figure} - % limit {limit:g} FAIL")
    sys.exit(2)
share = 100.0 * idle / load
verdict = "PASS" if share <= limit else "FAIL"
print(f"FIGURE {figure} {share:.2f} % limit {limit:g} {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
EOF
