#!/usr/bin/env python3
"""Traces every scan chain of a level's netlist from scan_in to scan_out."""
import argparse
import re
import sys

import netlist

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINS",
                    help="chain table of a hardened block instantiated in the netlist")
parser.add_argument("--out", required=True)
args = parser.parse_args()

modules = netlist.read(args.netlist)
top = modules[args.top]

block_chains = {}
for entry in args.block:
    name, table = entry.split("=")
    block_chains[name] = {}
    for line in open(table):
        if line.startswith("#") or not line.strip():
            continue
        chain, length, parity = line.split()[:3]
        block_chains[name][int(chain)] = (int(length), int(parity))

# Net aliases from assign statements
parent = {}


def find(bit):
    while parent.get(bit, bit) != bit:
        bit = parent[bit]
    return bit


for left, right in top.assigns:
    if left and right:
        parent[find(left)] = find(right)

loads = {}
outputs = {}
for master, name, pins in top.instances:
    for pin, bits in pins.items():
        width = len(bits)
        for index, bit in enumerate(bits):
            if bit is None:
                continue
            key = pin if width == 1 else f"{pin}[{width - 1 - index}]"
            net = find(bit)
            if key in ("QN", "Y", "Q") or key.startswith("scan_out"):
                outputs[(name, key)] = net
            else:
                loads.setdefault(net, []).append((master, name, key))

port_of = {find(bit): bit for bit in top.bits("scan_out")}
instances = {name: master for master, name, _ in top.instances}


def next_sinks(net):
    """Chain elements reached from a net through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in port_of:
            found.append(("port", port_of[net], None, parity))
        for master, name, pin in loads.get(net, []):
            if pin == "SI":
                found.append(("flop", name, master, parity))
            elif master in block_chains and pin.startswith("scan_in["):
                found.append(("block", name, pin, parity))
            elif REPEATER.match(master) and pin == "A":
                inverts = 1 if "INV" in master else 0
                queue.append((outputs[(name, "Y")], parity ^ inverts))
    return found


failures = []
chains = []
on_chain = set()
scan_inputs = top.bits("scan_in")
for port in sorted(scan_inputs, key=lambda bit: int(bit.split("[")[1][:-1])):
    index = int(port.split("[")[1][:-1])
    net = find(port)
    length = 0
    parity = 0
    members = []
    while True:
        sinks = next_sinks(net)
        if len(sinks) != 1:
            where = members[-1] if members else port
            failures.append(f"chain {index}: {len(sinks)} scan loads after {where}: "
                            + ", ".join(f"{kind} {name}" for kind, name, _, _ in sinks))
            break
        kind, name, detail, inverts = sinks[0]
        parity ^= inverts
        if kind == "port":
            if name != f"scan_out[{index}]":
                failures.append(f"chain {index}: ends on {name}")
            break
        if kind == "flop":
            if name in on_chain:
                failures.append(f"chain {index}: loops back to {name}")
                break
            on_chain.add(name)
            members.append(name)
            length += 1
            parity ^= 1
            net = outputs[(name, "QN")]
        else:
            bit = int(detail.split("[")[1][:-1])
            block_length, block_parity = block_chains[instances[name]][bit]
            members.append(f"{name}.scan_chain[{bit}]")
            length += block_length
            parity ^= block_parity
            net = outputs[(name, f"scan_out[{bit}]")]
    chains.append((index, length, parity, len(members)))

scan_flops = {name for master, name, pins in top.instances if "SI" in pins}
plain_flops = [name for master, name, _ in top.instances if re.match(r"^(DFF|DHL|DLL|ASYNC)", master)]
for name in sorted(scan_flops - on_chain):
    failures.append(f"scan flop {name} is on no chain")
# Only the asynchronous stages of the reset synchronizers stay unscanned.
for name in plain_flops:
    if not re.search(r"\.hold[12](\$|$)", name):
        failures.append(f"flop {name} is not a scan flop")

with open(args.out, "w") as table:
    table.write("# chain length inversion elements\n")
    for row in chains:
        table.write(" ".join(str(value) for value in row) + "\n")

print(f"{args.top}: {len(chains)} chains, {len(on_chain)} of {len(scan_flops)} scan flops, "
      f"{len(plain_flops)} unscanned flops")
for index, length, parity, elements in chains:
    print(f"  chain {index:2d}  length {length:5d}  {'inverting' if parity else 'non-inverting'}")
for failure in failures[:20]:
    print("FAIL", failure)
if len(failures) > 20:
    print(f"FAIL and {len(failures) - 20} more")
sys.exit(1 if failures or not chains else 0)
