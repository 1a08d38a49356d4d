#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${SCAN_BUILD:-build/scan}
odb=${SCAN_ODB:-build/mie/place/place.odb}
chains=${SCAN_CHAINS:-build/mie/place/scan_chains.txt}
netlist=${SCAN_NETLIST:-}
time_limit=${SCAN_TIMEOUT:-1800}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

for tool in openroad iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$chains" ] || fail "missing chain list $chains"
cell_models=("$models"/asap7sc7p5t_*.v)
[ -f "${cell_models[0]}" ] || fail "no cell models in $models"
for file in sim/fakeram_256x128.v sim/fakeregfile_128x64.v; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build" || fail "cannot create $build"
rm -f "$build"/netlist_rvt.v "$build"/scan_chains.vh "$build"/scan_shift.vvp "$build"/*.log "$build"/outline.txt

# netlist of the database, without taps and fill
if [ -z "$netlist" ]; then
    [ -f "$odb" ] || fail "missing database $odb"
    netlist=$build/netlist.v
    rm -f "$netlist"
    SCAN_ODB=$odb SCAN_NETLIST=$netlist SCAN_OUTLINE=$build/outline.txt openroad -no_init -no_splash -exit -threads 4 \
        scripts/scan_shift/write_netlist.tcl >"$build/write_netlist.log" 2>&1
    status=$?
    cat "$build/write_netlist.log"
    [ $status -eq 0 ] && [ -s "$netlist" ] || fail "no netlist written from $odb"
    outline=$(cat "$build/outline.txt" 2>/dev/null)
    [ -n "$outline" ] || fail "no die outline read from $odb"
    checked="$odb, die $outline"
else
    checked="netlist $netlist, no database read"
fi
[ -f "$netlist" ] || fail "missing netlist $netlist"
echo "scan_shift: netlist $netlist, chain list $chains"

python3 scripts/scan_shift/make_bench.py --chains "$chains" --netlist "$netlist" \
    --rvt-netlist "$build/netlist_rvt.v" --include "$build/scan_chains.vh" || exit 1

start=$(date +%s)
iverilog -g2012 -I "$build" -o "$build/scan_shift.vvp" -s scan_shift_tb \
    scripts/scan_shift/scan_shift_tb.v "$build/netlist_rvt.v" \
    sim/fakeram_256x128.v sim/fakeregfile_128x64.v "${cell_models[@]}" \
    >"$build/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log"
[ $status -eq 0 ] || fail "compile error (iverilog exit $status)"
echo "scan_shift: compiled in $(( $(date +%s) - start )) s"

start=$(date +%s)
timeout "$time_limit" vvp -n "$build/scan_shift.vvp" >"$build/scan_shift.log" 2>&1
status=$?
grep '^SCAN' "$build/scan_shift.log"
echo "scan_shift: simulated in $(( $(date +%s) - start )) s, log in $build/scan_shift.log"
[ $status -eq 124 ] && fail "simulation stopped after $time_limit s"
[ $status -eq 0 ] || fail "vvp exit $status"
chain_count=$(sed -n 's/^localparam CHAIN_COUNT = \([0-9]*\);$/\1/p' "$build/scan_chains.vh")
[ -n "$chain_count" ] || fail "no chain count in $build/scan_chains.vh"
echo "scan_shift: $checked, $chain_count chains checked"

last=$(grep '^SCAN \(PASS\|FAIL\)' "$build/scan_shift.log" | tail -n 1)
case "$last" in
    "SCAN PASS"*) exit 0 ;;
    "SCAN FAIL"*) exit 1 ;;
    *) fail "simulation did not reach its end" ;;
esac
