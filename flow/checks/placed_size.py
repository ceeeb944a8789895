"""Placed instances besides macros, fill, decap and taps, against the size target."""

import sys

from netlist_cells import cell_counts

path, target, tolerance = sys.argv[1], int(sys.argv[2]), float(sys.argv[3])
counts = cell_counts(path)
physical = ("FILLER", "DECAP", "TAPCELL")
placed = sum(count for master, count in counts.items()
             if "_ASAP7_75t_" in master and not master.startswith(physical))
low, high = target * (1 - tolerance / 100), target * (1 + tolerance / 100)
print(f"size: {placed} placed instances against {target} (within {tolerance:g}%, {low:.0f} to {high:.0f})")
if not low <= placed <= high:
    sys.exit(f"CHECK FAIL: {placed} placed instances lie outside {low:.0f} to {high:.0f}")
print("CHECK PASS: placed size")
