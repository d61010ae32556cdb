#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

BUFFERS = re.compile(r"sg13g2_(buf|dlygate|dlygate4sd\d)_\d+$|sg13g2_dlygate")
CLOCK_PORTS = {"clk", "aclk"}


# LIBERTY
def read_liberty(paths):
    directions = defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = None
        pending_pin = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                if found:
                    cell = found.group(1)
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|ff_bank|latch_bank|memory|statetable)\s*\(", text) or \
                        text.startswith("clock_gating_integrated_cell"):
                    sequential.add(cell)
                found = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]:]+)\"?\s*\)", text)
                if found:
                    pending_pin = found.group(2)
                    continue
                found = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if found and pending_pin is not None:
                    directions[cell][pending_pin] = found.group(1)
                    pending_pin = None
    return directions, sequential


# NETLIST
def split_bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits.extend(split_bits(part, widths))
        return bits
    if re.match(r"\d+'[bhd]", expression):
        return []
    found = re.match(r"(\\\S+|[\w$.]+)\s*(\[(\d+)(:(\d+))?\])?$", expression)
    if not found:
        raise ValueError(f"unparsed connection: {expression}")
    name = found.group(1)
    if found.group(2):
        if found.group(4):
            high, low = int(found.group(3)), int(found.group(5))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [f"{name}[{found.group(3)}]"]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(r"module\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"module {top} not found in {path}")
    body = module.group(1)
    widths = {}
    ports = {}
    for kind, high, low, name in re.findall(r"^\s*(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;", body, re.M):
        if high:
            widths[name] = (int(high), int(low))
        if kind in ("input", "output", "inout"):
            ports[name] = kind
    if re.search(r"^\s*assign\b", body, re.M):
        raise ValueError("netlist has assign statements, which this check does not follow")
    instances = []
    for master, name, pins in re.findall(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "module", "inout"):
            continue
        connections = {}
        for pin, expression in re.findall(r"\.([\w$]+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins):
            if expression.strip():
                connections[pin] = split_bits(expression, widths)
        instances.append((master, name, connections))
    port_bits = {}
    for name, kind in ports.items():
        for bit in split_bits(name, widths):
            port_bits[bit] = (name, kind)
    return port_bits, instances


def pin_direction(directions, master, pin):
    table = directions.get(master)
    if table is None:
        raise ValueError(f"cell {master} is not in the Liberty files")
    if pin in table:
        return table[pin]
    raise ValueError(f"pin {master}/{pin} is not in the Liberty files")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--top", default="rana_tnr")
    parser.add_argument("--max-levels", type=int, default=2)
    arguments = parser.parse_args()

    directions, sequential = read_liberty(arguments.liberty)
    port_bits, instances = read_netlist(arguments.netlist, arguments.top)

    loads = defaultdict(list)     # net -> [(instance index, pin)]
    driver = {}                   # net -> (instance index, pin)
    for index, (master, name, connections) in enumerate(instances):
        for pin, bits in connections.items():
            direction = pin_direction(directions, master, pin)
            for bit in bits:
                if direction == "output":
                    driver[bit] = (index, pin)
                else:
                    loads[bit].append((index, pin))

    faults = []
    worst = {}

    # INPUTS
    # Longest chain of logic cells (buffers not counted) from each input bit to
    # a flop, latch, clock gate or SRAM pin.
    depth_memo = {}
    deepest_step = {}

    def depth_from(net, trail):
        if net in depth_memo:
            return depth_memo[net]
        if net in trail:
            raise ValueError(f"combinational loop through {net}")
        trail.add(net)
        deepest = 0
        for index, pin in loads.get(net, []):
            master, name, connections = instances[index]
            if master in sequential or master not in directions:
                continue
            step = 0 if BUFFERS.match(master) else 1
            for out_pin, bits in connections.items():
                if directions[master].get(out_pin) != "output":
                    continue
                for bit in bits:
                    if bit in port_bits:
                        faults.append(f"combinational path from an input to output {port_bits[bit][0]} through {name}")
                    levels = step + depth_from(bit, trail)
                    if levels > deepest or net not in deepest_step:
                        deepest = max(deepest, levels)
                        deepest_step[net] = (f"{master} {name}", bit)
        trail.discard(net)
        depth_memo[net] = deepest
        return deepest

    for bit, (name, kind) in sorted(port_bits.items()):
        if kind != "input" or name in CLOCK_PORTS:
            continue
        levels = depth_from(bit, set())
        worst[name] = max(worst.get(name, 0), levels)

    for name, levels in sorted(worst.items()):
        status = "ok" if levels <= arguments.max_levels else "FAIL"
        print(f"input  {name:14s} {levels:3d} levels to its first register  {status}")
        if levels > arguments.max_levels:
            start = next(bit for bit, (port, kind) in port_bits.items() if port == name and depth_from(bit, set()) == levels)
            chain = []
            while start in deepest_step and len(chain) < 40:
                cell, start = deepest_step[start]
                chain.append(cell.split()[0].replace("sg13g2_", ""))
            faults.append(f"input {name} passes {levels} levels of logic, more than {arguments.max_levels} ({' '.join(chain)})")

    # OUTPUTS
    # Each output bit is driven by a register, through buffers only, or tied.
    for bit, (name, kind) in sorted(port_bits.items()):
        if kind != "output":
            continue
        net = bit
        path = []
        while True:
            if net not in driver:
                faults.append(f"output {bit} has no driver")
                break
            index, pin = driver[net]
            master, instance, connections = instances[index]
            path.append(master)
            if master in sequential:
                break
            if master.startswith("sg13g2_tiel") or master.startswith("sg13g2_tiehi"):
                break
            if not BUFFERS.match(master):
                faults.append(f"output {bit} is driven by logic ({master} {instance})")
                break
            inputs = [bits[0] for pin, bits in connections.items() if directions[master].get(pin) == "input"]
            net = inputs[0]
    outputs = sorted({name for bit, (name, kind) in port_bits.items() if kind == "output"})
    print(f"outputs checked: {len(outputs)} ports")

    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        print(f"PORT REGISTERS FAIL ({len(faults)} faults)")
        return 1
    print(f"PORT REGISTERS PASS (inputs within {arguments.max_levels} levels, outputs from registers)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RecursionError) as error:
        print(f"PORT REGISTERS FAIL: {error}")
        sys.exit(1)
