#!/usr/bin/env bash
# Sequential equivalence of the RTL with a fault patch against the clean RTL,
# at a given lane count, by Yosys's equivalence flow.
#
#   formal/reset_equiv.sh LANES PATCH BUILD
#
# Both designs are read from design.json's file list with MIE_LANES = LANES,
# with the simulation models of the two SRAMs and formal/icg_edge.v for the
# clock gate cell, then elaborated, flattened and their memories mapped to
# flops. equiv_make pairs every register, memory bit, clock gate output and
# port of the two by name, equiv_simple and equiv_induct prove the pairs, and
# equiv_status -assert fails on any pair left unproven. A pass means that
# every register's next state, every gated clock and every output are the
# same function of the paired state and the inputs in both designs, so that
# from any common start state the two are equal at every clock edge, with or
# without a reset. The flow reads a flop as taking its D input each step and
# does not compare which clock a flop takes: the gated clocks are proven as
# pairs, and a patch that moved a register to another clock would need a
# check of its own.
#
# Prints EQUIV PASS or EQUIV FAIL with the lane count, the number of paired
# signals and the unproven ones, and exits 0 only on a pass. A missing tool or
# file, a patch that does not apply, a Yosys error or a run over
# EQUIV_TIMEOUT seconds is a fail.
set -uo pipefail
cd "$(dirname "$0")/.."

lanes=${1:-}
patch_file=${2:-}
build=${3:-}
time_limit=${EQUIV_TIMEOUT:-7200}

fail() {
    echo "EQUIV FAIL $lanes lanes: $*"
    exit 1
}

[[ "$lanes" =~ ^[0-9]+$ ]] || fail "usage: formal/reset_equiv.sh LANES PATCH BUILD"
[ -n "$build" ] || fail "no build folder given"
[ -f "$patch_file" ] || fail "missing patch $patch_file"
command -v yosys >/dev/null || fail "yosys not found"
for file in design.json formal/icg_edge.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v; do
    [ -f "$file" ] || fail "missing $file"
done

rm -rf "$build"
mkdir -p "$build/gate" || fail "cannot create $build"

# the patched copy of the RTL
cp -r rtl "$build/gate/rtl" || fail "cannot copy rtl/"
(cd "$build/gate" && patch -p1 -s --no-backup-if-mismatch) <"$patch_file" >"$build/patch.log" 2>&1 \
    || fail "patch $patch_file does not apply: $(head -1 "$build/patch.log")"

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
models="formal/icg_edge.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v"
gold=""
gate=""
for file in $files; do
    [ -f "$file" ] || fail "missing $file"
    gold="$gold $file"
    gate="$gate $build/gate/$file"
done

read_design() {
    cat <<EOF
read_verilog -DMIE_LANES=$lanes $models $1
hierarchy -check -top mie
proc
flatten
memory_map
opt_clean
rename mie $2
design -stash $2
EOF
}

{
    read_design "$gold" gold
    read_design "$gate" gate
    cat <<EOF
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status
equiv_status -assert
EOF
} >"$build/equiv.ys"

echo "reset_equiv: $lanes lanes, clean RTL against $patch_file, log in $build/equiv.log"
start=$(date +%s)
timeout "$time_limit" yosys -q -l "$build/equiv.log" "$build/equiv.ys" >"$build/yosys.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ -s "$build/equiv.log" ] || fail "yosys wrote no log (exit $status)"
[ $status -eq 124 ] && fail "stopped after $time_limit s, undecided"

summary=$(grep -E '^Found [0-9]+ \$equiv cells in equiv:' "$build/equiv.log" | tail -1)
proven=$(grep -E '^ +Of those cells [0-9]+ are proven and [0-9]+ are unproven\.' "$build/equiv.log" | tail -1)
[ -n "$summary" ] && [ -n "$proven" ] || fail "no equiv_status summary in $build/equiv.log (yosys exit $status): $(tail -1 "$build/yosys.out")"
read -r proven_count unproven_count < <(echo "$proven" | sed -E 's/.* ([0-9]+) are proven and ([0-9]+) are unproven\./\1 \2/')

if [ $status -eq 0 ] && [ "$unproven_count" = 0 ] && grep -q "Equivalence successfully proven!" "$build/equiv.log"; then
    echo "EQUIV PASS $lanes lanes: all $proven_count paired signals proven equal ($seconds s)"
    exit 0
fi
echo "EQUIV FAIL $lanes lanes: $unproven_count of $(( proven_count + unproven_count )) paired signals unproven ($seconds s, yosys exit $status)"
grep -E '^ +Unproven \$equiv ' "$build/equiv.log" | head -20
exit 1
