#!/usr/bin/env python3
"""Power of each level at the peak workload and the SRAM figures, from the sign-off runs, as a small table."""
import argparse
import csv
import json
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LEVEL", "FOLDER"),
                    help="a level and its sign-off output folder, engine first")
parser.add_argument("--out", required=True)
args = parser.parse_args()

SRAM_USE = {("rve_engine", "fakeram_256x128"): "rule store, 256x128",
            ("rve_top", "fakeram_256x128"): "payload buffer bank, 256x128",
            ("rve_top", "fakeregfile_64x64"): "candidate queue, 64x64 two-port"}
SRAMS = {cell for _, cell in SRAM_USE}


def fail(text):
    sys.exit(f"FAIL {text}")


levels = {}
for level, folder in args.run:
    report_path = f"{folder}/report.json"
    instances_path = f"{folder}/power/instances.tsv"
    for path in (report_path, instances_path, f"signoff/{level}.toml"):
        if not os.path.exists(path):
            fail(f"{path} is missing: the power table needs the whole sign-off run of {level}")
    report = json.load(open(report_path))
    power = report.get("checks", {}).get("power")
    figures = report.get("figures", {})
    if not power or "power_mw" not in figures or "macro_power_mw" not in figures:
        fail(f"{report_path} has no power figures")
    total_item = next((item["text"] for item in power["items"] if item["name"] == "total"), "")
    run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total_item)
    window = next((re.search(r"counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
                   for note in power["notes"] if "counted from" in note), None)
    if not run or not window:
        fail(f"{report_path}: no workload or window in the power check")
    estimates = tomllib.load(open(f"signoff/{level}.toml", "rb")).get("power", {}).get("macro_mw", {})

    # The Liberty models' own power of each SRAM, as the run annotated it
    sram = {}
    blocks = {}
    with open(instances_path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"] in SRAMS:
                count, watts = sram.get(row["cell"], (0, 0.0))
                sram[row["cell"]] = (count + 1, watts + float(row["total_w"]))
            elif row["cell"] in levels:
                blocks[row["cell"]] = blocks.get(row["cell"], 0) + 1
    levels[level] = {"figures": figures, "run": run.groups(), "window": window.groups(), "sram": sram,
                     "estimates": estimates, "blocks": blocks, "status": power["status"]}

lines = [
    "Power at the peak workload (estimates)",
    "",
    "The SRAMs have no characterized power, so every figure here is an estimate. Each SRAM is taken at an",
    "access every cycle. The sign-off run adds that figure to what the macro's Liberty model states, so an",
    "SRAM counts with both columns below.",
    "",
]
for level, data in levels.items():
    workload, mode, corner = data["run"]
    start, end, length = data["window"]
    lines.append(f"{level}: {workload}, mode {mode}, corner {corner}, counted from {start} to {end} ns "
                 f"of the bench's {length} ns")
lines += ["", "SRAM figures, per macro (mW)", ""]
lines.append(f"{'macro':20} {'use':32} {'level':11} {'count':>5} {'estimate':>9} {'Liberty':>8}")
for level, data in levels.items():
    for cell, (count, watts) in sorted(data["sram"].items()):
        if cell not in data["estimates"]:
            fail(f"signoff/{level}.toml gives no power for {cell}")
        use = SRAM_USE.get((level, cell), cell)
        lines.append(f"{cell:20} {use:32} {level:11} {count:5} {data['estimates'][cell]:9.2f} "
                     f"{1000 * watts / count:8.2f}")

lines += ["", "Power by level at the peak workload (mW)", ""]
lines.append(f"{'level':11} {'total':>8} {'cells':>8} {'SRAM estimates':>15} {'SRAM Liberty':>13} "
             f"{'blocks':>8}  sign-off")
for level, data in levels.items():
    figures = data["figures"]
    estimated = sum(data["estimates"][cell] * count for cell, (count, _) in data["sram"].items())
    liberty = sum(1000 * watts for _, watts in data["sram"].values())
    blocks = sum(levels[block]["figures"]["power_mw"] * count for block, count in data["blocks"].items())
    cells = figures["power_mw"] - figures["macro_power_mw"]
    lines.append(f"{level:11} {figures['power_mw']:8.2f} {cells:8.2f} {estimated:15.2f} {liberty:13.2f} "
                 f"{blocks:8.2f}  power {data['status']}")
    rest = figures["macro_power_mw"] - estimated - liberty - blocks
    if abs(rest) > 0.05:
        lines.append(f"{'':11} note: {rest:.2f} mW of the macros' {figures['macro_power_mw']:.2f} mW is not accounted for here")
lines += ["", "The top's blocks column counts each engine copy with the engine run's own total."]

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
