"""Cell instances of a flat Verilog netlist, by master name."""

import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
STANDARD_CELL = "_ASAP7_75t_"


def cell_counts(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        sys.exit(f"CHECK FAIL: cannot read {path}: {error}")
    counts = {}
    for master, _ in INSTANCE.findall(text):
        if master not in KEYWORDS:
            counts[master] = counts.get(master, 0) + 1
    if not counts:
        sys.exit(f"CHECK FAIL: no cell instances in {path}")
    return counts


def physical_cells(kit):
    path = os.path.join(kit, "physical_cells.txt")
    try:
        with open(path) as listing:
            names = {line.strip() for line in listing if line.strip() and not line.startswith("#")}
    except OSError as error:
        sys.exit(f"CHECK FAIL: cannot read {path}: {error}")
    if not names:
        sys.exit(f"CHECK FAIL: {path} lists no cell")
    return names


# Placed instances as sign-off counts them: standard cells, ties included,
# without the kit's physical-only cells (taps, fill, decap) and macros
def placed_cells(path, kit):
    physical = physical_cells(kit)
    placed = {}
    left_out = 0
    for master, count in cell_counts(path).items():
        if STANDARD_CELL in master and master not in physical:
            placed[master] = count
        else:
            left_out += count
    if not placed:
        sys.exit(f"CHECK FAIL: no placed instances in {path}")
    return placed, left_out
