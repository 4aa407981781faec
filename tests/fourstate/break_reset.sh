#!/usr/bin/env bash
# Makes the bad input on which the four-state run must fail: a copy of the
# netlist whose frame_valid flop has its reset pin tied off.
set -euo pipefail
netlist="$1"
broken="$2"
awk '
    /\.Q\(frame_valid\)/ { cut = 1 }
    cut && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); cut = 0 }
    { print }
' "$netlist" > "$broken"
grep -c "RESET_B(1'b1)" "$broken"
