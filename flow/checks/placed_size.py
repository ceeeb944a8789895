"""Placed instances against the planned size: placed_size.py NETLIST KIT PLANNED TOLERANCE_PERCENT"""

import sys

from netlist_cells import placed_cells

if len(sys.argv) != 5:
    sys.exit("CHECK FAIL: usage: placed_size.py NETLIST KIT PLANNED TOLERANCE_PERCENT")
path, kit = sys.argv[1], sys.argv[2]
try:
    planned, tolerance = int(sys.argv[3]), float(sys.argv[4])
except ValueError:
    sys.exit(f"CHECK FAIL: planned size {sys.argv[3]!r} or tolerance {sys.argv[4]!r} is not a number")

counts, left_out = placed_cells(path, kit)
placed = sum(counts.values())
low, high = planned * (1 - tolerance / 100), planned * (1 + tolerance / 100)
print(f"size: {placed} placed instances against the planned {planned} (within {tolerance:g}%, "
      f"{low:.0f} to {high:.0f}); {left_out} macros and physical-only cells left out")
if not low <= placed <= high:
    sys.exit(f"CHECK FAIL: {placed} placed instances lie outside {low:.0f} to {high:.0f}")
print("CHECK PASS: placed size")
