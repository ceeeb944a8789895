"""Cell instances of a flat Verilog netlist, by master name."""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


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
