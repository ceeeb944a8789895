#!/usr/bin/env python3
"""Supply pins and arc check of the block's timing models.

handoff_liberty.py supplies IN.lib OUT.lib SDC
handoff_liberty.py check REPORT PIN_TABLE SS.lib TT.lib FF.lib [--no-hold PORT...] [--untimed PORT...]
"""
import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def fail(message):
    print(f"handoff_liberty: FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def limits(sdc):
    """The SDC's clock-path and data-path transition limits."""
    text = read(sdc)
    found = {}
    for kind in ("clock_path", "data_path"):
        match = re.search(rf"^set_max_transition\s+-{kind}\s+([0-9.]+)\s", text, re.M)
        if not match:
            fail(f"{sdc} sets no -{kind} transition limit")
        found[kind] = match.group(1)
    return found


def transitions(text, found):
    # write_timing_model leaves the block's input pins without a transition
    # limit, so they get the SDC's: the clock-path one on clock pins.
    lines = text.split("\n")
    result = []
    count = 0
    for index, line in enumerate(lines):
        result.append(line)
        if re.match(r"\s*direction\s*:\s*input\s*;", line):
            clock = index + 1 < len(lines) and re.match(r"\s*clock\s*:\s*true\s*;", lines[index + 1])
            value = found["clock_path" if clock else "data_path"]
            indent = re.match(r"\s*", line).group(0)
            result.append(f"{indent}max_transition : {value};")
            count += 1
    if not count:
        fail("no input pin to hold to a transition limit")
    return "\n".join(result), count


def supplies(source, target, sdc):
    # write_timing_model gives VDD and VSS as plain inputs, which a top would
    # take for signals; the kit's cells declare them as pg_pin groups instead.
    text = read(source)
    match = re.search(r"nom_voltage\s*:\s*([0-9.]+)\s*;", text)
    if not match:
        fail(f"{source} has no nom_voltage")
    voltage = match.group(1)
    for name, kind in SUPPLIES.items():
        found = re.search(rf'\n(\s*)pin\("{name}"\)\s*\{{', text)
        if not found:
            fail(f"{source} has no pin {name}")
        end = group_end(text, found.start())
        indent = found.group(1)
        replacement = (f'\n{indent}pg_pin("{name}") {{\n{indent}  pg_type : {kind};\n'
                       f'{indent}  voltage_name : "{name}";\n{indent}}}')
        text = text[:found.start()] + replacement + text[end:]
    unit = re.search(r"\n(\s*)voltage_unit\s*:[^\n]*\n", text)
    if not unit:
        fail(f"{source} has no voltage_unit")
    maps = f'{unit.group(1)}voltage_map (VDD, {voltage});\n{unit.group(1)}voltage_map (VSS, 0);\n'
    text = text[:unit.end()] + maps + text[unit.end():]
    found = limits(sdc)
    text, count = transitions(text, found)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"handoff_liberty: {target}: VDD and VSS as pg_pin at {voltage} V, max_transition on {count} inputs "
          f"({found['clock_path']} on clocks, {found['data_path']} on data)")


def numbers(block, table):
    values = []
    for found in re.finditer(rf"{table}\([^)]*\)\s*\{{[^}}]*?values\(([^)]*)\)", block):
        values += [float(item) for item in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", found.group(1))]
    return values


def pins(path):
    """Each pin: direction, capacitance, is a clock, and its arcs by kind."""
    text = read(path)
    found = {}
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        block = text[match.start():group_end(text, match.start())]
        name = match.group(1)
        direction = re.search(r"direction\s*:\s*(\w+)", block)
        capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.]+)", block)
        pin = {
            "direction": direction.group(1) if direction else "",
            "capacitance": float(capacitance.group(1)) if capacitance else None,
            "clock": re.search(r"clock\s*:\s*true", block) is not None,
            "setup": 0, "hold": 0, "output": 0, "tree": 0, "delays": [],
        }
        for timing in re.finditer(r"timing\(\)\s*\{", block):
            arc = block[timing.start():group_end(block, timing.start())]
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            kind = kind.group(1) if kind else "combinational"
            if kind.startswith("setup"):
                pin["setup"] += 1
            elif kind.startswith("hold"):
                pin["hold"] += 1
            elif kind in ("rising_edge", "falling_edge"):
                pin["output"] += 1
                pin["delays"] += numbers(arc, "cell_rise") + numbers(arc, "cell_fall")
            elif kind.endswith("clock_tree_path"):
                pin["tree"] += 1
                pin["delays"] += numbers(arc, "cell_rise") + numbers(arc, "cell_fall")
            else:
                pin["other"] = pin.get("other", 0) + 1
        found[name] = pin
    if "pg_pin" not in text:
        fail(f"{path} declares no pg_pin")
    return found


def connections(path):
    """Each port's connection inside the block, from the pin table."""
    found = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if not line.startswith("#") and len(fields) > 3 and fields[2] not in ("POWER", "GROUND"):
                    found[fields[0]] = fields[3]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not found:
        fail(f"{path} lists no port")
    return found


