"""Copy of a scan-stitched netlist with one chain broken: break_chain.py NETLIST OUT MODE"""

import re
import sys

netlist_path, out_path, mode = sys.argv[1:4]
with open(netlist_path) as handle:
    text = handle.read()

NAME = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?|\s*)\);", re.S | re.M)
instances = {}
loads = {}
for match in INSTANCE.finditer(text):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*" + NAME + r"?\s*\)", body)}
    instances[name] = (master, pins, match.span(3))
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))


def next_flop(net, depth=0):
    """Scan flops whose SI a net reaches through buffers and inverters."""
    found = []
    for name, pin in loads.get(net, []):
        master = instances[name][0]
        if master.startswith("SDFH") and pin == "SI":
            found.append(name)
        elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A" and depth < 8:
            found += next_flop(instances[name][1]["Y"], depth + 1)
    return found


def chain(index, length):
    flops = []
    found = next_flop(f"scan_in[{index}]")
    while len(found) == 1 and len(flops) < length:
        flops.append(found[0])
        found = next_flop(instances[found[0]][1]["QN"])
    if len(flops) < length:
        sys.exit(f"break_chain: chain {index} of {netlist_path} has fewer than {length} flops")
    return flops


def connect(edits, name, pin, net):
    start, end = instances[name][2]
    body = text[start:end]
    old = instances[name][1][pin]
    changed, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(old) + r"\s*\)", f".{pin}({net})", body)
    if count != 1:
        sys.exit(f"break_chain: cannot rewire {name}/{pin}")
    edits.append((start, end, changed))
    print(f"break_chain: {name.strip()}/{pin} moved from {old.strip()} to {net.strip()}")


edits = []
tie = "checks_tie_low"
first = chain(0, 6)
second = chain(1, 3)
if mode == "tie_si":
    connect(edits, first[2], "SI", tie)
elif mode == "tie_se":
    connect(edits, first[2], "SE", tie)
elif mode == "swap_chains":
    connect(edits, first[2], "SI", instances[second[2]][1]["SI"] + " ")
    connect(edits, second[2], "SI", instances[first[2]][1]["SI"] + " ")
elif mode == "swap_within":
    # This leaves a shorter chain that still shifts, and a loop of flops
    # that no chain reaches.
    connect(edits, first[2], "SI", instances[first[5]][1]["SI"] + " ")
    connect(edits, first[5], "SI", instances[first[2]][1]["SI"] + " ")
else:
    sys.exit(f"break_chain: unknown mode {mode}")

for start, end, changed in sorted(edits, reverse=True):
    text = text[:start] + changed + text[end:]
if mode.startswith("tie"):
    header_end = text.index(";", re.search(r"^module\b", text, re.M).start()) + 1
    text = (text[:header_end] + f"\n wire {tie};\n TIELOx1_ASAP7_75t_L checks_tie (.L({tie}));"
            + text[header_end:])
with open(out_path, "w") as handle:
    handle.write(text)
