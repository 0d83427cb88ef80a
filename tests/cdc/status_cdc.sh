#!/usr/bin/env bash
# ==============================================================================
# status_cdc.sh  STATUS coherence runs with and without resolution delay
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

jobs=${CDC_JOBS:-2}
work=$root/build/checks/cdc/status

cannot_run() {
    echo "status_cdc: cannot run: $*" >&2
    echo "FIGURE status_cdc_failed_runs - runs limit 0 FAIL"
    exit 2
}

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Name, synchronizer and plusargs of each run. The synchronizer is the RTL's
# own or the model that lets each changed bit resolve one edge late.
runs=(
    "real-1474      rtl    +lclk_ns=0.678168 +runs=3"
    "real-1600      rtl    +lclk_ns=0.625 +runs=3"
    "seed1-1474     model  +lclk_ns=0.678168 +runs=3 +cdc_seed=1"
    "seed2-1474     model  +lclk_ns=0.678168 +runs=3 +cdc_seed=2"
    "seed3-1474     model  +lclk_ns=0.678168 +runs=3 +cdc_seed=3"
    "seed4-1474     model  +lclk_ns=0.678168 +runs=3 +cdc_seed=4"
    "seed5-1600     model  +lclk_ns=0.625 +runs=3 +cdc_seed=5"
    "seed6-1600     model  +lclk_ns=0.625 +runs=3 +cdc_seed=6"
)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

[[ -n ${SIM_CMD:-} ]] || cannot_run "SIM_CMD is not set (run through make)"
[[ -n ${SIM_TOP_FLAG:-} ]] || cannot_run "SIM_TOP_FLAG is not set (run through make)"
[[ $jobs =~ ^[1-9][0-9]*$ ]] || cannot_run "CDC_JOBS '$jobs' is no count"
read -ra simulate <<< "$SIM_CMD"

synchronizer=$root/rtl/common/dtx_sync2.sv
model=$root/tests/cdc/dtx_sync2_model.sv
bench=$root/tests/cdc/status_cdc_tb.sv
common=()
for file in "$root"/rtl/common/*.sv "$root"/rtl/lane/*.sv "$root"/rtl/top/*.sv "$root"/rtl/macros/*.sv; do
    [[ $file == "$synchronizer" ]] || common+=("$file")
done
for file in "$synchronizer" "$model" "$bench"; do
    [[ -f $file ]] || cannot_run "no file ${file#$root/}"
done

mapfile -t models < <(scripts/kit_models.sh "$root/build/checks/kit") || cannot_run "no kit cell models"
[[ ${#models[@]} -gt 0 ]] || cannot_run "no kit cell models"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work"

simulate_run() {
    local name=$1 kind=$2
    shift 2
    local folder=$work/$name
    local chosen=$synchronizer
    [[ $kind == model ]] && chosen=$model
    mkdir -p "$folder"
    local begin=$SECONDS
    (cd "$folder" && timeout 300 "${simulate[@]}" "${common[@]}" "$chosen" "${models[@]}" "$bench" \
        "$SIM_TOP_FLAG" status_cdc_tb "$@") > "$folder/simulation.log" 2>&1
    echo "$? $(( SECONDS - begin ))" > "$folder/status"
}

for entry in "${runs[@]}"; do
    read -ra fields <<< "$entry"
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
        wait -n
    done
    simulate_run "${fields[@]}" &
done
wait

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# A run passes when the simulator ends with status 0 and the bench's last
# line is BENCH PASS. A run without its summary line could not be run.
failed=0
broken=0
for entry in "${runs[@]}"; do
    read -ra fields <<< "$entry"
    name=${fields[0]}
    log=$work/$name/simulation.log
    read -r status seconds < "$work/$name/status" 2>/dev/null || { status=none; seconds=-; }
    summary=$(grep '^status_cdc:' "$log" 2>/dev/null | tail -1)
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2>/dev/null | tail -1)
    verdict=PASS
    if [[ -z $summary || -z $last ]]; then
        verdict=BROKEN
        broken=$(( broken + 1 ))
    elif [[ $status != 0 || $last != "BENCH PASS" ]]; then
        verdict=FAIL
        failed=$(( failed + 1 ))
    fi
    printf 'status_cdc: %-12s %-6s %-7s %3s s  %s\n' "$name" "${fields[1]}" "$verdict" "$seconds" \
        "${summary#status_cdc: }"
    case $verdict in
        FAIL)   grep -m 6 ' ERROR ' "$log" | sed 's/^/    /' ;;
        BROKEN) tail -5 "$log" | sed 's/^/    /'
                echo "    status $status, see ${log#$root/}" ;;
    esac
done

verdict=PASS
[[ $(( failed + broken )) -eq 0 ]] || verdict=FAIL
echo "FIGURE status_cdc_failed_runs $(( failed + broken )) runs limit 0 $verdict"
[[ $broken -eq 0 ]] || exit 2
[[ $failed -eq 0 ]]
