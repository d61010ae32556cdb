#!/usr/bin/env python3
"""Workload power of a synthesized netlist, scaled from a signed-off one."""
import csv
import re
import sys
from collections import Counter, defaultdict

# usage: power_scale.py INSTANCES_TSV PERIOD_NS REFERENCE_STAT NEW_STAT NEW_PERIOD_NS
#
# INSTANCES_TSV is the per-instance power table of a sign-off run, at the
# period PERIOD_NS. Dynamic power scales with the clock. Logic cells that the
# new netlist adds or drops count at their master's mean power in that table.
# Synthesis buffers, which the floorplan removes, are left out of the
# difference, and the clock tree, hold cells and repair buffers are taken as
# they were. A master that the table lacks counts at the table's mean power
# per um2 of logic. The result is an estimate.
table, period, reference_stat, new_stat, new_period = sys.argv[1:6]
period = float(period)
new_period = float(new_period)


def counts(stat_path):
    found = Counter()
    for line in open(stat_path):
        match = re.match(r"\s+(\d+)\s+(\S+)\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s*$", line)
        if match:
            found[match.group(3)] += int(match.group(1))
            cell_area[match.group(3)] = float(match.group(2)) / int(match.group(1))
    if not found:
        raise SystemExit(f"{stat_path}: no cell counts found")
    return found


cell_area = {}


total = 0.0
leakage = 0.0
by_master = defaultdict(list)
for row in csv.DictReader(open(table), delimiter="\t"):
    power = float(row["total_w"])
    total += power
    leakage += float(row["leakage_w"])
    by_master[row["cell"]].append(power)
if total <= 0:
    raise SystemExit(f"{table}: no power found")

before = counts(reference_stat)
logic = [m for m in before if m in by_master and not m.startswith(("sg13g2_buf_", "sg13g2_sdf", "sg13g2_df", "RM_"))]
density = sum(sum(by_master[m]) for m in logic) / sum(len(by_master[m]) * cell_area[m] for m in logic)
after = counts(new_stat)
scale = period / new_period
change = 0.0
missing = []
for master in sorted(set(before) | set(after)):
    if master.startswith("sg13g2_buf_"):
        continue
    difference = after[master] - before[master]
    if difference == 0:
        continue
    if master in by_master:
        mean = sum(by_master[master]) / len(by_master[master])
    else:
        missing.append(master)
        mean = density * cell_area[master]
    change += difference * mean

estimate = (total - leakage) * scale + leakage + change * scale
print(f"reference {total * 1e3:.3f} mW at {period} ns")
print(f"reference scaled to {new_period} ns {((total - leakage) * scale + leakage) * 1e3:.3f} mW")
print(f"logic cells added or dropped {change * scale * 1e3:+.3f} mW")
if missing:
    print(f"at the mean power per um2 of logic: {', '.join(missing)}")
print(f"POWER estimate {estimate * 1e3:.3f} mW at {new_period} ns")
