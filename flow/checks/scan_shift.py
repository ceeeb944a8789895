"""Trace every scan chain of the final netlist and write its shift testbench and cell models."""

import glob
import os
import re
import sys

netlist_path, kit, out = sys.argv[1:4]
CHAINS = 16


def fail(message):
    sys.exit(f"CHECK FAIL: {message}")


try:
    with open(netlist_path) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {netlist_path}: {error}")

# Ports, instances and assigns of the flat netlist
module = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
if not module:
    fail(f"no module in {netlist_path}")
top = module.group(1)
ports = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
    for name in names.split(","):
        ports[name.strip()] = (direction, width)

NAME = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
instances = {}
for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?|\s*)\);", text, re.S | re.M):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*" + NAME + r"?\s*\)", body)}
    instances[name.strip()] = (master, pins)
aliases = dict((left.strip(), right.strip()) for left, right in
               re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
loads = {}
drivers = {}
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if pin in OUTPUTS:
            drivers.setdefault(net, []).append((name, pin))
        else:
            loads.setdefault(net, []).append((name, pin))
for left, right in aliases.items():
    drivers.setdefault(left, []).append(("assign", right))
for net, found in drivers.items():
    if len(found) > 1:
        fail(f"net {net} has {len(found)} drivers: {found[:3]}")


def follow(net, depth=0):
    """Next scan flop (or the scan_out port) from a net, through buffers and inverters."""
    found = []
    for left, right in aliases.items():
        if right == net and left.startswith("scan_out["):
            found.append(("port", left, 0))
    if net.startswith("scan_out["):
        found.append(("port", net, 0))
    for name, pin in loads.get(net, []):
        master = instances[name][0]
        if master.startswith("SDFH") and pin == "SI":
            found.append(("flop", name, 0))
        elif re.match(r"(BUF|HB)", master) and pin == "A" and depth < 8:
            found += follow(instances[name][1]["Y"], depth + 1)
        elif re.match(r"(INV|CKINV)", master) and pin == "A" and depth < 8:
            found += [(kind, item, inverted + 1) for kind, item, inverted in
                      follow(instances[name][1]["Y"], depth + 1)]
    return found


chains = []
on_chain = set()
for index in range(CHAINS):
    net = f"scan_in[{index}]"
    length = 0
    inversions = 0
    while True:
        found = follow(net)
        if len(found) != 1:
            fail(f"chain {index} after {length} flops reaches {len(found)} scan inputs: {found[:4]}")
        kind, item, inverted = found[0]
        inversions += inverted
        if kind == "port":
            if item != f"scan_out[{index}]":
                fail(f"chain {index} ends at {item}")
            break
        master, pins = instances[item]
        if master.startswith("SDFHx") is False:
            fail(f"chain {index} runs through {master}")
        length += 1
        inversions += 1
        on_chain.add(item)
        if length > len(instances):
            fail(f"chain {index} loops")
        net = pins["QN"]
    chains.append((length, inversions % 2))
    print(f"scan: chain {index} has {length} flops and inverts {'odd' if inversions % 2 else 'even'}")

# A flop cut out of its chain leaves the chain shorter but still shifting.
off_chain = sorted(name.strip() for name, (master, _) in instances.items()
                   if master.startswith(("SDF", "DFF")) and name not in on_chain)
if off_chain:
    fail(f"{len(off_chain)} flops on no chain, e.g. {off_chain[:4]}")

# Cell models from the Liberty functions; flops, clock gates and ties by kind
used = sorted({master for master, _ in instances.values()})
libraries = {}
for path in sorted(glob.glob(os.path.join(kit, "lib", "asap7sc7p5t_*_TT_nldm_*.lib"))):
    with open(path) as handle:
        for cell in re.split(r"\n\s*cell\s*\(", handle.read())[1:]:
            name = cell.split(")", 1)[0].strip()
            libraries[name] = cell
models = []
for master in used:
    if master == "fakeram_256x64":
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        models.append(f"module {master} ();\nendmodule\n")
        continue
    body = libraries.get(master)
    if body is None:
        fail(f"no Liberty cell {master}")
    pins = re.findall(r"\n\s*pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S)
    inputs = [pin for pin, attributes in pins if "direction : input" in attributes]
    outputs = [(pin, attributes) for pin, attributes in pins if "direction : output" in attributes]
    header = f"module {master} ({', '.join(inputs + [pin for pin, _ in outputs])});\n" + \
        "".join(f"  input {pin};\n" for pin in inputs)
    if master.startswith("SDFH"):
        models.append(header + "  output reg QN;\n  always @(posedge CLK) QN <= #0.1 ~(SE ? SI : D);\nendmodule\n")
    elif master.startswith("DFFHQN"):
        models.append(header + "  output reg QN;\n  always @(posedge CLK) QN <= #0.1 ~D;\nendmodule\n")
    elif master.startswith("ICG"):
        models.append(header + "  output GCLK;\n  reg enable;\n  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                      "  assign GCLK = CLK & enable;\nendmodule\n")
    else:
        lines = [header]
        for pin, attributes in outputs:
            function = re.search(r'function\s*:\s*"([^"]*)"', attributes)
            if not function:
                fail(f"{master}/{pin} has no function")
            expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            expression = {"0": "1'b0", "1": "1'b1"}.get(expression.strip(), expression)
            lines.append(f"  output {pin};\n  assign {pin} = {expression};\n")
        models.append("".join(lines) + "endmodule\n")
os.makedirs(out, exist_ok=True)
with open(os.path.join(out, "cells.v"), "w") as handle:
    handle.write("// Generated by flow/checks/scan_shift.py from the kit's Liberty; do not edit\n")
    handle.write("`timescale 1ns/1ps\n" + "\n".join(models))

# Testbench: both clocks at 100 MHz in phase, scan_en high, a random
# pattern on every chain, each bit checked when it leaves the chain.
longest = max(length for length, _ in chains)
cycles = 2 * longest + 64
connections = []
declarations = []
for name, (direction, width) in sorted(ports.items()):
    declarations.append(f"  {'wire' if direction == 'output' else 'reg'} {width} {name};")
    connections.append(f".{name}({name})")
lengths = " ".join(f"lengths[{index}] = {length};" for index, (length, _) in enumerate(chains))
parities = " ".join(f"parities[{index}] = {parity};" for index, (_, parity) in enumerate(chains))
testbench = f"""// Generated by flow/checks/scan_shift.py from {os.path.basename(netlist_path)}; do not edit
`timescale 1ns/1ps
module scan_shift_tb;
{chr(10).join(declarations)}
  {top} dut ({', '.join(connections)});

  reg [15:0] history [0:{cycles}];
  integer lengths [0:15];
  integer parities [0:15];
  integer cycle, chain, errors, checked;
  reg expected;

  initial begin
    {lengths}
    {parities}
    errors = 0;
    checked = 0;
    {' '.join(f'{name} = 0;' for name, (direction, _) in sorted(ports.items()) if direction == 'input')}
    rst_n = 1;
    presetn = 1;
    scan_en = 1;
    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin
      history[cycle] = $random;
      scan_in = history[cycle];
      #4 clk = 1; pclk = 1;
      #1 for (chain = 0; chain < 16; chain = chain + 1)
        if (cycle >= lengths[chain] - 1 && lengths[chain] > 0) begin
          expected = history[cycle - lengths[chain] + 1][chain] ^ parities[chain];
          checked = checked + 1;
          if (scan_out[chain] !== expected) begin
            errors = errors + 1;
            if (errors < 20)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      #4 clk = 0; pclk = 0;
      #1;
    end
    $display("scan: %0d bits checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 0)
      $display("CHECK PASS: scan shift");
    else
      $display("CHECK FAIL: scan shift");
    $finish;
  end
endmodule
"""
with open(os.path.join(out, "scan_shift_tb.v"), "w") as handle:
    handle.write(testbench)
