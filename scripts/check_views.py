#!/usr/bin/env python3
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db

DESIGN = "rana_tnr"
CORNERS = ("slow", "typ", "fast")
RC_CORNERS = ("max", "nom", "min")
MODES = ("func", "shift")
NETLISTS = (f"{DESIGN}.v", f"{DESIGN}.pg.v", f"{DESIGN}.phys.v")
OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
OUTLINE_LAYER = (189, 4)               # DIEAREA in the kit's stream map
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class Fault(Exception):
    pass


def unparsed(path, number, line):
    raise Fault(f"{path.name}:{number}: unparsed line: {line.strip()}")


def lines_of(path):
    if not path.is_file():
        raise Fault(f"{path} is missing")
    with open(path) as source:
        yield from enumerate(source, 1)


def describe(port):
    direction, bits = port
    return direction + (f" [{bits[0]}:{bits[1]}]" if bits else "")


def compare(label, found, expected, reference):
    faults = []
    for name in sorted(set(found) | set(expected)):
        if name not in found:
            faults.append(f"{label} lacks {name}")
        elif name not in expected:
            faults.append(f"{label} has {name}, which {reference} lacks")
        elif found[name] != expected[name]:
            faults.append(f"{label} gives {name} as {describe(found[name])}, {reference} as {describe(expected[name])}")
    return faults


def bit_names(ports):
    found = {}
    for name, (direction, bits) in ports.items():
        if bits:
            low, high = sorted(bits)
            found.update({f"{name}[{bit}]": (direction, None) for bit in range(low, high + 1)})
        else:
            found[name] = (direction, None)
    return found


# NETLIST
def read_netlist(path):
    header, names, ports = None, [], {}
    for number, line in lines_of(path):
        if header is None:
            if line.startswith(f"module {DESIGN} ("):
                header = line[len(f"module {DESIGN} ("):]
                if ");" in header:
                    names, header = header.split(");")[0].split(","), ""
            continue
        if header:
            header += line
            if ");" in line:
                names, header = header.split(");")[0].split(","), ""
            continue
        if not re.match(r"\s*(input|output|inout)\b", line):
            break
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);\s*", line)
        if not match:
            unparsed(path, number, line)
        direction, msb, lsb, name = match.groups()
        ports[name] = (direction, (int(msb), int(lsb)) if msb else None)
    names = [name.strip() for name in names]
    if not ports or sorted(names) != sorted(ports):
        raise Fault(f"{path.name}: the ports of module {DESIGN} and their declarations differ")
    return ports


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def liberty_tokens(path):
    if not path.is_file():
        raise Fault(f"{path} is missing")
    text, position, line, tokens = path.read_text(), 0, 1, []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            unparsed(path, line, text[position:].split("\n")[0])
        word = match.group()
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            tokens.append((word.strip('"'), line))
        line += word.count("\n")
        position = match.end()
    return tokens


