import argparse
import os
import re
import sys

CHAINS = 8
CLOCK_PORTS = ("clk", "aclk")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
Q_DELAY = "0.1"


class TraceError(Exception):
    pass


# VERILOG READING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        if token[0] != "\\":
            token = re.sub(r"\s+", "", token)
        yield token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def read_model_ports(path):
    ports = {}
    module = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                ports[module] = {}
                continue
            match = re.match(r"\s*(input|output|inout)\b(\s*\[[^\]]*\])?\s*([^;]*);", line)
            if match and module:
                for name in match.group(3).split(","):
                    if name.strip():
                        ports[module][name.strip()] = match.group(1)
    return ports


def split_connection(expression):
    if expression and expression[0] == "{" and expression[-1] == "}":
        nets = [token for token in expression[1:-1] if token != ","]
    else:
        nets = expression
    for net in nets:
        if not re.match(r"\\\S+$|[A-Za-z_][\w$]*(\[\d+\])?$|\d*'[bBhHdD]", net):
            raise TraceError("unparsed pin connection: " + " ".join(expression))
    if len(nets) > 1 and expression[0] != "{":
        raise TraceError("unparsed pin connection: " + " ".join(expression))
    return nets


def read_netlist(path, models):
    with open(path) as handle:
        text = handle.read()
    module = None
    instances = {}
    aliases = []
    ports = {}
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = statement[1]
            continue
        if head == "endmodule":
            if module == "rana_tnr":
                break
            module = None
            continue
        if module != "rana_tnr":
            continue
        if head in ("input", "output", "inout"):
            width = 1
            names = statement[1:]
            if names and names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                width = abs(msb - lsb) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    ports[name] = (head, width)
            continue
        if head in ("wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            if len(statement) != 4 or statement[2] != "=":
                raise TraceError("unparsed assignment: " + " ".join(statement))
            aliases.append((statement[1], statement[3]))
            continue
        cell, name = head, statement[1]
        if cell not in models:
            raise TraceError(f"no model for cell {cell} of instance {name}")
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise TraceError("unparsed instance: " + " ".join(statement[:12]))
        pins = {}
        body = statement[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise TraceError(f"unparsed connection of {name}: " + " ".join(body[position:position + 6]))
            pin = body[position + 1]
            depth = 0
            stop = position + 2
            while True:
                if body[stop] == "(":
                    depth += 1
                elif body[stop] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                stop += 1
            if pin not in models[cell]:
                raise TraceError(f"cell {cell} has no pin {pin} (instance {name})")
            pins[pin] = split_connection(body[position + 3:stop])
            position = stop + 1
        instances[name] = (cell, pins)
    if not instances:
        raise TraceError("no instances of module rana_tnr found")
    return instances, aliases, ports


# CONNECTIVITY
class Netlist:
    def __init__(self, path, models):
        self.models = models
        self.instances, aliases, self.ports = read_netlist(path, models)
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.sinks = {}
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if "'" in net:
                        continue
                    net = find(net)
                    if models[cell][pin] == "output":
                        if net in self.driver:
                            raise TraceError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks.setdefault(net, []).append((name, pin))
        self.output_ports = {}
        for port, (direction, width) in self.ports.items():
            if direction != "output":
                continue
            bits = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
            for bit in bits:
                self.output_ports.setdefault(find(bit), []).append(bit)

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return self.find(nets[0]) if nets else None

    # Scan-data pins and scan outputs reached through buffers, delay cells and
    # inverters, with the inversion along the way.
    def endpoints(self, start):
        found = []
        seen = set()
        queue = [(self.find(start), 0)]
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, parity))
            for name, pin in self.sinks.get(net, []):
                cell = self.cell(name)
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, parity))
                elif PASS_CELL.match(cell) and pin == "A":
                    output = self.net(name, "Y" if "_inv_" in cell else "X")
                    if output:
                        queue.append((output, parity ^ ("_inv_" in cell)))
        return found

    def clock_port(self, name):
        net = self.net(name, "CLK")
        for _ in range(64):
            if net is None:
                return "none"
            if net in CLOCK_PORTS:
                return net
            if net not in self.driver:
                return "undriven"
            driver, _pin = self.driver[net]
            cell = self.cell(driver)
            if PASS_CELL.match(cell):
                net = self.net(driver, "A")
            elif cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
                net = self.net(driver, "CLK")
            else:
                return f"{cell} {driver}"
        return "too deep"


