#!/usr/bin/env python3
# usage: compare_views.py FLOW_A FLOW_B
# Prints how the hand-off views of FLOW_B differ from those of FLOW_A: the
# LEF outline and pin centres, and every Liberty timing table per corner.

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_views import DESIGN, Fault, liberty_tokens, read_group, read_lef  # noqa: E402

CORNERS = ["slow", "typ", "fast"]
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def pin_centres(lef):
    centres = {}
    for name, pin in lef["pins"].items():
        if pin.get("use") in ("power", "ground") or not pin["shapes"]:
            continue
        x0, y0, x1, y1 = pin["shapes"][0][1]
        centres[name] = ((x0 + x1) / 2000, (y0 + y1) / 2000)
    return centres


def edge(point, size):
    x, y = point
    width, height = size
    sides = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(sides, key=sides.get)


def timing_tables(path):
    lines = path.read_text().split("\n")
    top, _ = read_group(path, liberty_tokens(path), 0, lines)
    cell = [group for group in top["groups"][0]["groups"] if group["kind"] == "cell" and group["arguments"] == [DESIGN]][0]
    tables = {}
    for group in cell["groups"]:
        if group["kind"] not in ("pin", "bus"):
            continue
        for pin in [group] + [child for child in group["groups"] if child["kind"] == "pin"]:
            for timing in pin["groups"]:
                if timing["kind"] != "timing":
                    continue
                key = (pin["arguments"][0], timing["attributes"].get("related_pin", ""), timing["attributes"].get("timing_type", ""))
                for table in timing["groups"]:
                    if table["kind"] in TABLES and "values" in table["tables"]:
                        values = [float(value) for row in table["tables"]["values"] for value in row.split(",")]
                        tables[key + (table["kind"],)] = values
    return tables


def main(flow_a, flow_b):
    lef_a = read_lef(flow_a / "handoff" / f"{DESIGN}.lef")
    lef_b = read_lef(flow_b / "handoff" / f"{DESIGN}.lef")
    print(f"outline {lef_a['size'][0]} x {lef_a['size'][1]} um -> {lef_b['size'][0]} x {lef_b['size'][1]} um")

    pins_a, pins_b = pin_centres(lef_a), pin_centres(lef_b)
    if set(pins_a) != set(pins_b):
        raise Fault(f"signal pins differ: {sorted(set(pins_a) ^ set(pins_b))[:10]}")
    moved_edge = [name for name in pins_a if edge(pins_a[name], lef_a["size"]) != edge(pins_b[name], lef_b["size"])]
    print(f"pins {len(pins_a)}, {len(moved_edge)} on another edge")
    for side in ("west", "south", "east"):
        names = [name for name in pins_a if edge(pins_a[name], lef_a["size"]) == side]
        axis = 1 if side in ("west", "east") else 0
        order_a = sorted(names, key=lambda name: pins_a[name][axis])
        order_b = sorted(names, key=lambda name: pins_b[name][axis])
        shift = max(abs(pins_b[name][axis] - pins_a[name][axis]) for name in names)
        span_a = (pins_a[order_a[0]][axis], pins_a[order_a[-1]][axis])
        span_b = (pins_b[order_b[0]][axis], pins_b[order_b[-1]][axis])
        print(f"{side:5s} {len(names):3d} pins, order {'kept' if order_a == order_b else 'changed'}, "
              f"span {span_a[0]:.2f}-{span_a[1]:.2f} -> {span_b[0]:.2f}-{span_b[1]:.2f} um, largest move {shift:.2f} um")

    for corner in CORNERS:
        tables_a = timing_tables(flow_a / "handoff" / f"{DESIGN}_{corner}.lib")
        tables_b = timing_tables(flow_b / "handoff" / f"{DESIGN}_{corner}.lib")
        if set(tables_a) != set(tables_b):
            raise Fault(f"{corner}: timing arcs differ: {sorted(set(tables_a) ^ set(tables_b))[:5]}")
        changes = []
        for key, values in tables_a.items():
            other = tables_b[key]
            if len(other) != len(values):
                raise Fault(f"{corner}: table {key} changed its size")
            changes.append((max(abs(b - a) for a, b in zip(values, other)), key))
        changes.sort(reverse=True)
        largest, key = changes[0]
        over = sum(1 for change, _ in changes if change > 0.020)
        print(f"{corner:4s} {len(changes)} tables, largest change {largest * 1000:.0f} ps "
              f"({key[0]} from {key[1]}, {key[2]}, {key[3]}), {over} over 20 ps")


if __name__ == "__main__":
    try:
        main(Path(sys.argv[1]), Path(sys.argv[2]))
    except Fault as fault:
        print(f"FAIL {fault}")
        sys.exit(1)
