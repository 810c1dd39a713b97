#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# xcheck.sh : four-state reset check of RTL or netlist
# -----------------------------------------------------------------------------

set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
view=${1:-}
netlist=${2:-$project/build/flow/results/sky130hd/zoomraster/synth/1_2_yosys.v}
source_root=${SOURCE_ROOT:-$project}
out=${XCHECK_DIR:-$project/build/checks/xcheck}/$view
cycles=${XCHECK_CYCLES:-1000}
seconds=${XCHECK_SECONDS:-1800}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
    echo "XCHECK FAIL $view: $*"
    exit 1
}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

case $view in
    rtl)
        files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                "$project/design.json") || fail "cannot read design.json"
        sources=$(for file in $files; do echo "$source_root/$file"; done) ;;
    netlist)
        sources=$netlist ;;
    *)
        echo "usage: xcheck.sh rtl | netlist [NETLIST]" >&2
        exit 2 ;;
esac

# The RTL's clock gate is a kit cell, so the cell models are read in both views.
sources="$sources $project/tb/sky130_sram_2kbyte_1rw1r_32x512_8.v $cells/primitives.v $cells/sky130_fd_sc_hd.v"
sources="$sources $project/scripts/xcheck_tb.sv"
for file in $sources; do
    [[ -f $file ]] || fail "missing $file"
done

# -----------------------------------------------------------------------------
# Compile and simulate
# -----------------------------------------------------------------------------

mkdir -p "$out"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s xcheck_tb -o "$out/xcheck.vvp" $sources \
    > "$out/compile.log" 2>&1 || fail "compile error, see $out/compile.log"

timeout "$seconds" vvp -n "$out/xcheck.vvp" +cycles="$cycles" > "$out/simulation.log" 2>&1
status=$?
(( status == 124 )) && fail "no result within $seconds s"

grep -E ' is [01xz]+$' "$out/simulation.log"
result=$(grep -E '^XCHECK (PASS|FAIL) ' "$out/simulation.log" | tail -n 1)
[[ -n $result ]] || fail "simulation ended without a result (exit $status), see $out/simulation.log"
echo "$result" | sed -E "s/^XCHECK (PASS|FAIL) /XCHECK \1 $view: /"
[[ $result == "XCHECK PASS "* && $status -eq 0 ]]
