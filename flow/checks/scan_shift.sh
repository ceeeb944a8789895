#!/usr/bin/env bash
# Scan shift simulation of the final netlist in Icarus: scan_shift.sh NETLIST KIT OUT
set -euo pipefail
netlist=$1
kit=$2
out=$3
mkdir -p "$out"
python3 "$(dirname "$0")/scan_shift.py" "$netlist" "$kit" "$out"
iverilog -g2005 -o "$out/scan_shift.vvp" -s scan_shift_tb \
    "$out/cells.v" tb/models/fakeram_256x64.v "$netlist" "$out/scan_shift_tb.v"
vvp -n "$out/scan_shift.vvp" | tee "$out/scan_shift.log"
grep -q '^CHECK PASS' "$out/scan_shift.log"
