#!/usr/bin/env python3
"""Hand-off SDC of one level, mode and corner, from the constraints as written by the timer."""
import argparse
import re
import sys
from collections import OrderedDict

parser = argparse.ArgumentParser()
parser.add_argument("--written", required=True, help="write_sdc output of the signed-off session")
parser.add_argument("--arrivals", required=True, help="clock arrival at each reference pin, and each clock's mean")
parser.add_argument("--slack", required=True, help="slack table of the same session, for the list of ports")
parser.add_argument("--level", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"FAIL {args.out}: {text}")


# Reference pins and clocks
arrival = {}
mean = {}
for line in open(args.arrivals):
    words = line.split()
    if words[0] == "pin":
        arrival[words[1]] = {"early": float(words[2]), "late": float(words[3])}
    elif words[0] == "mean":
        mean[words[1]] = float(words[2])

ports = list(OrderedDict.fromkeys(line.split()[0][len("port:"):] for line in open(args.slack)
                                  if line.startswith("port:")))
if not ports:
    fail(f"no ports in {args.slack}")
bus_width = {}
for port in ports:
    match = re.fullmatch(r"(.+)\[(\d+)\]", port)
    if match:
        bus_width[match.group(1)] = bus_width.get(match.group(1), 0) + 1


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_list(names):
    """Whole buses as NAME[*], other ports by name."""
    names = sorted(names, key=natural)
    bits = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), set()).add(name)
    words = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match and len(bits[match.group(1)]) == bus_width[match.group(1)]:
            word = match.group(1) + "[*]"
        else:
            word = name
        if word not in words:
            words.append(word)
    return words


# The written constraints, with continued lines joined
text = open(args.written).read().replace("\\\n", " ")
lines = [re.sub(r"\s+", " ", line).strip() for line in text.splitlines()]
if not any(line.startswith("create_clock") for line in lines):
    fail(f"no clock in {args.written}")

# Port delays against a reference pin become numbers. The timer takes the
# reference pin's late arrival for -max and its early one for -min, on inputs
# and outputs alike; an input adds it and an output takes it off.
DELAY = re.compile(r"(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (.*?)"
                   r"\s*-reference_pin \[get_pins \{([^}]+)\}\] \[get_ports \{([^}]+)\}\]$")
PLAIN_DELAY = re.compile(r"(set_input_delay|set_output_delay) .*\[get_ports \{([^}]+)\}\]$")
PER_PORT = re.compile(r"(set_load|set_driving_cell) (.*) \[get_ports \{([^}]+)\}\]$")
UNCERTAINTY = re.compile(r"(set_clock_uncertainty .*) (\w+)$")

SECTIONS = OrderedDict([
    ("design", ("current_design",)),
    ("Clocks", ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
                "set_clock_transition", "set_propagated_clock", "set_clock_gating_check", "set_clock_sense")),
    ("Design rules", ("set_max_transition", "set_max_capacitance", "set_max_fanout")),
    ("Test and mode pins", ("set_case_analysis", "set_logic_zero", "set_logic_one")),
    ("On-chip variation", ("set_timing_derate",)),
    ("Port drivers and loads", ("set_driving_cell", "set_load", "set_input_transition")),
    ("Port delays", ("set_input_delay", "set_output_delay")),
    ("Exceptions", ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
                    "set_clock_groups", "set_disable_timing")),
])
section_of = {command: name for name, commands in SECTIONS.items() for command in commands}

groups = OrderedDict()
references = OrderedDict()
body = OrderedDict((name, []) for name in SECTIONS)
for line in lines:
    if not line or line.startswith("#"):
        continue
    command = line.split()[0]
    if command not in section_of:
        fail(f"no place for the written line: {line}")
    section = body[section_of[command]]
    delay = DELAY.fullmatch(line)
    plain_delay = PLAIN_DELAY.fullmatch(line)
    per_port = PER_PORT.fullmatch(line)
    if delay:
        command, value, clock, side, flags, pin, port = delay.groups()
        if pin not in arrival:
            fail(f"no arrival for the reference pin {pin}")
        edge = "late" if side == "-max" else "early"
        sign = "+" if command == "set_input_delay" else "-"
        references.setdefault(clock, pin)
        if references[clock] != pin:
            fail(f"{clock} has two reference pins, {references[clock]} and {pin}")
        head = (f"{command} [expr {{{float(value):.4f} {sign} ${clock}_arrival_{edge}}}] "
                f"-clock [get_clocks {{{clock}}}] {side} {flags}").strip()
    elif plain_delay:
        port = plain_delay.group(2)
        head = line[: line.rindex("[get_ports")].strip()
    elif per_port:
        command, options, port = per_port.groups()
        head = f"{command} {options}"
    else:
        uncertainty = UNCERTAINTY.fullmatch(line)
        if uncertainty:
            line = f"{uncertainty.group(1)} [get_clocks {{{uncertainty.group(2)}}}]"
        section.append(line)
        continue
    if head not in groups:
        groups[head] = []
        section.append(head)
    groups[head].append(port)

# Output
out = [
    f"# {args.level}, mode {args.mode}, corner {args.corner}: constraints of the signed-off layout (ps, fF)",
    "",
    "# Port delays count from the clock edge at the clock pin. The budgets count",
    "# from the mean clock arrival at the level's own port registers, so each",
    "# delay adds that arrival (inputs) or takes it off (outputs). The arrivals",
    "# are those of the register nearest the mean, early and late, on this layout",
    "# at this corner.",
    "set_units -time ps -capacitance fF",
]
for name, items in body.items():
    if not items:
        continue
    out.append("")
    if name != "design":
        out.append(f"# {name}")
    if name == "Port delays":
        for clock, pin in references.items():
            out.append(f"# {clock}: mean arrival {mean[clock]:.1f} ps, taken at {pin}")
            out.append(f"set {clock}_arrival_early {arrival[pin]['early']:.4f}")
            out.append(f"set {clock}_arrival_late {arrival[pin]['late']:.4f}")
    for item in items:
        if item in groups:
            item = f"{item} [get_ports {{{' '.join(port_list(groups[item]))}}}]"
        out.append(item)

with open(args.out, "w") as sdc:
    sdc.write("\n".join(out) + "\n")
print(f"{args.out}: {len(groups)} port groups, reference pins for {', '.join(references) or 'no clock'}")
