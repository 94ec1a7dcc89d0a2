#!/usr/bin/env python3
"""Summary of the crosstalk stage (tools/crosstalk.tcl) of one level.

Reads DIR/MODE.log and the reports beside it for each mode, writes the
summary to standard output and exits 1 on a missed target that has no row
crosstalk:LEVEL:ITEM in the pending list, on such a row with nothing missed,
on a missing report or on a line that it cannot read.
"""

import argparse
import pathlib
import re
import sys

SLACK_HEADER = re.compile(r"^check (max|min) (SS|FF)$")
SLACK_GROUP = re.compile(r"^(\S+(?: \S+)?)\s+(-?\d+\.\d)$")
SLACK_SKIP = re.compile(r"^(Group\s+Slack|-+|No paths found\.|\[INFO EST-0332\].*)$")
WARNING = {
    "RSZ-9976": re.compile(r"^\[WARNING RSZ-9976\] Among hardened blocks, switching neighbours may throw wires "
                           r"with edges over (\S+)\. (\d+) pin\(s\) have such: (\S+) has (\S+)\."),
    "RSZ-9973": re.compile(r"^\[WARNING RSZ-9973\] Switching neighbours could put (\d+) input\(s\) of blocks over "
                           r"their limit of slew: (\S+) has (\S+), where repairs aim under (\S+)\."),
    "RSZ-9971": re.compile(r"^\[WARNING RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set "
                           r"or reset pins: (\S+) may move by (\S+) of the supply\."),
}
PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
PATH_SLACK = re.compile(r"^\s+(-?\d+\.\d)\s+slack \((MET|VIOLATED)\)$")
ENDS_LINE = re.compile(r"^(\S+(?: \S+)?)\s+(-?\d+\.\d)$")
EDGE_LIMITS = re.compile(r"^threshold SS (\d+\.\d+) FF (\d+\.\d+)$")
EDGE_CHECKED = re.compile(r"^checked (\d+)$")
EDGE_CLASS = re.compile(r"^class (\w+) (\d+)(?: worst (\S+) (SS|FF) (\d+\.\d+) (\d+\.\d+))?$")
EDGE_PIN = re.compile(r"^  (\S+) (SS|FF) (\d+\.\d+) (\d+\.\d+)$")
EDGE_CLASSES = ["clock", "reset", "scan_enable", "macro_input", "data"]


class Unread(Exception):
    pass


def read_file(path):
    if not path.is_file():
        raise Unread(f"{path}: missing")
    return path.read_text().splitlines()


def read_slack(path):
    """Worst slack of every group, by check and corner."""
    slack = {}
    key = None
    for number, line in enumerate(read_file(path), 1):
        line = line.rstrip()
        if not line or SLACK_SKIP.match(line):
            continue
        header = SLACK_HEADER.match(line)
        group = SLACK_GROUP.match(line)
        if header:
            key = header.groups()
            slack[key] = {}
        elif group and key:
            slack[key][group.group(1)] = float(group.group(2))
        else:
            raise Unread(f"{path}:{number}: cannot read '{line}'")
    for key in [("max", "SS"), ("min", "FF"), ("min", "SS"), ("max", "FF")]:
        if not slack.get(key):
            raise Unread(f"{path}: no slack for {key[0]} at {key[1]}")
    return slack


def read_paths(path):
    """Start, end and slack of each path of a path report."""
    paths = []
    start = end = None
    for line in read_file(path):
        if match := PATH_START.match(line):
            start = match.group(1)
        elif match := PATH_END.match(line):
            end = match.group(1)
        elif match := PATH_SLACK.match(line):
            if start is None or end is None:
                raise Unread(f"{path}: slack without its path")
            paths.append((float(match.group(1)), start, end))
            start = end = None
    if not paths:
        raise Unread(f"{path}: no path")
    return paths