def check(report, table, paths, no_hold, untimed):
    corners = ["ss", "tt", "ff"]
    inside = connections(table)
    models = {corner: pins(path) for corner, path in zip(corners, paths)}
    names = sorted(models["ss"])
    problems = []
    for corner in corners[1:]:
        if sorted(models[corner]) != names:
            problems.append(f"{corner} has other ports than ss")
    if names != sorted(inside):
        problems.append("the models' ports are not the database's: "
                        + " ".join(sorted(set(names) ^ set(inside))[:10]))
    if not names:
        fail("no ports")

    lines = ["Timing models of csip, functional mode: arcs and capacitance per port",
             "files: " + " ".join(paths), "",
             f"{'port':<18} {'dir':<6} {'cap ss/tt/ff (fF)':<22} {'setup':>5} {'hold':>5} {'clk-q':>5}"
             f" {'clk-q ss/tt/ff (ps, 1.44 fF)':<30} note"]
    totals = {corner: {"setup": 0, "hold": 0, "output": 0, "tree": 0} for corner in corners}
    for name in names:
        per = [models[corner].get(name) for corner in corners]
        if None in per:
            continue
        for corner, pin in zip(corners, per):
            for kind in totals[corner]:
                totals[corner][kind] += pin[kind]
            if pin.get("other"):
                problems.append(f"{name} at {corner} has {pin['other']} arcs of another kind")
        ss, tt, ff = per
        connection = inside.get(name, "")
        arcs = {(pin["setup"], pin["hold"], pin["output"], pin["tree"]) for pin in per}
        if len(arcs) != 1:
            problems.append(f"{name} has a different arc count in some corner")
        if connection != "open" and any(pin["capacitance"] is None or pin["capacitance"] <= 0 for pin in per):
            problems.append(f"{name} has no capacitance")
        note = ""
        if connection in ("open", "tied"):
            note = "reaches no cell" if connection == "open" else "driven by a tie cell"
            if arcs != {(0, 0, 0, 0)}:
                problems.append(f"{name} is {connection} inside the block but has arcs")
        elif ss["clock"]:
            note = "clock"
            if ss["tree"] != 2:
                problems.append(f"{name} is a clock without its two clock tree arcs")
        elif ss["direction"] == "input":
            if name in untimed:
                note = "untimed in this mode"
                if ss["setup"] or ss["hold"]:
                    problems.append(f"{name} is listed as untimed but has arcs")
            elif name in no_hold:
                note = "no hold (asynchronous)"
                if not ss["setup"]:
                    problems.append(f"{name} has no setup arc")
            elif not ss["setup"] or not ss["hold"]:
                problems.append(f"{name} lacks a setup or a hold arc")
        elif ss["direction"] == "output":
            if not ss["output"]:
                problems.append(f"{name} has no clock-to-output arc")
        else:
            problems.append(f"{name} has direction {ss['direction']}")
        first = ""
        if ss["delays"]:
            if len(ss["delays"]) != len(ff["delays"]):
                problems.append(f"{name}: ss and ff tables differ in size")
            elif any(fast >= slow for fast, slow in zip(ff["delays"], ss["delays"])):
                problems.append(f"{name}: ff clock-to-output is not below ss")
            first = "/".join(f"{pin['delays'][0]:.0f}" for pin in per)
        capacitance = "/".join(f"{pin['capacitance']:.2f}" if pin["capacitance"] else "-" for pin in per)
        lines.append(f"{name:<18} {ss['direction']:<6} {capacitance:<22} {ss['setup']:>5} {ss['hold']:>5}"
                     f" {ss['output']:>5} {first:<30} {note}")

    lines.append("")
    for corner in corners:
        count = totals[corner]
        lines.append(f"{corner}: {len(models[corner])} ports, {count['setup']} setup, {count['hold']} hold, "
                     f"{count['output']} clock-to-output and {count['tree']} clock tree arcs")
    outputs = [name for name in names if models["ss"][name]["output"]]
    for corner in ("tt", "ff"):
        worst = max(max(models[corner][name]["delays"]) for name in outputs) if outputs else 0
        lines.append(f"{corner}: largest clock-to-output {worst:.1f} ps")
    if outputs:
        lines.append(f"ss: largest clock-to-output "
                     f"{max(max(models['ss'][name]['delays']) for name in outputs):.1f} ps")
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("FAIL" if problems else "PASS")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-(len(problems) + 6):]))
    return 1 if problems else 0


def main(arguments):
    if len(arguments) == 4 and arguments[0] == "supplies":
        supplies(arguments[1], arguments[2], arguments[3])
        return 0
    if len(arguments) >= 6 and arguments[0] == "check":
        lists = {"--no-hold": [], "--untimed": []}
        current = None
        for argument in arguments[6:]:
            if argument in lists:
                current = lists[argument]
            elif current is None:
                fail(f"unexpected {argument}")
            else:
                current.append(argument)
        return check(arguments[1], arguments[2], arguments[3:6], lists["--no-hold"], lists["--untimed"])
    print(__doc__.strip().split("\n\n")[1], file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
