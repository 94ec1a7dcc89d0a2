#!/usr/bin/env python3
"""IR drop maps and voltage tables per rail, at each level and flat, scaled to 1.25 times the peak workload's power."""
import argparse
import csv
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from png_file import write_rgb_png  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--engine-run", required=True, help="the engine's sign-off output folder")
parser.add_argument("--top-run", required=True, help="the top's sign-off output folder")
parser.add_argument("--engine-lef", required=True)
parser.add_argument("--supply", type=float, required=True, help="volts, as the drop was analysed")
parser.add_argument("--scale", type=float, default=1.25, help="power over the peak workload's")
parser.add_argument("--limit", type=float, default=3.0, help="percent of supply per rail at the scaled power")
parser.add_argument("--bin", type=float, default=2.0, help="um, side of a map pixel and of a table cell")
parser.add_argument("--out", required=True)
args = parser.parse_args()

RAILS = ("VDD", "VSS")


def fail(text):
    sys.exit(f"FAIL {text}")


def read_nodes(run, rail):
    """(x, y, instance, drop in volts at the analysed power) of each node."""
    path = f"{run}/ir/{rail}.voltage.csv"
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as table:
        rows = csv.reader(table)
        heading = [cell.strip().lower() for cell in next(rows)]
        try:
            x, y, instance, volts = (heading.index(name) for name in ("x location", "y location", "instance", "voltage"))
        except ValueError:
            fail(f"{path}: columns {heading}")
        nodes = []
        for row in rows:
            value = float(row[volts])
            nodes.append((float(row[x]), float(row[y]), row[instance], args.supply - value if rail == "VDD" else value))
    if not nodes:
        fail(f"{path}: no nodes")
    return nodes


