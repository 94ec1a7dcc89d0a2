#!/usr/bin/env python3
"""Clock insertion and skew per level, and the top's sinks against the engine's insertion."""
import argparse
import bisect
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--corner", required=True)
parser.add_argument("--engine", required=True, help="clock pin table of the engine level")
parser.add_argument("--top", required=True, help="clock pin table of the top level")
parser.add_argument("--view", required=True, help="the engine's Liberty view at this corner")
parser.add_argument("--window", type=float, required=True, help="ps beyond the engine's register range")
args = parser.parse_args()


def read_table(path):
    rows = []
    with open(path) as table:
        next(table)
        for line in table:
            pin, cell, early, late, slew = line.split("\t")
            rows.append((pin, cell, float(early), float(late), float(slew)))
    return rows


def clock_tree_path(path, kind):
    """Index and values of the clk pin's min or max clock tree path, rise."""
    text = open(path).read()
    templates = dict(re.findall(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^}]*?index_1\s*\(\s*"([^"]+)"', text))
    match = re.search(r'timing_type\s*:\s*' + kind + r'_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*'
                      r'values\s*\(\s*"([^"]+)"', text)
    if not match:
        sys.exit(f"FAIL {path}: no {kind}_clock_tree_path on the clock pin")
    index = [float(value) for value in templates[match.group(1)].split(",")]
    values = [float(value) for value in match.group(2).split(",")]
    return index, values


def interpolate(table, slew):
    index, values = table
    position = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    share = (slew - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def summary(name, rows):
    late = [row[3] for row in rows]
    if not late:
        sys.exit(f"FAIL {name}: no clock pins in the table")
    mean = sum(late) / len(late)
    print(f"{name:22} {len(late):6d} {min(late):8.1f} {mean:8.1f} {max(late):8.1f} {max(late) - min(late):8.1f}")
    return mean


engine_rows = read_table(args.engine)
top_rows = read_table(args.top)
engine_pins = [row for row in top_rows if row[1] == "rve_engine"]
top_sinks = [row for row in top_rows if row[1] != "rve_engine"]
if len(engine_pins) != 4:
    sys.exit(f"FAIL {args.top}: {len(engine_pins)} engine clock pins, expected 4")

print(f"corner {args.corner}, late arrivals in ps")
print(f"{'level':22} {'pins':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8}")
summary("rve_engine registers", engine_rows)
summary("rve_top registers", [row for row in top_sinks if not row[1].startswith("fake")])
summary("rve_top banks, queue", [row for row in top_sinks if row[1].startswith("fake")])
summary("rve_top all sinks", top_sinks)

# Each engine's registers, as its view gives them, lie between the pin
# arrival plus the shortest and plus the longest clock tree path.
shortest = clock_tree_path(args.view, "min")
longest = clock_tree_path(args.view, "max")
failed = False
print(f"{'engine pin':22} {'arrival':>8} {'regs min':>8} {'regs max':>8} {'top min':>8} {'top max':>8}")
for pin, _, _, late, slew in engine_pins:
    low = late + interpolate(shortest, slew)
    high = late + interpolate(longest, slew)
    early_sinks = [row for row in top_sinks if row[3] < low - args.window]
    late_sinks = [row for row in top_sinks if row[3] > high + args.window]
    first = min(row[3] for row in top_sinks)
    last = max(row[3] for row in top_sinks)
    verdict = "ok"
    if early_sinks or late_sinks:
        verdict = f"FAIL {len(early_sinks)} early, {len(late_sinks)} late"
        failed = True
    print(f"{pin:22} {late:8.1f} {low:8.1f} {high:8.1f} {first:8.1f} {last:8.1f}  {verdict}")
    for row in sorted(early_sinks, key=lambda row: row[3])[:3] + sorted(late_sinks, key=lambda row: -row[3])[:3]:
        print(f"    {row[0]} {row[3]:.1f}")
print(f"window: top sinks within {args.window:.0f} ps of each engine's register range")
sys.exit(1 if failed else 0)