def count_failing(path):
    failing = 0
    for number, line in enumerate(read_file(path), 1):
        line = line.rstrip()
        if not line or SLACK_SKIP.match(line):
            continue
        if match := ENDS_LINE.match(line):
            failing += float(match.group(2)) < 0
        else:
            raise Unread(f"{path}:{number}: cannot read '{line}'")
    return failing


def read_slow_edges(path):
    """Thresholds, and count, worst pin and listed pins of each class."""
    limits = None
    checked = None
    classes = {}
    current = None
    for number, line in enumerate(read_file(path), 1):
        line = line.rstrip()
        if match := EDGE_LIMITS.match(line):
            limits = {"SS": float(match.group(1)), "FF": float(match.group(2))}
        elif match := EDGE_CHECKED.match(line):
            checked = int(match.group(1))
        elif match := EDGE_CLASS.match(line):
            current, count = match.group(1), int(match.group(2))
            if current not in EDGE_CLASSES or current in classes or (count > 0) != bool(match.group(3)):
                raise Unread(f"{path}:{number}: cannot read '{line}'")
            worst = (match.group(3), match.group(4), float(match.group(5))) if count else None
            classes[current] = {"count": count, "worst": worst, "pins": []}
        elif (match := EDGE_PIN.match(line)) and current not in (None, "data"):
            classes[current]["pins"].append(match.group(1))
        else:
            raise Unread(f"{path}:{number}: cannot read '{line}'")
    if limits is None or not checked or set(classes) != set(EDGE_CLASSES):
        raise Unread(f"{path}: thresholds, pin count or a class missing")
    for name, entry in classes.items():
        if name != "data" and len(entry["pins"]) != entry["count"]:
            raise Unread(f"{path}: class {name} lists {len(entry['pins'])} of {entry['count']} pins")
    return limits, classes


def read_warnings(path):
    """The noise warnings between the stage's two marks of the log."""
    found = {code: None for code in WARNING}
    inside = seen_end = False
    for number, line in enumerate(read_file(path), 1):
        if line.startswith("crosstalk: noise warnings follow"):
            inside = True
        elif line.startswith("crosstalk: end of noise warnings"):
            inside, seen_end = False, True
        elif inside and re.match(r"^\[WARNING RSZ-997\d\]", line):
            code = line.split()[1][:-1]
            if code not in WARNING or not (match := WARNING[code].match(line)):
                raise Unread(f"{path}:{number}: cannot read '{line}'")
            found[code] = match.groups()
    if not seen_end:
        raise Unread(f"{path}: the noise warnings did not end")
    return found


