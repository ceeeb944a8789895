"""SLVT cells as a share of the netlist's standard cells."""

import sys

from netlist_cells import cell_counts

path, limit = sys.argv[1], float(sys.argv[2])
counts = cell_counts(path)
flavors = {"SL": 0, "L": 0, "R": 0}
for master, count in counts.items():
    if "_ASAP7_75t_" in master:
        flavors[master.rsplit("_", 1)[1]] += count
total = sum(flavors.values())
share = 100.0 * flavors["SL"] / total if total else 100.0
print(f"slvt: {flavors['SL']} SLVT, {flavors['L']} LVT, {flavors['R']} RVT of {total} cells, "
      f"SLVT {share:.1f}% against at most {limit:g}%")
if share > limit:
    sys.exit(f"CHECK FAIL: SLVT share {share:.1f}% is over {limit:g}%")
print("CHECK PASS: slvt share")
