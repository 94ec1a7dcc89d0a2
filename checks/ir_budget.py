#!/usr/bin/env python3
"""Static IR drop per rail at each level and summed through the hierarchy, at 1.25 times peak power."""
import argparse
import csv
import re
import sys

from png_file import write_rgb_png

parser = argparse.ArgumentParser()
parser.add_argument("--engine-ir", required=True, help="folder with the engine's NET.voltage.csv")
parser.add_argument("--top-ir", required=True, help="folder with the top's NET.voltage.csv")
parser.add_argument("--top-def", required=True)
parser.add_argument("--engine-lef", required=True)
parser.add_argument("--supply", type=float, required=True, help="nominal VDD in volts")
parser.add_argument("--scale", type=float, default=1.25, help="power over the peak workload's")
parser.add_argument("--limit", type=float, default=3.0, help="percent of supply per rail, at the scaled power")
parser.add_argument("--engine-share", type=float, default=0.6, help="percent at peak")
parser.add_argument("--top-share", type=float, default=1.8, help="percent at peak")
parser.add_argument("--maps", help="folder for an IR map picture per level and rail")
args = parser.parse_args()

RAILS = ("VDD", "VSS")
failures = []


def read_voltages(folder, rail):
    """Nodes as (x, y, instance, volts), with the columns found by their headings."""
    path = f"{folder}/{rail}.voltage.csv"
    try:
        rows = list(csv.reader(open(path)))
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    heading = [cell.strip().lower() for cell in rows[0]]

    def column(*names):
        for name in names:
            for index, cell in enumerate(heading):
                if cell == name or cell.startswith(name + " "):
                    return index
        return None

    volts = column("voltage")
    x = column("x location", "x")
    y = column("y location", "y")
    instance = column("instance")
    if volts is None or x is None or y is None:
        sys.exit(f"FAIL {path}: no voltage or location column in {rows[0]}")
    nodes = []
    for row in rows[1:]:
        if len(row) <= max(volts, x, y):
            continue
        nodes.append((float(row[x]), float(row[y]), row[instance].strip() if instance is not None else "",
                      float(row[volts])))
    if not nodes:
        sys.exit(f"FAIL {path}: no nodes")
    return nodes


def drop(rail, volts):
    return args.supply - volts if rail == "VDD" else volts


def percent(volts):
    return 100.0 * volts / args.supply


def engine_boxes():
    text = open(args.top_def).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    width, height = map(float, re.search(r"MACRO\s+rve_engine\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                         open(args.engine_lef).read(), re.S).groups())
    boxes = {}
    for name, x, y, orient in re.findall(r"-\s+(\S+)\s+rve_engine\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                         r"\s+(\w+)", text):
        if orient in ("E", "W", "FE", "FW"):
            failures.append(f"{name} is turned {orient}")
        boxes[name] = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if len(boxes) != 4:
        sys.exit(f"FAIL {args.top_def}: {len(boxes)} engine instances, expected 4")
    return boxes


def colour(value):
    stops = ((0, 0, 255), (0, 255, 255), (255, 255, 0), (255, 0, 0))
    position = min(max(value, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    share = position - index
    return tuple(int(low + share * (high - low)) for low, high in zip(stops[index], stops[index + 1]))


def write_map(path, nodes, rail, worst):
    """Worst drop in each square micron, as a PNG enlarged to about 700 pixels across."""
    xs = [node[0] for node in nodes]
    ys = [node[1] for node in nodes]
    left, bottom = min(xs), min(ys)
    columns = int(max(xs) - left) + 1
    rows = int(max(ys) - bottom) + 1
    zoom = max(1, 700 // columns)
    grid = [[None] * columns for _ in range(rows)]
    for x, y, _, volts in nodes:
        column = int(x - left)
        row = rows - 1 - int(y - bottom)
        value = drop(rail, volts) / worst if worst > 0 else 0.0
        if grid[row][column] is None or value > grid[row][column]:
            grid[row][column] = value
    raw = b""
    for line in grid:
        pixels = b"".join((b"\x20\x20\x20" if value is None else bytes(colour(value))) * zoom for value in line)
        raw += (b"\x00" + pixels) * zoom
    width, height = columns * zoom, rows * zoom
    write_rgb_png(path, width, height, raw)


boxes = engine_boxes()
print(f"supply {args.supply:.3f} V, power scaled by {args.scale:.2f}, limit {args.limit:.1f}% per rail")
print(f"{'level':18} {'rail':4} {'peak mV':>8} {'peak %':>7} {'scaled %':>9} {'limit %':>8}")
for rail in RAILS:
    engine_nodes = read_voltages(args.engine_ir, rail)
    top_nodes = read_voltages(args.top_ir, rail)
    engine_worst = max(drop(rail, node[3]) for node in engine_nodes)
    top_worst = max(drop(rail, node[3]) for node in top_nodes)

    # The top's drop where it meets each engine: at the engine's own supply
    # pins, or else at its worst node over the engine.
    at_engines = {}
    for name, (x0, y0, x1, y1) in boxes.items():
        inside = [drop(rail, node[3]) for node in top_nodes if node[2] == name]
        if not inside:
            inside = [drop(rail, node[3]) for node in top_nodes if x0 <= node[0] <= x1 and y0 <= node[1] <= y1]
        if not inside:
            failures.append(f"{rail}: no top node over {name}")
            continue
        at_engines[name] = max(inside)

    rows = [("rve_engine", engine_worst, args.engine_share), ("rve_top", top_worst, args.top_share)]
    rows += [(f"flat {name}", engine_worst + value, args.engine_share + args.top_share)
             for name, value in sorted(at_engines.items())]
    for level, volts, share in rows:
        scaled = percent(volts) * args.scale
        verdict = "ok"
        if scaled > share * args.scale:
            verdict = "FAIL"
            failures.append(f"{level} {rail}: {scaled:.3f}% at {args.scale:.2f} times peak, over {share * args.scale:.2f}%")
        print(f"{level:18} {rail:4} {1000 * volts:8.2f} {percent(volts):7.3f} {scaled:9.3f} {share * args.scale:8.2f}  {verdict}")

    if args.maps:
        write_map(f"{args.maps}/rve_engine_{rail}.png", engine_nodes, rail, engine_worst)
        write_map(f"{args.maps}/rve_top_{rail}.png", top_nodes, rail, top_worst)

# The flat shares add up to 2.4% at peak, which is the 3% limit at 1.25 times peak.
if abs((args.engine_share + args.top_share) * args.scale - args.limit) > 1e-6:
    failures.append("the level shares do not add up to the limit at the scaled power")
for failure in failures:
    print("FAIL", failure)
sys.exit(1 if failures else 0)
