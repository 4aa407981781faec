#!/usr/bin/env bash
# Four-state reset run on a synthesized netlist of tpg_top, in Icarus with the
# kit's cell and SRAM models. Usage: run.sh [NETLIST] [OUT_DIR]
set -euo pipefail

netlist="${1:-build/tpg/synth.v}"
out="${2:-build/fourstate}"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

if [ ! -s "$netlist" ]; then
    echo "FOURSTATE FAIL: no netlist at $netlist"
    exit 1
fi
mkdir -p "$out"

# The kit's cell models use ifnone on edge paths, which Icarus skips with a
# "sorry" note; the function is unaffected.
iverilog -g2012 -DFUNCTIONAL -s tpg_fourstate_tb -o "$out/fourstate.vvp" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$netlist" tests/fourstate/tpg_fourstate_tb.v 2> "$out/compile.log" || {
    grep -v "sorry: ifnone" "$out/compile.log" | head -20
    echo "FOURSTATE FAIL: compile"
    exit 1
}

timeout 1200 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1 || true
tail -3 "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