def summarize(directory, level, modes):
    lines = []
    missed = []
    for mode in modes:
        plain = read_slack(directory / f"{mode}.plain.slack.rpt")
        terms = read_slack(directory / f"{mode}.crosstalk.slack.rpt")
        setup = read_paths(directory / f"{mode}.setup.rpt")
        hold = read_paths(directory / f"{mode}.hold.rpt")
        failing_setup = count_failing(directory / f"{mode}.setup_ends.rpt")
        failing_hold = count_failing(directory / f"{mode}.hold_ends.rpt")
        warnings = read_warnings(directory / f"{mode}.log")
        limits, slow = read_slow_edges(directory / f"{mode}.slow_edges.rpt")

        lines.append(f"{level} {mode}")
        lines.append(f"  {'check':<14}{'terms off':>10}{'terms on':>10}")
        for check, corner in [("max", "SS"), ("min", "FF"), ("min", "SS"), ("max", "FF")]:
            name = f"{'setup' if check == 'max' else 'hold'} {corner}"
            worst_plain = min(plain[(check, corner)].values())
            worst_terms = min(terms[(check, corner)].values())
            lines.append(f"  {name:<14}{worst_plain:>10.1f}{worst_terms:>10.1f}")
            if worst_terms < 0:
                missed.append((name.replace(" ", "_"), f"{mode} {name} {worst_terms:.1f} ps"))
        lines.append(f"  worst setup path (SS): {setup[0][1]} -> {setup[0][2]} {setup[0][0]:.1f} ps")
        lines.append(f"  worst hold path (FF):  {hold[0][1]} -> {hold[0][2]} {hold[0][0]:.1f} ps")
        lines.append(f"  failing endpoints: {failing_setup} setup, {failing_hold} hold")

        reset = warnings["RSZ-9971"]
        slew = warnings["RSZ-9973"]
        edges = warnings["RSZ-9976"]
        lines.append("  RSZ-9971 nets ahead of set or reset pins: "
                     + (f"{reset[0]}, worst {reset[1]} at {reset[2]} of the supply" if reset else "0"))
        lines.append("  RSZ-9973 block inputs over their slew limit: "
                     + (f"{slew[0]}, worst {slew[1]} at {slew[2]} ps (aim {slew[3]})" if slew else "0"))
        lines.append("  RSZ-9976 pins among blocks with slow edges: "
                     + (f"{edges[1]} over {edges[0]} ps, worst {edges[2]} at {edges[3]} ps" if edges else "0"))
        listed = sum(entry["count"] for entry in slow.values())
        lines.append(f"  slow edges over {limits['SS']:.1f} ps (SS) or {limits['FF']:.1f} ps (FF): "
                     f"{listed} pins listed, {edges[1] if edges else 0} in RSZ-9976")
        for name in EDGE_CLASSES:
            entry = slow[name]
            worst = entry["worst"]
            lines.append(f"    {name:<12}{entry['count']:>6}"
                         + (f"  worst {worst[0]} {worst[2]:.1f} ps at {worst[1]}" if worst else ""))
            if name != "data" and entry["count"]:
                missed.append((f"slow_edges_{name}", f"{mode} {entry['count']} {name} pin(s) with slow edges, "
                               f"worst {worst[0]} {worst[2]:.1f} ps at {worst[1]}"))
        # The listing stands for the warning, which prints the threshold of
        # its worst pin's corner, so another threshold means that the router
        # has changed its rule.
        if edges and float(edges[0]) not in limits.values():
            raise Unread(f"{directory / f'{mode}.slow_edges.rpt'}: thresholds {limits['SS']} ps at SS and "
                         f"{limits['FF']} ps at FF, RSZ-9976 has {edges[0]} ps")
        if reset:
            missed.append(("reset_noise", f"{mode} RSZ-9971 {reset[0]} net(s), worst {reset[2]} of the supply"))
        if slew:
            missed.append(("block_input_slew", f"{mode} RSZ-9973 {slew[0]} input(s), worst {slew[2]} ps"))
    return lines, missed


def read_pending(path, level):
    """Rows crosstalk:LEVEL:ITEM of the pending list, by item. The items are
    named in plain words (setup_SS, slow_edges_macro_input, reset_noise,
    block_input_slew), so that the list quotes no message code."""
    rows = {}
    if path is None or not path.is_file():
        return rows
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0].startswith(f"crosstalk:{level}:"):
            rows[fields[0].split(":", 2)[2]] = fields[1] if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--pending", type=pathlib.Path)
    args = parser.parse_args()
    try:
        lines, missed = summarize(args.directory, args.level, args.modes)
    except Unread as error:
        print(f"crosstalk: {error}", file=sys.stderr)
        return 1
    pending = read_pending(args.pending, args.level)
    failed = [text for item, text in missed if item not in pending]
    listed = [text for item, text in missed if item in pending]
    unused = [item for item in pending if item not in {item for item, _ in missed}]
    lines.append("missed: " + ("; ".join(failed) if failed else "none"))
    lines.append("pending: " + ("; ".join(listed) if listed else "none"))
    if unused:
        lines.append("pending rows with nothing missed, to be removed: " + ", ".join(unused))
    print("\n".join(lines))
    return 1 if failed or unused else 0


if __name__ == "__main__":
    sys.exit(main())