def trace(netlist, chain):
    flops = []
    on_chain = set()
    inverted = 0
    net = f"scan_in[{chain}]"
    last = net
    while True:
        found = netlist.endpoints(net)
        if not found:
            raise TraceError(f"ends after {last}, whose output reaches no scan-data pin or scan_out", flops)
        if len(found) > 1:
            names = ", ".join(sorted(name for _, name, _ in found)[:3])
            raise TraceError(f"forks after {last} to {names}", flops)
        kind, name, parity = found[0]
        inverted ^= parity
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise TraceError(f"reaches {name} instead of scan_out[{chain}]", flops)
            return flops, inverted
        if name in on_chain:
            raise TraceError(f"loops back to {name}", flops)
        flops.append(name)
        on_chain.add(name)
        net = netlist.net(name, "Q")
        last = name
        if net is None:
            raise TraceError(f"ends at {name}, whose Q is open", flops)


# RUN-TIME MODELS
# Every flop model gets a 0.1 ns Q delay. The clock tree has no delay in this
# simulation, so a flop late on the tree would otherwise capture the new value
# of its predecessor.
def write_cells(source, target, used_flops):
    with open(source) as handle:
        text = handle.read()
    patched = set()

    def module(match):
        body = match.group(0)
        if not re.search(r"\bihp_dff", body):
            return body
        body, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", rf"buf #({Q_DELAY}) (\1,", body)
        if count:
            patched.add(match.group(1))
        return body

    text = re.sub(r"^module\s+(\w+).*?^endmodule", module, text, flags=re.S | re.M)
    missing = sorted(set(used_flops) - patched)
    if missing:
        raise TraceError("no Q output found to delay in the models of " + ", ".join(missing))
    with open(target, "w") as handle:
        handle.write(text)


# The SRAMs are on no chain, so they are black boxes with unknown outputs.
def write_stubs(netlist, sram_dir, target):
    lines = []
    for cell in sorted({cell for cell, _ in netlist.instances.values() if cell.startswith("RM_IHPSG13")}):
        path = os.path.join(sram_dir, cell + ".v")
        if not os.path.exists(path):
            raise TraceError(f"no model for {cell} in {sram_dir}")
        declarations = []
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", line)
                if match:
                    declarations.append(match.groups())
        if not any(direction == "output" for direction, _, _ in declarations):
            raise TraceError(f"no output ports found in {path}")
        lines.append(f"module {cell} ({', '.join(name for _, _, name in declarations)});")
        for direction, width, name in declarations:
            lines.append(f"  {direction} {width or ''} {name};".replace("  ;", ";"))
        for direction, width, name in declarations:
            if direction == "output":
                lines.append(f"  assign {name} = 'x;")
        lines.append("endmodule")
        lines.append("")
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


