"""SLVT share of the placed instances: slvt_share.py NETLIST KIT LIMIT_PERCENT"""

import sys

from netlist_cells import placed_cells

if len(sys.argv) != 4:
    sys.exit("CHECK FAIL: usage: slvt_share.py NETLIST KIT LIMIT_PERCENT")
path, kit, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])

counts, left_out = placed_cells(path, kit)
flavors = {"SL": 0, "L": 0, "R": 0}
for master, count in counts.items():
    flavor = master.rsplit("_", 1)[1]
    if flavor not in flavors:
        sys.exit(f"CHECK FAIL: {master} has no R, L or SL flavor")
    flavors[flavor] += count
total = sum(flavors.values())
share = 100.0 * flavors["SL"] / total
print(f"slvt: {flavors['SL']} SLVT, {flavors['L']} LVT, {flavors['R']} RVT of {total} placed instances, "
      f"SLVT {share:.1f}% against at most {limit:g}%; {left_out} macros and physical-only cells left out")
if share > limit:
    sys.exit(f"CHECK FAIL: SLVT share {share:.1f}% is over {limit:g}%")
print("CHECK PASS: slvt share")
