#!/usr/bin/env bash
# ==============================================================================
# scan_flush.sh  Shift simulation through every scan chain
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

# The lane's routed netlist and its 16 chains unless named. The top takes the
# lane's netlist after its own, so that the lanes' chains are traced through.
netlist=${1:-build/dtx_lane/final/dtx_lane.v}
chains=${2:-16}
shift $(( $# > 2 ? 2 : $# ))
others=("$@")
figure=scan_chains_failing

cannot_run() {
    echo "scan_flush: cannot run: $*" >&2
    echo "FIGURE $figure - chains limit 0 FAIL"
    exit 2
}

[[ $chains =~ ^[1-9][0-9]*$ ]] || cannot_run "chain count '$chains' is no number"
[[ -n ${SIM_CMD:-} ]] || cannot_run "SIM_CMD is not set (run through make)"
[[ -n ${SIM_TOP_FLAG:-} ]] || cannot_run "SIM_TOP_FLAG is not set (run through make)"
[[ -n ${SIM_NETLIST_FLAGS+set} ]] || cannot_run "SIM_NETLIST_FLAGS is not set (run through make)"
read -ra simulate <<< "$SIM_CMD"
read -ra netlist_flags <<< "$SIM_NETLIST_FLAGS"

netlists=()
for file in "$netlist" "${others[@]}"; do
    [[ -f $file ]] || cannot_run "no file $file"
    netlists+=("$(realpath "$file")")
done

# ------------------------------------------------------------------------------
# Chains from the netlist
# ------------------------------------------------------------------------------

work=$root/build/checks/scanflush/$(basename "$netlist" .v)
mkdir -p "$work"
python3 scripts/scan_trace.py "$chains" "${netlists[@]}" --out "$work" > "$work/trace.log" 2>&1 \
    || { cat "$work/trace.log" >&2; cannot_run "the chains could not be traced"; }
broken=$(grep -c '^scan_trace: chain [0-9]* broken' "$work/trace.log")
grep ' broken' "$work/trace.log"

# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------

mapfile -t models < <(scripts/kit_models.sh "$root/build/checks/kit") || cannot_run "no kit cell models"
[[ ${#models[@]} -gt 0 ]] || cannot_run "no kit cell models"
log=$work/simulation.log
(cd "$work" && timeout 1800 "${simulate[@]}" scan_flush_setup.sv "$root/tests/scanflush/scan_flush_tb.sv" \
    scan_flush_dut.sv "${netlists[@]}" "$root"/rtl/macros/*.sv "${models[@]}" "${netlist_flags[@]}" \
    "$SIM_TOP_FLAG" scan_flush_tb) > "$log" 2>&1
status=$?
grep -q '^scan_flush: done$' "$log" && [[ $status -eq 0 ]] \
    || { tail -5 "$log" >&2; cannot_run "simulation ended with status $status, see $log"; }

mismatching=0
while read -r line; do
    read -r _ _ chain _ length _ inverting _ mismatches _ <<< "$line"
    if [[ $length -gt 0 && $mismatches -gt 0 ]]; then
        echo "$line"
        mismatching=$((mismatching + 1))
    fi
done < <(grep '^scan_flush: chain ' "$log")
[[ $(grep -c '^scan_flush: chain ' "$log") -eq $chains ]] || cannot_run "not every chain reported, see $log"

failing=$((broken + mismatching))
verdict=PASS
[[ $failing -eq 0 ]] || verdict=FAIL
echo "scan_flush: $chains chains of $netlist, $broken broken, $mismatching losing or inverting bits"
echo "FIGURE $figure $failing chains limit 0 $verdict"
[[ $verdict == PASS ]]