# COMMANDS
def command_trace(arguments):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    sram_dir = os.path.join(kit, "sg13g2_sram", "verilog")
    for path in (arguments.netlist, cells):
        if not os.path.exists(path):
            print(f"TRACE missing file {path}")
            return 2
    models = read_model_ports(cells)
    for path in os.listdir(sram_dir) if os.path.isdir(sram_dir) else []:
        if path.endswith(".v"):
            models.update(read_model_ports(os.path.join(sram_dir, path)))
    try:
        netlist = Netlist(arguments.netlist, models)
        used_flops = {cell for cell, _ in netlist.instances.values() if SCAN_FLOP.match(cell)}
        write_cells(cells, os.path.join(arguments.build, "cells.v"), used_flops)
        write_stubs(netlist, sram_dir, os.path.join(arguments.build, "sram_stub.v"))
    except TraceError as error:
        print(f"TRACE {error.args[0]}")
        return 2

    status = 0
    traced = set()
    order = open(os.path.join(arguments.build, "order.txt"), "w")
    with open(os.path.join(arguments.build, "chains.tsv"), "w") as table:
        for chain in range(CHAINS):
            try:
                flops, parity = trace(netlist, chain)
                clocks = sorted({netlist.clock_port(name) for name in flops})
                clock = clocks[0] if len(clocks) == 1 else "mixed"
                problem = "" if clock in CLOCK_PORTS else "flops on " + " and ".join(clocks)
                if not flops:
                    problem = "holds no flop"
                traced.update(flops)
                order.writelines(f"{chain} {position} {name}\n" for position, name in enumerate(flops))
                table.write(f"{chain}\t{clock}\t{len(flops)}\t{parity}\t{problem}\n")
            except TraceError as error:
                problem = error.args[0]
                partial = error.args[1] if len(error.args) > 1 else []
                length = len(partial)
                traced.update(partial)
                table.write(f"{chain}\tnone\t{length}\t0\ttrace {problem}\n")
            if problem:
                status = 1
    order.close()
    with open(os.path.join(arguments.build, "flops.txt"), "w") as listing:
        total = 0
        for name, (cell, _) in sorted(netlist.instances.items()):
            if SCAN_FLOP.match(cell):
                total += 1
                if name not in traced:
                    listing.write(name + "\n")
    print(f"TRACE {total} scan flops, {len(traced)} on traced chains")
    return status


def command_report(arguments):
    chains = {}
    with open(os.path.join(arguments.build, "chains.tsv")) as table:
        for line in table:
            chain, clock, length, parity, problem = line.rstrip("\n").split("\t")
            chains[int(chain)] = [clock, int(length), problem]
    results = {}
    unexpected = []
    done = False
    if os.path.exists(arguments.log):
        with open(arguments.log) as log:
            for line in log:
                fields = line.split()
                if fields[:1] == ["CHAIN"] and len(fields) >= 4:
                    values = dict(field.split("=", 1) for field in fields[3:] if "=" in field)
                    results[int(fields[1])] = (fields[2], values)
                elif fields == ["DONE"]:
                    done = True
                elif line.strip() and not re.search(r": \$finish called at \d+", line):
                    unexpected.append(line.strip())
    failures = 0
    for chain in range(CHAINS):
        clock, length, problem = chains.get(chain, ["none", 0, "not traced"])
        verdict, values = results.get(chain, ("", {}))
        compared = max(0, arguments.cycles - length + 1)
        if problem:
            verdict = "FAIL " + problem
        elif not done or not verdict:
            verdict = "FAIL no result from the simulation"
        elif verdict == "PASS" and values.get("checked") == str(compared) and compared > 0:
            verdict = f"PASS {compared} bits compared"
        elif verdict == "PASS":
            verdict = f"FAIL {values.get('checked')} bits compared, {compared} expected"
        else:
            verdict = (f"FAIL first mismatch at shift cycle {values.get('cycle')}, expected "
                       f"{values.get('expected')}, got {values.get('got')}, "
                       f"{values.get('errors')} of {values.get('checked')} bits wrong")
        failures += not verdict.startswith("PASS")
        print(f"chain {chain}  {clock:<4}  length {length:>4}  {verdict}")
    with open(os.path.join(arguments.build, "flops.txt")) as listing:
        stray = listing.read().split()
    if stray:
        print(f"{len(stray)} scan flops on no chain, first {stray[0]}")
    for line in unexpected[:5]:
        print("unexpected simulator output: " + line)
    if failures or stray or unexpected:
        print(f"SCAN SHIFT FAIL {failures} of {CHAINS} chains")
        return 1
    print(f"SCAN SHIFT PASS {CHAINS} chains, {arguments.cycles} shift cycles")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("build")
    report_parser = commands.add_parser("report")
    report_parser.add_argument("build")
    report_parser.add_argument("log")
    report_parser.add_argument("cycles", type=int)
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return command_trace(arguments)
        return command_report(arguments)
    except Exception as error:
        print(f"scan_shift.py {arguments.command} failed: {error!r}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
