#!/usr/bin/env bash
# The bench with W.beg one cycle late must fail its slice ownership check on
# the RTL. Run from the project's root.
set -euo pipefail

work=build/ownership_broken
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

for tool in verilator python3; do
    command -v "$tool" > /dev/null || { echo "FAIL broken_check: $tool not found"; exit 1; }
done
for model in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    test -f "$model" || { echo "FAIL broken_check: no kit model $model"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"

# W.beg one cycle late
sed 's/localparam int PIN_EDGE = 9;/localparam int PIN_EDGE = 10;/' tb/tpg_tb.sv > "$work/tpg_tb.sv"
if cmp -s tb/tpg_tb.sv "$work/tpg_tb.sv"; then
    echo "FAIL broken_check: PIN_EDGE = 9 not found in tb/tpg_tb.sv, nothing was broken"
    exit 1
fi

# RTL and bench from design.json, with the broken copy for the bench top
read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
read -r -a bench <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')"
bench=("${bench[@]/#tb\/tpg_tb.sv/$work/tpg_tb.sv}")
packages=("${bench[@]:0:${#bench[@]}-1}")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j 4 --top-module tpg_tb --Mdir "$work/obj" -o bench \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "${rtl[@]}" "${packages[@]}" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/slice_sram_model.sv \
    "${bench[-1]}" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL broken_check: the bench does not build"; exit 1; }

"$work/obj/bench" +test=grace +period_ns=7.5 > "$work/run.log" 2>&1 || true
grep -E "slice ownership|BENCH" "$work/run.log" | head -12

if grep -q "BENCH PASS" "$work/run.log" || ! grep -q "^BENCH FAIL" "$work/run.log"; then
    echo "FAIL broken_check: the broken check did not end the run in BENCH FAIL"
    exit 1
fi
if ! grep -q "^ERROR .*slice ownership, link [0-3] bank [01]: A_[MW]EN" "$work/run.log"; then
    echo "FAIL broken_check: the run failed, but not on a pin outside its interval"
    exit 1
fi
echo "PASS broken_check: the bench with W.beg at S_0 + 10 fails on its slice ownership check"
