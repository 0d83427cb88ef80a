#!/bin/bash
# ==============================================================================
# netlist_miter.sh  Combinational comparison of two netlists of one level
# ==============================================================================
#
# Usage: netlist_miter.sh REFERENCE NETLIST WORK
# Environment: CELL_LIBS (the cells' Liberty, for their functions),
#              BLOCK_LIBS (Liberty of the macros and hardened blocks, for
#              their pin directions)
#
# Both netlists are cut at their registers, latches, clock gates and macros
# (netlist_cut.py), so that each register's next state, each clock gate's
# enable, each macro input and each output port becomes an output of a
# combinational module, and each register's state and each macro output an
# input, paired by instance and pin name. The two modules go into one miter
# whose output is 1 where any pair differs; synthesis's tools build it, and
# ABC's iprove decides it. Scan is held off (scan_en = test_mode = 0), and
# the scan outputs are left out, since the chains exist in the layout only.
#
# Exit 0: equal for every state and input. Exit 1: a counterexample, written
# to WORK/cex.txt. Exit 2: the comparison could not be made or decided.

set -u
reference=$1
netlist=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)

fail() { echo "netlist_miter: $*" >&2; echo "MITER ERROR: $*"; exit 2; }

[ -f "$reference" ] || fail "no reference netlist $reference"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -n "${CELL_LIBS:-}" ] || fail "CELL_LIBS is empty"
for lib in $CELL_LIBS ${BLOCK_LIBS:-}; do
  [ -f "$lib" ] || fail "no Liberty file $lib"
done
command -v yosys >/dev/null || fail "yosys not found"
command -v yosys-abc >/dev/null || fail "yosys-abc not found"
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/*

# Outputs: every one but the scan chains' ends and links
python3 "$here/netlist_cut.py" "$reference" "$work/all.v" "$work/all.keys" reference ${BLOCK_LIBS:-} \
  || fail "cannot cut $reference"
awk '$1 == "out" {print $2}' "$work/all.keys" | grep -v -i 'scan' > "$work/keep.txt"
[ -s "$work/keep.txt" ] || fail "no outputs to compare"

python3 "$here/netlist_cut.py" "$reference" "$work/reference.v" "$work/reference.keys" reference \
  --keep "$work/keep.txt" ${BLOCK_LIBS:-} || fail "cannot cut $reference"
python3 "$here/netlist_cut.py" "$netlist" "$work/netlist.v" "$work/netlist.keys" netlist \
  --keep "$work/keep.txt" ${BLOCK_LIBS:-} || fail "cannot cut $netlist"
if ! cmp -s <(sort "$work/reference.keys") <(sort "$work/netlist.keys"); then
  diff <(sort "$work/reference.keys") <(sort "$work/netlist.keys") | head -20
  fail "the two netlists differ in registers, macros or ports"
fi
echo "netlist_miter: $(grep -c '^in ' "$work/netlist.keys") inputs, $(wc -l < "$work/keep.txt") outputs compared"

{
  for lib in $CELL_LIBS; do
    echo "read_liberty -ignore_miss_func $lib"
  done
  cat <<EOF
read_verilog $work/reference.v
read_verilog $work/netlist.v
hierarchy -check
flatten
opt_clean
miter -equiv -flatten reference netlist miter
hierarchy -top miter
flatten
opt_clean
techmap
opt -fast
aigmap
opt_clean
write_aiger -map $work/miter.map $work/miter.aig
EOF
} > "$work/miter.ys"
TMPDIR=/tmp yosys -q -l "$work/yosys.log" "$work/miter.ys" > /dev/null 2>&1 \
  || fail "synthesis's tools could not build the miter ($work/yosys.log)"
[ -s "$work/miter.aig" ] || fail "no miter written"

timeout "${MITER_TIMEOUT_S:-1800}" yosys-abc -c "read_aiger $work/miter.aig; print_stats; \
  &get -n; &fraig -x; &put; print_stats; iprove -v; write_cex -n $work/cex.txt" \
  > "$work/abc.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "ABC ended with $status ($work/abc.log)"
grep -E 'i/o =' "$work/abc.log" | sed 's/\x1b\[[0-9;]*m//g'
if grep -q '^UNSATISFIABLE' "$work/abc.log"; then
  echo "MITER PASS: $netlist equals $reference"
  exit 0
fi
if grep -q '^SATISFIABLE' "$work/abc.log"; then
  echo "MITER FAIL: $netlist differs from $reference (counterexample in $work/cex.txt)"
  exit 1
fi
fail "undecided ($work/abc.log)"