def engine_placements():
    """{instance: (x, y, orientation)} in um, and the engine's width and height."""
    top_def = f"{args.top_run}/layout/final.def"
    if not os.path.exists(top_def):
        fail(f"{top_def} is missing")
    text = open(top_def).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    size = re.search(r"MACRO\s+rve_engine\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(args.engine_lef).read(), re.S)
    if not size:
        fail(f"{args.engine_lef}: no size for rve_engine")
    placed = {name: (int(x) / units, int(y) / units, orientation) for name, x, y, orientation in
              re.findall(r"-\s+(\S+)\s+rve_engine\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)}
    if len(placed) != 4:
        fail(f"{top_def}: {len(placed)} engine instances, expected 4")
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    return placed, tuple(map(float, size.groups())), tuple(int(value) / units for value in die.groups())


def to_top(x, y, placement, size):
    """An engine node in the top's coordinates, for the DEF orientations in use."""
    left, bottom, orientation = placement
    width, height = size
    mirror_x = orientation in ("S", "FN")
    mirror_y = orientation in ("S", "FS")
    if orientation not in ("N", "S", "FN", "FS"):
        fail(f"engine turned {orientation}")
    return left + (width - x if mirror_x else x), bottom + (height - y if mirror_y else y)


# A digit font of 3 x 5 pixels for the colour bar
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
}


def colour(share):
    if share > 1.0:
        return (255, 0, 255)
    stops = ((0, 0, 160), (0, 200, 255), (255, 230, 0), (230, 0, 0))
    position = max(share, 0.0) * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    part = position - index
    return tuple(int(low + part * (high - low)) for low, high in zip(stops[index], stops[index + 1]))


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + b"".join(bytes(pixel) for pixel in row) for row in pixels)
    write_rgb_png(path, width, height, raw)


def write_map(name, nodes, area, share):
    """Worst scaled drop in each bin: a CSV table, and a PNG on a scale from 0 to the map's limit."""
    left, bottom, right, top = area
    columns = int((right - left) / args.bin) + 1
    rows = int((top - bottom) / args.bin) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, _, volts in nodes:
        column = min(max(int((x - left) / args.bin), 0), columns - 1)
        row = min(max(int((y - bottom) / args.bin), 0), rows - 1)
        scaled = volts * args.scale
        if worst[row][column] is None or scaled > worst[row][column]:
            worst[row][column] = scaled

    with open(f"{args.out}/{name}.csv", "w") as table:
        table.write("x_um,y_um,volts,drop_mv,drop_pct\n")
        for row in range(rows):
            for column in range(columns):
                if worst[row][column] is not None:
                    volts = worst[row][column]
                    rail_volts = args.supply - volts if name.endswith("VDD") else volts
                    table.write(f"{left + column * args.bin:.1f},{bottom + row * args.bin:.1f},{rail_volts:.5f},"
                                f"{1000 * volts:.3f},{100 * volts / args.supply:.4f}\n")

    # Map, north up, then the colour bar with its scale in percent
    zoom = max(1, 900 // columns)
    limit = share / 100 * args.supply
    pixels = []
    for row in reversed(range(rows)):
        line = [(40, 40, 40) if value is None else colour(value / limit) for value in worst[row]]
        line = [pixel for pixel in line for _ in range(zoom)]
        pixels += [line] * zoom
    width = len(pixels[0])
    blank = [(255, 255, 255)] * width
    pixels += [blank] * 6
    bar = [colour(column / (width - 1)) for column in range(width)]
    pixels += [bar] * 12
    labels = [blank[:] for _ in range(14)]
    steps = 3
    for step in range(steps + 1):
        at = min(int(step / steps * (width - 1)), width - 1)
        for row in range(3):
            labels[row][at] = (0, 0, 0)
        text = f"{round(step * share / steps, 3):g}%"
        start = min(max(at - 8 * len(text) // 2, 0), width - 8 * len(text))
        for index, character in enumerate(text):
            for bit, on in enumerate(GLYPHS[character]):
                if on == "1":
                    for dy in range(2):
                        for dx in range(2):
                            labels[4 + 2 * (bit // 3) + dy][start + 8 * index + 2 * (bit % 3) + dx] = (0, 0, 0)
    pixels += labels
    write_png(f"{args.out}/{name}.png", pixels)


def workload(level, run):
    """Copies the activity that annotated a level's power, and returns a line on the run and window it covers."""
    report_path = f"{run}/report.json"
    activity = f"{run}/activity/activity.tcl"
    for path in (report_path, activity):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    power = json.load(open(report_path)).get("checks", {}).get("power", {})
    total = " ".join(item["text"] for item in power.get("items", []) if item["name"] == "total")
    window = " ".join(note for note in power.get("notes", []) if "counted from" in note)
    run_match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    window_match = re.search(r"counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", window)
    if not run_match or not window_match:
        fail(f"{report_path}: no workload or window in the power check")
    shutil.copyfile(activity, f"{args.out}/{level}.activity.tcl")
    name, mode, corner = run_match.groups()
    start, end, length = window_match.groups()
    return (f"{level}: bench run {name}, mode {mode}, corner {corner}, activity counted from {start} to {end} ns "
            f"of {length} ns, in {level}.activity.tcl")


os.makedirs(args.out, exist_ok=True)
placed, size, die = engine_placements()
runs = [workload("rve_engine", args.engine_run), workload("rve_top", args.top_run)]
lines = [
    f"Static IR drop at {args.scale:g} times the peak workload's power, per rail, in percent of {args.supply:g} V",
    f"(limit {args.limit:g}% flat: 0.6% of peak to each engine and 1.8% to the top, times {args.scale:g})",
    "",
    f"{'map':22} {'rail':4} {'peak mV':>8} {'scaled mV':>10} {'scaled %':>9} {'limit %':>8}  worst node",
]
failures = []
for rail in RAILS:
    engine = read_nodes(args.engine_run, rail)
    top = read_nodes(args.top_run, rail)

    # The top's drop at each engine is that of the engine's own node in the
    # top's analysis, and adds to every node of that engine's copy.
    at_engine = {}
    for name in placed:
        values = [node[3] for node in top if node[2] == name]
        if not values:
            fail(f"{args.top_run}/ir/{rail}.voltage.csv: no node for {name}")
        at_engine[name] = max(values)
    flat = [node for node in top if node[2] not in placed]
    for name, placement in sorted(placed.items()):
        for x, y, instance, volts in engine:
            flat.append((*to_top(x, y, placement, size), f"{name}.{instance}", volts + at_engine[name]))

    maps = (("rve_engine", engine, (0.0, 0.0, *size), 0.6), ("rve_top", top, die, 1.8), ("flat", flat, die, 2.4))
    for level, nodes, area, share in maps:
        write_map(f"{level}_{rail}", nodes, area, share * args.scale)
        x, y, instance, volts = max(nodes, key=lambda node: node[3])
        scaled = 100 * volts * args.scale / args.supply
        verdict = "ok" if scaled <= share * args.scale else "over"
        if verdict == "over":
            failures.append(f"{level} {rail}")
        lines.append(f"{level:22} {rail:4} {1000 * volts:8.2f} {1000 * volts * args.scale:10.2f} {scaled:9.3f} "
                     f"{share * args.scale:8.2f}  {instance} ({x:.1f}, {y:.1f}) {verdict}")

lines += [
    "",
    "The power that the drop was analysed at comes from the bench's activity over a steady window:",
    *runs,
    "Each line of an activity file gives a net's transitions per second and its share of time at 1.",
    "",
    f"Maps and tables give the worst node in each {args.bin:g} um square, north up, in the level's own",
    "coordinates; the flat ones place each engine copy as the top's DEF does and add the top's drop at",
    "that copy. Each map's colour runs from 0 to its own limit in the table, and magenta is over it.",
    "Squares without a node (macros, channels) are dark grey. A table row gives the square's lower left",
    "corner, and the rail's voltage and drop there at the scaled power.",
]
with open(f"{args.out}/summary.txt", "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failures:
    print("note: over the limit at", ", ".join(failures))
