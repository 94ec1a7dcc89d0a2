#!/usr/bin/env python3
"""Splice the routed nets of a scratch DEF into the DEF that it was made from."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("base", help="DEF of the stage, with the held nets' own wiring")
parser.add_argument("routed", help="DEF of the scratch session, whose regular nets were routed")
parser.add_argument("nets", help="the nets that the scratch session routed, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    return start, end


def statements(lines):
    found = {}
    order = []
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            found[name] = current
            order.append(name)
            current = []
    return found, order


with open(args.base) as file:
    base = file.readlines()
with open(args.routed) as file:
    routed = file.readlines()
start, end = nets_section(base)
base_nets, order = statements(base[start + 1:end])
routed_start, routed_end = nets_section(routed)
routed_nets, _ = statements(routed[routed_start + 1:routed_end])
with open(args.nets) as file:
    free = {line.strip() for line in file if line.strip()}
# The held nets are written here too, as special nets: only the free ones count.
routed_nets = {name: text for name, text in routed_nets.items() if name.replace("\\", "") in free or name in free}
if len(routed_nets) != len(free):
    raise SystemExit(f"eco_splice: {len(free) - len(routed_nets)} routed nets are missing from {args.routed}")

# Vias of the routed nets must be known to the base DEF.
known = {line.split()[1] for line in base if line.startswith("- ") and "+ RECT" not in line}
missing = set()
for name, text in routed_nets.items():
    if name not in base_nets:
        raise SystemExit(f"eco_splice: {name} is not a net of {args.base}")
    for via in re.findall(r"\) (\w+)(?= |\n)", "".join(text)):
        if via not in known and via not in ("RECT", "NEW", "MASK", "VIRTUAL") and not via.startswith("VIA"):
            missing.add(via)
if missing:
    raise SystemExit(f"eco_splice: vias missing from {args.base}: {sorted(missing)[:10]}")

spliced = [line for name in order for line in routed_nets.get(name, base_nets[name])]
with open(args.out, "w") as out:
    out.writelines(base[:start + 1] + spliced + base[end:])
print(f"eco_splice: {len(routed_nets)} nets from {args.routed}, {len(order) - len(routed_nets)} held")
