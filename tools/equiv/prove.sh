#!/usr/bin/env bash
# ==============================================================================
# prove.sh  Equivalence of one netlist to the RTL
# ==============================================================================
set -uo pipefail
tools=$(cd "$(dirname "$0")" && pwd)

for name in EQUIV_LEVEL EQUIV_NETLIST EQUIV_WORK EQUIV_SOURCES EQUIV_LIBS EQUIV_CLOCKS; do
    [[ -n ${!name:-} ]] || { echo "prove: $name is not set (run through make)" >&2; exit 2; }
done
level=$EQUIV_LEVEL
threads=${EQUIV_THREADS:-3}
wall_s=${EQUIV_WALL_S:-3600}
read -ra sources <<< "$EQUIV_SOURCES"
read -ra clocks <<< "$EQUIV_CLOCKS"
read -ra blackboxes <<< "${EQUIV_BLACKBOXES:-}"
read -ra removed_ports <<< "${EQUIV_REMOVE_PORTS:-}"
read -ra constants <<< "${EQUIV_CONSTANTS:-}"

# The checker refuses a path through a symbolic link, so every input is
# named by its real path, and the build folder is resolved once it exists
missing() {
    echo "prove: $level: no file $1" >&2
    exit 2
}
libs=()
for file in $EQUIV_LIBS; do
    [[ -f $file ]] || missing "$file"
    libs+=("$(realpath "$file")")
done
block_libs=()
for file in ${EQUIV_BLOCK_LIBS:-}; do
    [[ -f $file ]] || missing "$file"
    block_libs+=("$(realpath "$file")")
done
[[ -f $EQUIV_NETLIST ]] || missing "$EQUIV_NETLIST"
netlist=$(realpath "$EQUIV_NETLIST")
hints=()
if [[ -n ${EQUIV_HINTS:-} ]]; then
    [[ -d $EQUIV_HINTS ]] || missing "$EQUIV_HINTS"
    hints=("$(realpath "$EQUIV_HINTS")")
fi

mkdir -p "$EQUIV_WORK"
work=$(realpath "$EQUIV_WORK")
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# Memories and cells of the kit are library cells, and a hardened block is a
# box compared at its pins
ref_args=(--top "$level" -o in/ref.v --findings ref.findings --threads "$threads")
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
for module in "${blackboxes[@]}"; do
    ref_args+=(--blackbox "$module")
done
for port in "${removed_ports[@]}"; do
    ref_args+=(--remove-port "$port")
done
TMPDIR=/tmp "${SYNTH_EXE:-gatesyn}" ref "${ref_args[@]}" "${sources[@]}" > ref.log 2>&1 \
    || { tail -20 ref.log >&2; echo "prove: $level: the reference could not be written" >&2; exit 2; }

# ------------------------------------------------------------------------------
# Netlist copy
# ------------------------------------------------------------------------------

if [[ $netlist == *.odb ]]; then
    NETLIST_DB=$netlist NETLIST_OUT=$work/in/written.v \
        "${PNR_EXE:-laypnr}" -no_init -no_splash -exit "$tools/write_netlist.tcl" > write_netlist.log 2>&1 \
        || { tail -20 write_netlist.log >&2; echo "prove: $level: no netlist from $netlist" >&2; exit 2; }
    netlist=$work/in/written.v
fi
tclsh "$tools/netlist_copy.tcl" "$netlist" in/net.v "$level" "${removed_ports[@]}" \
    || { echo "prove: $level: the netlist could not be copied" >&2; exit 2; }
rm -f in/written.v

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

quoted() {
    local list=() item
    for item in "$@"; do
        list+=("'$item'")
    done
    local IFS=,
    echo "[${list[*]}]"
}

# A hardened block is read from its library view, as synthesis read it, and
# the box file is left out, because the checker refuses a module that shadows
# a library cell
if (( ${#block_libs[@]} > 0 )); then
    golden="['in/ref.v']"
    candidate="['in/net.v']"
else
    golden="['in/ref.v', 'in/ref.v.boxes']"
    candidate="['in/net.v', 'in/ref.v.boxes']"
fi

{
    echo "input_paths:"
    echo "  - $golden"
    echo "  - $candidate"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: $(quoted "${libs[@]}" "${block_libs[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clocks[@]}")"
    echo "control_rule: off"
    if (( ${#constants[@]} > 0 )); then
        held=""
        for constant in "${constants[@]}"; do
            held+="${held:+, }${constant%%=*}: ${constant#*=}"
        done
        echo "constants: {$held}"
    fi
    if (( ${#hints[@]} > 0 )); then
        echo "hints: $(quoted "${hints[@]}")"
    fi
    echo "threads: $threads"
    echo "budget_wall_s: $wall_s"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > job.yaml

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

"${EQUIV_EXE:-eqcheck}" --config job.yaml > eqcheck.out 2>&1
status=$?
verdict=$(grep -o 'Verdict: .*' eqcheck.out | tail -1)
case $status in
    0) reason="equivalent" ;;
    1) reason="not equivalent" ;;
    2) reason="no answer within the budget or the search" ;;
    3) reason="the netlist was refused" ;;
    4) reason="the job, a library or the reference was refused" ;;
    *) reason="the checker could not run" ;;
esac
echo "prove: $level: $EQUIV_NETLIST: exit $status, $reason"
echo "prove: ${verdict:-no verdict, see $work/eqcheck.out}"
if (( status != 0 )); then
    grep -E 'difference|differs|UNCHECKABLE|refus' eqcheck.out | head -20 >&2
    echo "prove: job and logs in $work" >&2
fi
exit $status
