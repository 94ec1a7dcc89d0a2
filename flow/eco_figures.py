#!/usr/bin/env python3
"""Cells and nets that an ECO changed, from the DEF of its start and of its result."""
import argparse
import collections
import hashlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("result")
parser.add_argument("--chains", help="chain report of the patch stage")
parser.add_argument("--out", required=True)
args = parser.parse_args()

PLACED = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read(path):
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "cells"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if section == "cells":
                place = PLACED.search(text)
                cells[words[1]] = (words[2], place.groups() if place else None)
            else:
                head, _, wiring = text.partition("+ ROUTED")
                pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head.split("+ USE")[0])))
                nets[words[1]] = (pins, hashlib.sha1(wiring.encode()).hexdigest())
    return cells, nets


def is_filler(master):
    return master.startswith("FILLER")


start_cells, start_nets = read(args.start)
cells, nets = read(args.result)


added = collections.Counter(cells[name][0] for name in cells.keys() - start_cells.keys())
removed = collections.Counter(start_cells[name][0] for name in start_cells.keys() - cells.keys())
kept = [name for name in cells.keys() & start_cells.keys() if not is_filler(start_cells[name][0])]
resized = [name for name in kept if cells[name][0] != start_cells[name][0]]
moved = [name for name in kept if cells[name][1] != start_cells[name][1]]
refilled = [name for name in cells.keys() & start_cells.keys()
            if is_filler(start_cells[name][0]) and cells[name] != start_cells[name]]
new_nets = sorted(nets.keys() - start_nets.keys())
gone_nets = sorted(start_nets.keys() - nets.keys())
repinned = sorted(name for name in nets.keys() & start_nets.keys() if nets[name][0] != start_nets[name][0])
rerouted = sorted(name for name in nets.keys() & start_nets.keys() if nets[name][1] != start_nets[name][1])
untouched_rerouted = sorted(set(rerouted) - set(repinned))

lines = [f"start {args.start}", f"result {args.result}", "", "cells added, by master"]
lines += [f"  {master} {count}" for master, count in sorted(added.items()) if not is_filler(master)]
lines += ["fillers added (filling the rest of cut runs)"]
lines += [f"  {master} {count}" for master, count in sorted(added.items()) if is_filler(master)]
lines += ["cells removed, by master"]
lines += [f"  {master} {count}" for master, count in sorted(removed.items())]
lines += [f"fillers of a new size in their place {len(refilled)}"]
lines += [f"start cells resized {len(resized)}", f"start cells moved {len(moved)}"]
lines += [f"  {name}" for name in sorted(resized + moved)[:20]]
lines += ["", f"nets added {len(new_nets)}", f"nets removed {len(gone_nets)}",
          f"start nets with other pins {len(repinned)}",
          f"start nets rerouted {len(rerouted)}, of them {len(untouched_rerouted)} with the same pins"]
lines += [f"  {name}" for name in untouched_rerouted[:40]]
if len(untouched_rerouted) > 40:
    lines.append(f"  and {len(untouched_rerouted) - 40} more")
if args.chains:
    lines += [""] + [line.rstrip() for line in open(args.chains) if line.startswith(("chain ", "inserted "))]
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
