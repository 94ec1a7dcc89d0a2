#!/usr/bin/env python3
"""Boundary timing through a partition view against flat timing, pin by pin."""
import argparse
import math
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="level and corner, for the report")
parser.add_argument("--flat", required=True, help="table of the flat session")
parser.add_argument("--view", required=True, help="table of the session with the view")
parser.add_argument("--tolerance", type=float, required=True, help="ps")
parser.add_argument("--show", type=int, default=10, help="pins listed")
parser.add_argument("--leave-out", nargs="*", default=[], metavar="PIN:QUANTITY",
                    help="quantities, by pin and name prefix, that a timing model cannot hold")
args = parser.parse_args()


def read_table(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL {args.name}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("\t")
        try:
            if len(words) != 4:
                raise ValueError
            value = float(words[3])
        except ValueError:
            sys.exit(f"FAIL {args.name}: {path}:{number} cannot be read: '{line}'")
        key = tuple(words[:3])
        if key in rows:
            sys.exit(f"FAIL {args.name}: {path}:{number} repeats {' '.join(key)}")
        rows[key] = value
    if not rows:
        sys.exit(f"FAIL {args.name}: {path} is empty")
    return rows


flat = read_table(args.flat)
view = read_table(args.view)
left_out = [tuple(item.split(":", 1)) for item in args.leave_out]
if any(len(item) != 2 for item in left_out):
    sys.exit(f"FAIL {args.name}: --leave-out takes PIN:QUANTITY")
for pin, prefix in left_out:
    keys = [key for key in flat if key[0] == pin and key[2].startswith(prefix)]
    if not keys:
        sys.exit(f"FAIL {args.name}: nothing to leave out for {pin}:{prefix}")
    for key in keys:
        print(f"left out: {' '.join(key)}, flat {flat[key]:.1f}, view {view.get(key, math.nan):.1f}")
        del flat[key]
        view.pop(key, None)
missing = sorted(set(flat) ^ set(view))
for key in missing[:args.show]:
    where = "the view" if key in flat else "flat timing"
    print(f"missing in {where}: {' '.join(key)}")

# Worst quantity of each boundary pin
worst = {}
for key, flat_value in flat.items():
    if key not in view:
        continue
    view_value = view[key]
    if math.isinf(flat_value) and flat_value == view_value:
        continue
    gap = view_value - flat_value if not (math.isinf(flat_value) or math.isinf(view_value)) else math.inf
    pin = key[0]
    if pin not in worst or abs(gap) > abs(worst[pin][0]):
        worst[pin] = (gap, key[1], key[2], flat_value, view_value)

ranked = sorted(worst.items(), key=lambda item: (-abs(item[1][0]), item[0]))
print(f"{args.name}: {len(worst)} boundary pins, {len(flat)} quantities, view minus flat (ps)")
print(f"{'pin':32} {'point':34} {'quantity':18} {'flat':>9} {'view':>9} {'gap':>8}")
for pin, (gap, point, quantity, flat_value, view_value) in ranked[:args.show]:
    print(f"{pin:32} {point:34} {quantity:18} {flat_value:9.1f} {view_value:9.1f} {gap:+8.1f}")

over = [pin for pin, (gap, *_) in ranked if abs(gap) > args.tolerance]
if missing or over or not worst:
    print(f"FAIL {args.name}: {len(over)} pins over {args.tolerance:g} ps, {len(missing)} quantities in one table only")
    sys.exit(1)
print(f"PASS {args.name}: every boundary pin within {args.tolerance:g} ps of flat timing")
