#!/usr/bin/env python3
"""Print a before-and-after table of built and signed-off databases, in RST.

Each column is one database:

    --column LABEL SIGNOFF_DIR GRT_LOG LOGS

SIGNOFF_DIR is the --out folder of a sign-off run (report.json and its
timing reports), GRT_LOG the flow's global-route log and LOGS a
comma-separated list of the project's check logs, which between them hold
the floorplan check (starting utilization), the utilization check (cells by
class), the clock insertion check and the report of
scripts/endpoint_classes.tcl on the routed database (failing setup endpoints
by class and the worst slack of each SRAM read). A figure that no input gives stops
the script with an error, so no cell of the table is left empty or guessed.

The run records in runs/ paste its output.
"""
import argparse
import json
import pathlib
import re
import sys

CLASSES = ["flop", "tie", "logic", "buffer", "clock_buffer", "hold_delay", "antenna", "fill"]


class Missing(Exception):
    pass


def find(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(what)
    return match


def column(signoff_dir, grt_log, logs):
    signoff_dir = pathlib.Path(signoff_dir)
    report = json.loads((signoff_dir / "report.json").read_text())
    figures = report["figures"]

    def figure(name):
        if name not in figures:
            raise Missing(f"figure {name} in {signoff_dir}/report.json")
        return figures[name]

    text = "\n".join(pathlib.Path(log).read_text() for log in logs.split(","))
    grt = pathlib.Path(grt_log).read_text()
    capacitance = (signoff_dir / "timing/func/slow_1p08V_125C/max_capacitance.rpt").read_text()

    values = {}
    values["clk period (ns)"] = f"{figure('period_ns'):.3f}"
    values["die (um2)"] = f"{figure('die_area_um2'):,.0f}"
    values["core (um)"] = f"{figure('core_width_um'):.1f} x {figure('core_height_um'):.1f}"
    for name in CLASSES:
        match = find(rf"^{name}\s+(\d+)\s+(\d+)\s+\S+%$", text, f"class {name} in the utilization log")
        values[f"{name} cells"] = f"{int(match.group(1)):,}"
    values["starting utilization"] = find(r"starting utilization ([\d.]+%)", text, "starting utilization").group(1)
    values["final utilization"] = find(r"^utilization without fill ([\d.]+%)", text, "final utilization").group(1)
    values["setup, slow (ns)"] = f"{figure('setup_slack_ns'):+.3f}"
    values["hold, fast (ns)"] = f"{figure('hold_slack_ns'):+.3f}"
    values["clk insertion (ns)"] = f"{figure('clock_latency_ns'):.3f}"
    values["clock skew (ns)"] = f"{figure('clock_skew_ns'):.3f}"
    match = find(r"^insertion\s+min ([\d.]+)\s+mean ([\d.]+)\s+max ([\d.]+) ns", text, "clock check insertion")
    values["flop and SRAM clock pins (ns)"] = f"{match.group(1)} to {match.group(3)}"
    count = find(r": (\d+) endpoints under", text, "endpoint count of the class report").group(1)
    classes = re.findall(r"^(cone|slice|sram read|gate enable|port|crossing) (\S.*?)\s+(\d+)\s+(-[\d.]+)  ", text, re.M)
    values["failing setup endpoints"] = count
    values["failing classes"] = "; ".join(f"{kind} {name} {number} ({worst})" for kind, name, number, worst in classes) or "none"
    reads = re.findall(r"^sram read (\S+)\s+worst ([-+][\d.]+) ns", text, re.M)
    if len(reads) != 8:
        raise Missing("worst slack of all eight SRAM reads in the class report")
    for macro, slack in sorted(reads):
        values[f"{macro} read (ns)"] = slack
    values["clock slew (ps)"] = f"{figure('clock_slew_ps'):.1f}"
    match = find(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)", capacitance,
                 "worst pin of max_capacitance.rpt")
    values["worst cap margin, slow (fF)"] = f"{float(match.group(4)):.1f} ({match.group(1).split('.')[0]})"
    values["IR drop"] = f"{figure('ir_drop_pct'):.3f}%"
    values["power (mW)"] = f"{figure('power_mw'):.3f}"
    values["clock power (mW)"] = f"{figure('clock_power_mw'):.3f}"
    values["wire (um)"] = f"{figure('wire_length_um'):,.0f}"
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)", grt, re.M)
    if not totals:
        raise Missing(f"overflow total in {grt_log}")
    values["overflow, global route"] = totals[-1][2]
    values["DRC"] = f"{figure('drc_violations'):.0f}"
    values["ECO cells added"] = f"{figure('cells_added'):.0f}"
    values["ECO nets rerouted"] = f"{figure('nets_rerouted'):.0f}"
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--column", nargs=4, action="append", required=True,
                        metavar=("LABEL", "SIGNOFF_DIR", "GRT_LOG", "LOGS"))
    args = parser.parse_args()
    labels = []
    columns = []
    try:
        for label, signoff_dir, grt_log, logs in args.column:
            labels.append(label)
            columns.append(column(signoff_dir, grt_log, logs))
    except (Missing, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"compare_runs: no figure for {error}", file=sys.stderr)
        return 1
    rows = list(columns[0])
    width = [max(len(row) for row in rows + ["Figure"])]
    width += [max([len(label)] + [len(values[row]) for row in rows]) for label, values in zip(labels, columns)]
    rule = "  ".join("=" * w for w in width)
    print(rule)
    print("  ".join(cell.ljust(w) for cell, w in zip(["Figure"] + labels, width)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(w) for cell, w in zip([row] + [values[row] for values in columns], width)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
