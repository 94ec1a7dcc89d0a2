#!/usr/bin/env python3
"""Worst slack under the hand-off SDC against the project's constraints, on the same database; fails past a tolerance."""
import argparse
import math
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tolerance", type=float, required=True, help="ps, on every compared slack")
parser.add_argument("pairs", nargs="+", help="REFERENCE.slack=HANDOFF.slack, one pair a level, mode and corner")
args = parser.parse_args()


def read_table(path):
    """{(object, side): ps} and the heading line; INF for an unconstrained object."""
    values = {}
    heading = ""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    for line in lines:
        if line.startswith("#"):
            heading = line.lstrip("# ")
            continue
        name, side, value = line.split()
        values[(name, side)] = math.inf if value == "INF" else float(value)
    if not values:
        sys.exit(f"FAIL {path}: no slack")
    return heading, values


def text(value):
    return "INF" if math.isinf(value) else f"{value:.1f}"


failed = False
print(f"tolerance {args.tolerance} ps on the worst setup and hold slack, overall, between registers and at each port")
print(f"{'run':28} {'setup ps':>17} {'hold ps':>17} {'ports':>6} {'largest difference':>34}")
for pair in args.pairs:
    if "=" not in pair:
        sys.exit(f"FAIL {pair}: expected REFERENCE=HANDOFF")
    reference_path, handoff_path = pair.split("=", 1)
    heading, reference = read_table(reference_path)
    _, handoff = read_table(handoff_path)
    largest = (0.0, "")
    misses = []
    for key in sorted(set(reference) | set(handoff)):
        if key not in reference or key not in handoff:
            misses.append(f"{key[0]} {key[1]} only under one SDC")
            continue
        before, after = reference[key], handoff[key]
        if math.isinf(before) or math.isinf(after):
            difference = 0.0 if before == after else math.inf
        else:
            difference = abs(after - before)
        if difference > largest[0]:
            largest = (difference, f"{key[0]} {key[1]} {text(before)} -> {text(after)}")
        if difference > args.tolerance:
            misses.append(f"{key[0]} {key[1]}: {text(before)} ps under the project's SDC, {text(after)} ps under the hand-off's")
    words = heading.split()
    run = " ".join(words[1:6:2]) if len(words) >= 6 else reference_path
    setup = f"{text(reference[('all', 'setup')])}/{text(handoff.get(('all', 'setup'), math.nan))}"
    hold = f"{text(reference[('all', 'hold')])}/{text(handoff.get(('all', 'hold'), math.nan))}"
    ports = len({name for name, _ in reference if name.startswith("port:")})
    verdict = "FAIL" if misses else "ok"
    print(f"{run:28} {setup:>17} {hold:>17} {ports:6} {text(largest[0]):>8} {largest[1][:60]}  {verdict}")
    for miss in misses[:10]:
        print(f"  FAIL {miss}")
    if len(misses) > 10:
        print(f"  ... and {len(misses) - 10} more")
    failed |= bool(misses)
sys.exit(1 if failed else 0)
