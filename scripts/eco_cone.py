#!/usr/bin/env python3
"""Fan-in of registers in two gate-level netlists."""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fake)")


# Read instances, their pins and the nets on them
def read_netlist(path):
    text = open(path).read()
    drivers = {}
    inputs = {}
    cells = {}
    ports = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", text, re.M):
        high, low, name = match.groups()
        if high is None:
            ports.add(name)
        else:
            for bit in range(int(low), int(high) + 1):
                ports.add(f"{name}[{bit}]")
    for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        target, source = (clean(part) for part in match.groups())
        drivers[target] = ("assign", "BUF", {"A": source})
    instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = clean(name)
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        cells[name] = cell
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = (name, cell, pins)
        inputs[name] = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}
    return drivers, inputs, cells, ports


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


# Walk back from a register's data pin to registers, macros and ports
def cone(netlist, register):
    drivers, inputs, cells, ports = netlist
    if register not in inputs:
        sys.exit(f"eco_cone: FAIL no register {register}")
    start = inputs[register].get("D")
    if start is None:
        sys.exit(f"eco_cone: FAIL {register} has no D pin")
    leaves = set()
    gates = set()
    seen = set()
    stack = [start]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            leaves.add(f"port {net}")
            continue
        if re.fullmatch(r"1'b[01]", net):
            continue
        if net not in drivers:
            leaves.add(f"undriven {net}")
            continue
        name, cell, pins = drivers[net]
        if name != "assign" and SEQUENTIAL.match(cell):
            pin = [pin for pin, other in pins.items() if other == net][0]
            leaves.add(f"{name}/{pin}")
            continue
        gates.add(name)
        sources = pins.values() if name == "assign" else inputs[name].values()
        stack.extend(sources)
    return leaves, gates


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: eco_cone.py BASE.v CHANGED.v REGISTER...")
    base = read_netlist(sys.argv[1])
    changed = read_netlist(sys.argv[2])
    for register in sys.argv[3:]:
        base_leaves, base_gates = cone(base, register)
        new_leaves, new_gates = cone(changed, register)
        print(f"eco_cone: {register}: base {len(base_leaves)} sources through {len(base_gates)} gates, "
              f"changed {len(new_leaves)} sources through {len(new_gates)} gates")
        for leaf in sorted(new_leaves - base_leaves):
            print(f"eco_cone: {register}: new source {leaf}")
        for leaf in sorted(base_leaves - new_leaves):
            print(f"eco_cone: {register}: source no longer read {leaf}")


if __name__ == "__main__":
    main()
