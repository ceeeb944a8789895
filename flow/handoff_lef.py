#!/usr/bin/env python3
"""Abstract of the block against its database: handoff_lef.py LEF PIN_TABLE REPORT"""
import re
import sys

TOLERANCE = 0.001


def fail(message):
    print(f"handoff_lef: FAIL: {message}")
    sys.exit(1)


def read_table(path):
    header = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("# "):
                key, *values = line[2:].split()
                header[key] = values
                continue
            fields = line.split("\t")
            if len(fields) != 11:
                fail(f"{path}: cannot read the line '{line}'")
            name, direction, use, connection, edge, layer, shape_layer = fields[:7]
            port = ports.setdefault(name, {"direction": direction, "use": use, "connection": connection,
                                           "edge": edge, "layer": layer, "shapes": []})
            port["shapes"].append((shape_layer, *map(float, fields[7:])))
    for key in ("die", "core", "layers"):
        if key not in header:
            fail(f"{path} has no '{key}' line")
    return header, ports


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = re.search(r"\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"\n\s*PIN\s+(\S+)\s*\n(.*?)\n\s*END\s+\1[ \t]*(?=\n)", text, re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-0-9. ]+);", body):
            if token.group(1):
                layer = token.group(1)
            else:
                shapes.append((layer, *map(float, token.group(2).split())))
        pins[match.group(1)] = {"direction": direction.group(1) if direction else "",
                                "use": use.group(1) if use else "", "shapes": shapes}
    obstructions = {}
    found = re.search(r"\n\s*OBS\s*\n(.*?)\n\s*END\s*\n", text, re.S)
    if found:
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-0-9. ]+);", found.group(1)):
            if token.group(1):
                layer = token.group(1)
            else:
                obstructions.setdefault(layer, []).append(tuple(map(float, token.group(2).split())))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    edges = []
    if abs(x0) < TOLERANCE:
        edges.append("west")
    if abs(x1 - width) < TOLERANCE:
        edges.append("east")
    if abs(y0) < TOLERANCE:
        edges.append("south")
    if abs(y1 - height) < TOLERANCE:
        edges.append("north")
    return edges


def same(first, second):
    return first[0] == second[0] and all(abs(a - b) < TOLERANCE for a, b in zip(first[1:], second[1:]))


def main(arguments):
    if len(arguments) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    lef_path, table_path, report = arguments
    header, ports = read_table(table_path)
    (width, height), pins, obstructions = read_lef(lef_path)
    problems = []
    lines = [f"Abstract {lef_path} against the database's ports ({table_path})", ""]

    die = list(map(float, header["die"]))
    if abs(die[2] - die[0] - width) > TOLERANCE or abs(die[3] - die[1] - height) > TOLERANCE:
        problems.append(f"SIZE {width} BY {height} is not the die {die}")
    lines.append(f"outline: {width} x {height} um, the database's die")

    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing:
        problems.append(f"ports missing from the abstract: {' '.join(missing[:10])}")
    if extra:
        problems.append(f"pins that the database does not have: {' '.join(extra[:10])}")

    # Signal pins
    counts = {}
    for name in sorted(set(ports) & set(pins)):
        port = ports[name]
        pin = pins[name]
        if port["use"] in ("POWER", "GROUND"):
            continue
        if port["edge"] == "none":
            problems.append(f"{name} belongs to no edge of the floorplan")
            continue
        if pin["direction"] != port["direction"]:
            problems.append(f"{name} is {pin['direction']} in the abstract, {port['direction']} in the database")
        if len(pin["shapes"]) != len(port["shapes"]) or \
                not all(any(same(shape, other) for other in port["shapes"]) for shape in pin["shapes"]):
            problems.append(f"{name} has other shapes than in the database")
        for shape in pin["shapes"]:
            if shape[0] != port["layer"]:
                problems.append(f"{name} is on {shape[0]}, not {port['layer']}")
            if port["edge"] not in edge_of(shape, width, height):
                problems.append(f"{name} is not on the {port['edge']} edge")
        key = (port["edge"], pin["shapes"][0][0] if pin["shapes"] else "none")
        counts[key] = counts.get(key, 0) + 1
    for (edge, layer), count in sorted(counts.items()):
        lines.append(f"signal pins: {count} on the {edge} edge, {layer}")

    # Supply pins
    for name, port in sorted(ports.items()):
        if port["use"] not in ("POWER", "GROUND") or name not in pins:
            continue
        pin = pins[name]
        if pin["use"] != port["use"]:
            problems.append(f"{name} has USE {pin['use']}, not {port['use']}")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [port["layer"]]:
            problems.append(f"{name} is on {' '.join(layers)}, not {port['layer']} alone")
        if len(pin["shapes"]) != len(port["shapes"]):
            problems.append(f"{name} has {len(pin['shapes'])} shapes, the database {len(port['shapes'])}")
        lines.append(f"supply pin {name}: {len(pin['shapes'])} straps on {' '.join(layers)}")

    # Obstructions
    core = list(map(float, header["core"]))
    for layer in header["layers"]:
        boxes = obstructions.get(layer, [])
        if not any(x0 <= core[0] + TOLERANCE and y0 <= core[1] + TOLERANCE and
                   x1 >= core[2] - TOLERANCE and y1 >= core[3] - TOLERANCE for x0, y0, x1, y1 in boxes):
            problems.append(f"no obstruction over the whole core on {layer}")
            continue
        top = max(y1 for *_, y1 in boxes)
        lines.append(f"obstruction on {layer}: {' '.join(f'{value:g}' for value in boxes[0])}"
                     + (f" (the top {height - top:.3f} um of the outline is open)" if top < height - TOLERANCE else ""))
    others = sorted(set(obstructions) - set(header["layers"]))
    if others:
        lines.append(f"obstructions also on: {' '.join(others)}")

    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("FAIL" if problems else "PASS")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