def read_group(path, tokens, index, lines):
    group = {"attributes": {}, "tables": {}, "groups": []}
    while index < len(tokens) and tokens[index][0] != "}":
        name, line = tokens[index]
        following = tokens[index + 1][0] if index + 1 < len(tokens) else ""
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end][0] not in (";", ":", "{", "}"):
                end += 1
            if end == index + 2 or end == len(tokens) or tokens[end][0] != ";":
                unparsed(path, line, lines[line - 1])
            group["attributes"][name] = " ".join(word for word, _ in tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            end = index + 2
            while end < len(tokens) and tokens[end][0] not in ("(", ")", ";", "{", "}", ":"):
                end += 1
            if end + 1 >= len(tokens) or tokens[end][0] != ")" or tokens[end + 1][0] not in (";", "{"):
                unparsed(path, line, lines[line - 1])
            arguments = [word for word, _ in tokens[index + 2:end] if word != ","]
            if tokens[end + 1][0] == ";":
                group["tables"][name] = arguments
                index = end + 2
                continue
            child, index = read_group(path, tokens, end + 2, lines)
            if index >= len(tokens):
                raise Fault(f"{path.name}: group {name} from line {line} is not closed")
            child.update(kind=name, arguments=arguments, line=line)
            group["groups"].append(child)
            index += 1
        else:
            unparsed(path, line, lines[line - 1])
    return group, index


def read_liberty(path):
    tokens = liberty_tokens(path)
    lines = path.read_text().split("\n")
    top, index = read_group(path, tokens, 0, lines)
    if index != len(tokens) or [group["kind"] for group in top["groups"]] != ["library"]:
        raise Fault(f"{path.name}: not one library group")
    library = top["groups"][0]
    types = {group["arguments"][0]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["arguments"] == [DESIGN]]
    if len(cells) != 1:
        raise Fault(f"{path.name}: no cell {DESIGN}")
    ports, supplies, delays = {}, {}, []
    for group in cells[0]["groups"]:
        name, attributes = group["arguments"][0], group["attributes"]
        if group["kind"] == "pg_pin":
            supplies[name] = attributes.get("pg_type")
            continue
        if group["kind"] not in ("pin", "bus"):
            continue
        if "direction" not in attributes:
            raise Fault(f"{path.name}:{group['line']}: {name} has no direction")
        bits = None
        if group["kind"] == "bus":
            bus_type = types.get(attributes.get("bus_type"))
            if not bus_type:
                raise Fault(f"{path.name}:{group['line']}: bus {name} has no type")
            bits = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
            for pin in group["groups"]:
                if pin["kind"] == "pin" and pin["attributes"].get("direction") != attributes["direction"]:
                    raise Fault(f"{path.name}:{pin['line']}: {pin['arguments'][0]} is {pin['attributes'].get('direction')} in a bus of direction {attributes['direction']}")
        ports[name] = (attributes["direction"], bits)
        for pin in [group] + group["groups"]:
            for timing in pin["groups"]:
                if timing["kind"] == "timing" and timing["attributes"].get("timing_type") == "rising_edge":
                    for table in timing["groups"]:
                        if table["kind"] == "cell_rise" and "values" in table["tables"]:
                            delays.append(float(table["tables"]["values"][0].split(",")[0]))
    return ports, supplies, delays


# LEF
LEF_STATEMENTS = {
    "VERSION": r"VERSION \S+ ;", "BUSBITCHARS": r'BUSBITCHARS "\S+" ;', "DIVIDERCHAR": r'DIVIDERCHAR "\S+" ;',
    "UNITS": r"UNITS", "DATABASE": r"DATABASE MICRONS \d+ ;", "MACRO": r"MACRO (\S+)", "FOREIGN": r"FOREIGN \S+ \S+ \S+ ;",
    "CLASS": r"CLASS BLOCK ;", "SIZE": r"SIZE (\S+) BY (\S+) ;", "PIN": r"PIN (\S+)",
    "DIRECTION": r"DIRECTION (INPUT|OUTPUT|INOUT) ;", "USE": r"USE (SIGNAL|CLOCK|POWER|GROUND) ;", "PORT": r"PORT",
    "OBS": r"OBS", "LAYER": r"LAYER (\S+) ;", "RECT": r"RECT (\S+) (\S+) (\S+) (\S+) ;", "END": r"END ?(\S*)",
}


def read_lef(path):
    lef = {"size": None, "macro": None, "pins": {}, "obstructions": []}
    pin, layer, block = None, None, None
    for number, line in lines_of(path):
        words = " ".join(line.split())
        if not words or words.startswith("#"):
            continue
        key = words.split()[0]
        match = re.fullmatch(LEF_STATEMENTS.get(key, "(?!)"), words)
        if not match:
            unparsed(path, number, line)
        if key == "MACRO":
            lef["macro"] = match[1]
        elif key == "SIZE":
            lef["size"] = (float(match[1]), float(match[2]))
        elif key == "PIN":
            pin = lef["pins"].setdefault(match[1], {"shapes": []})
            block = "pin"
        elif key in ("DIRECTION", "USE") and block == "pin":
            pin[key.lower()] = match[1].lower()
        elif key == "OBS":
            block = "obs"
        elif key == "LAYER":
            layer = match[1]
        elif key == "RECT" and block in ("pin", "obs"):
            rect = tuple(round(float(value) * 1000) for value in match.groups())
            (pin["shapes"] if block == "pin" else lef["obstructions"]).append((layer, rect))
        elif key == "END" and match[1] and block == "pin":
            block = None
        elif key == "END" and not match[1] and block == "obs":
            block = None
    if lef["macro"] != DESIGN or not lef["size"] or not lef["pins"]:
        raise Fault(f"{path.name}: no macro {DESIGN} with a size and pins")
    return lef


# DEF
def read_def(path, wanted):
    design = {"rows": {}, "components": {}, "pins": {}}
    section, pin, pending = None, None, []
    for number, line in lines_of(path):
        words = " ".join(line.split())
        if words.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(words.split()[3])
        elif words.startswith("DIEAREA"):
            design["die"] = tuple(int(value) for value in re.findall(r"-?\d+", words))
        elif words.startswith("ROW "):
            match = re.fullmatch(r"ROW (\S+) \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", words)
            if not match:
                unparsed(path, number, line)
            design["rows"][match[1]] = tuple(int(value) for value in match.groups()[1:])
        elif words.startswith(("COMPONENTS ", "PINS ")):
            section = words.split()[0]
        elif words.startswith("END "):
            if words == "END PINS":
                break
            section = None
        elif section == "COMPONENTS" and words.startswith("- ") and words.split()[1] in wanted:
            match = re.fullmatch(r"- (\S+) \S+ (?:\+ SOURCE \w+ )?\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", words)
            if not match:
                unparsed(path, number, line)
            design["components"][match[1]] = (match[2], int(match[3]), int(match[4]), ORIENTATIONS.get(match[5]))
        elif section == "PINS" and words.startswith("- "):
            match = re.fullmatch(r"- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+)", words)
            if not match:
                unparsed(path, number, line)
            pin = design["pins"].setdefault(match[1], {"direction": match[2].lower(), "use": match[3].lower(), "shapes": []})
        elif section == "PINS" and words.startswith("+ LAYER "):
            match = re.fullmatch(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", words)
            if not match:
                unparsed(path, number, line)
            pending.append((match[1], tuple(int(value) for value in match.groups()[1:])))
        elif section == "PINS" and words.startswith(("+ FIXED ", "+ PLACED ")):
            match = re.fullmatch(r"\+ \w+ \( (-?\d+) (-?\d+) \) N ;", words)
            if not match or not pin:
                unparsed(path, number, line)
            x, y = int(match[1]), int(match[2])
            pin["shapes"] += [(layer, (x0 + x, y0 + y, x1 + x, y1 + y)) for layer, (x0, y0, x1, y1) in pending]
            pending = []
        elif section == "PINS" and words != "+ PORT":
            unparsed(path, number, line)
    if design.get("dbu") != 1000 or len(design.get("die", ())) != 4:
        raise Fault(f"{path.name}: no die area in 1000 units a micron")
    return design


# GDS
def gds_outline(path):
    if not path.is_file():
        raise Fault(f"{path} is missing")
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell for cell in layout.top_cells() if cell.name == DESIGN]
    if len(tops) != 1 or layout.dbu != 0.001:
        raise Fault(f"{path.name}: no top cell {DESIGN} in 1 nm units")
    index = layout.find_layer(*OUTLINE_LAYER)
    if index is None or tops[0].shapes(index).is_empty():
        raise Fault(f"{path.name}: no outline on layer {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
    outline = tops[0].bbox_per_layer(index)
    return (outline.left, outline.bottom, outline.right, outline.top), tops[0].bbox().inside(outline)


def report(faults, since, label, text):
    print(f"{label}: {text}" if len(faults) == since else f"{label}: {len(faults) - since} faults")


def main(flow):
    handoff = flow / "handoff"
    views = [f"{DESIGN}.gds", f"{DESIGN}.lef", *NETLISTS, *(f"{DESIGN}_{corner}.lib" for corner in CORNERS),
             *(f"{DESIGN}_{rc}.spef" for rc in RC_CORNERS), *(f"{DESIGN}_{mode}.sdc" for mode in MODES), "slice_map.csv"]
    missing = [view for view in views if not (handoff / view).is_file()]
    if missing:
        raise Fault(f"{handoff} lacks {', '.join(missing)}")
    faults = []

    # Ports
    netlists = {name: read_netlist(handoff / name) for name in NETLISTS}
    logical = netlists[f"{DESIGN}.v"]
    lef = read_lef(handoff / f"{DESIGN}.lef")
    supplies = {name: pin for name, pin in lef["pins"].items() if pin.get("use") in ("power", "ground")}
    signals = {name: (pin.get("direction"), None) for name, pin in lef["pins"].items() if name not in supplies}
    for name in NETLISTS[1:]:
        ports = dict(netlists[name])
        faults += [f"{name} lacks the supply port {supply}" for supply in supplies if ports.pop(supply, None) != ("inout", None)]
        faults += compare(name, ports, logical, NETLISTS[0])
    faults += compare(f"{DESIGN}.lef", signals, bit_names(logical), NETLISTS[0])
    delays = {}
    for corner in CORNERS:
        name = f"{DESIGN}_{corner}.lib"
        ports, pg_pins, delays[corner] = read_liberty(handoff / name)
        faults += compare(name, ports, logical, NETLISTS[0])
        expected = {supply: f"primary_{pin['use']}" for supply, pin in supplies.items()}
        if pg_pins != expected:
            faults.append(f"{name} has the supply pins {pg_pins}, the LEF {expected}")
    report(faults, 0, "ports", f"{len(logical)} ports ({len(bit_names(logical))} bits) and {len(supplies)} supply pins "
           f"agree in {len(NETLISTS)} netlists, the LEF and {len(CORNERS)} Liberty files")

    # Outline and pins
    since = len(faults)
    width, height = (round(value * 1000) for value in lef["size"])
    outline, contained = gds_outline(handoff / f"{DESIGN}.gds")
    slice_map = handoff / "slice_map.csv"
    map_lines = list(lines_of(slice_map))
    design = read_def(flow / "final" / f"{DESIGN}.def", {line.split(",")[0] for _, line in map_lines[1:]})
    if outline != (0, 0, width, height) or not contained:
        faults.append(f"the LEF's SIZE {lef['size'][0]} BY {lef['size'][1]} is not the GDS outline "
                      f"{[value / 1000 for value in outline]}, or shapes lie outside it")
    if design["die"] != (0, 0, width, height):
        faults.append(f"the LEF's SIZE is not the DEF's die area {design['die']}")
    for name, pin in lef["pins"].items():
        theirs = design["pins"].get(name)
        if not theirs or sorted(theirs["shapes"]) != sorted(pin["shapes"]) or theirs["direction"] != pin.get("direction"):
            faults.append(f"LEF pin {name} differs from the routed database's in shape, layer or direction")
        on_edge = [x0 == 0 or y0 == 0 or x1 == width or y1 == height for _, (x0, y0, x1, y1) in pin["shapes"]]
        if name in signals and not (on_edge and all(on_edge)):
            faults.append(f"LEF pin {name} is not on the outline")
        if name in supplies and {layer for layer, _ in pin["shapes"]} != {SUPPLY_LAYER}:
            faults.append(f"LEF supply pin {name} is not on {SUPPLY_LAYER} alone")
    faults += [f"the routed database has pin {name}, the LEF has not" for name in sorted(set(design["pins"]) - set(lef["pins"]))]
    covered = {layer for layer, rect in lef["obstructions"] if rect == (0, 0, width, height)}
    faults += [f"no LEF obstruction covers the outline on {layer}" for layer in OBSTRUCTED if layer not in covered]
    if any(layer == FREE_LAYER for layer, _ in lef["obstructions"]):
        faults.append(f"the LEF obstructs {FREE_LAYER}")
    straps = [rect for pin in supplies.values() for _, rect in pin["shapes"]]
    for layer, (x0, y0, x1, y1) in lef["obstructions"]:
        if layer == SUPPLY_LAYER and any(x0 < sx1 and sx0 < x1 and y0 < sy1 and sy0 < y1 for sx0, sy0, sx1, sy1 in straps):
            faults.append(f"a {SUPPLY_LAYER} obstruction covers a supply pin")
    report(faults, since, "outline", f"{width / 1000} by {height / 1000} um in the LEF, the GDS and the DEF, "
           f"{len(lef['pins'])} LEF pins on the routed shapes, obstructions on {', '.join(OBSTRUCTED)}")

    # Slice map
    since = len(faults)
    if map_lines[0][1].strip() != "instance,row,site,x,y,orientation":
        unparsed(slice_map, 1, map_lines[0][1])
    scripted = {line.split(",")[0] for _, line in list(lines_of(flow / "place" / "slice_map.csv"))[1:]}
    placed = set()
    for number, line in map_lines[1:]:
        try:
            name, row, site, x, y, orientation = line.strip().split(",")
            site, x, y = int(site), round(float(x) * 1000), round(float(y) * 1000)
        except ValueError:
            unparsed(slice_map, number, line)
        placed.add(name)
        row_x, row_y, count, step = design["rows"].get(row, (None, None, 0, 0))
        if design["components"].get(name) != ("FIXED", x, y, orientation):
            faults.append(f"{name} is not fixed at {x / 1000} {y / 1000} {orientation} in the routed database")
        elif not (0 <= site < count and (row_x + site * step, row_y) == (x, y)):
            faults.append(f"{name} is not on site {site} of row {row}")
    if not placed or placed != scripted:
        faults.append(f"the slice map holds {len(placed)} registers, the scripted map {len(scripted)}, and they differ")
    report(faults, since, "slices", f"{len(placed)} registers of the slice map on their sites in the routed database")

    # Parasitics
    since = len(faults)
    scales = {}
    for rc in RC_CORNERS:
        path = handoff / f"{DESIGN}_{rc}.spef"
        for number, line in lines_of(path):
            if line.startswith("*C_UNIT"):
                match = re.fullmatch(r"\*C_UNIT ([\d.]+) PF\s*", line)
                if not match:
                    unparsed(path, number, line)
                scales[rc] = float(match[1])
                break
            if number > 50:
                raise Fault(f"{path.name}: no C_UNIT in its header")
    if not scales["max"] > scales["nom"] > scales["min"]:
        faults.append(f"the SPEF capacitance units do not fall from max to min: {scales}")
    report(faults, since, "parasitics", "C_UNIT " + ", ".join(f"{rc} {scales[rc]} pF" for rc in RC_CORNERS))

    # Constraints
    since = len(faults)
    bits = set(bit_names(logical)) | set(logical)
    for mode in MODES:
        path = handoff / f"{DESIGN}_{mode}.sdc"
        text = "".join(line for _, line in lines_of(path))
        named = {name for names in re.findall(r"get_ports \{([^}]*)\}", text) for name in names.split()}
        if f"current_design {DESIGN}" not in text or not re.search(r"^create_clock ", text, re.M):
            faults.append(f"{path.name} sets no design or clock")
        faults += [f"{path.name} names port {name}, which the netlist lacks" for name in sorted(named - bits)]
    report(faults, since, "constraints", f"the {' and '.join(MODES)} SDC name only ports of the netlist")

    # Models
    since = len(faults)
    slowest = {corner: max(delays[corner], default=0) for corner in CORNERS}
    if not slowest["slow"] > slowest["typ"] > slowest["fast"] > 0:
        faults.append(f"the slowest clock-to-output arc does not fall from slow to fast: {slowest}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write("".join(f"read_liberty {handoff / f'{DESIGN}_{corner}.lib'}\n" for corner in CORNERS))
        script.flush()
        try:
            result = subprocess.run(["sta", "-no_init", "-exit", script.name], capture_output=True, text=True)
        except OSError as error:
            raise Fault(f"OpenSTA does not run: {error}")
    complaints = [line for line in (result.stdout + result.stderr).splitlines() if re.match(r"(Warning|Error)", line)]
    if result.returncode or complaints:
        faults.append(f"OpenSTA does not read the models cleanly: {complaints[:3]}")
    report(faults, since, "models", "read by OpenSTA, slowest clock to output "
           + ", ".join(f"{corner} {slowest[corner]} ns" for corner in CORNERS))
    return faults


if __name__ == "__main__":
    try:
        found = main(Path(sys.argv[1]))
    except Fault as fault:
        found = [str(fault)]
    if found:
        print(f"FAIL views: {'; '.join(found[:10])}" + (f" (and {len(found) - 10} more)" if len(found) > 10 else ""))
        sys.exit(1)
    print("PASS views")
