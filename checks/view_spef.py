#!/usr/bin/env python3
"""Parasitics of the whole block in one SPEF, with every engine copy joined to the top at its pins."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's SPEF")
parser.add_argument("--engine", required=True, help="the engine's SPEF")
parser.add_argument("--instances", required=True, nargs="+", help="engine instances of the top")
parser.add_argument("--out", required=True)
args = parser.parse_args()


class Net:
    def __init__(self, token, total):
        self.token = token
        self.total = total
        self.connections = []
        self.capacitances = []
        self.resistances = []


def fail(message):
    sys.exit(f"view_spef: {message}")


def read_spef(path):
    header, names, ports, nets = [], {}, [], []
    section = "header"
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                if len(words) != 3:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                net = Net(words[1], float(words[2]))
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    fail(f"{path}:{number}: {key} outside a net")
                section = key
            elif key == "*END":
                nets.append(net)
                net = None
                section = "between"
            elif section == "header":
                header.append(line.rstrip("\n"))
            elif section == "names":
                if len(words) != 2 or not key.startswith("*"):
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                names[key] = words[1]
            elif section == "ports":
                ports.append(line.rstrip("\n"))
            elif section == "*CONN":
                net.connections.append(words)
            elif section == "*CAP":
                if len(words) not in (3, 4):
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                net.capacitances.append(words[1:])
            elif section == "*RES":
                if len(words) != 4:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                net.resistances.append(words[1:])
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if net is not None:
        fail(f"{path}: the last net has no *END")
    return header, names, ports, nets


top_header, top_names, top_ports, top_nets = read_spef(args.top)
_, engine_names, _, engine_nets = read_spef(args.engine)

# Map ids of the engine copies follow the top's own
top_last = max(int(key[1:]) for key in top_names)
engine_last = max(int(key[1:]) for key in engine_names)
offsets = [top_last + 1 + copy * (engine_last + 1) for copy in range(len(args.instances))]
instance_ids = {}
for key, name in top_names.items():
    if name in args.instances:
        instance_ids[key] = args.instances.index(name)
if len(instance_ids) != len(args.instances):
    fail(f"{args.top} names {len(instance_ids)} of the {len(args.instances)} engine instances")

# Engine nets by port, with the map ids that stand for ports
port_nets = {}
port_ids = set()
for net in engine_nets:
    for words in net.connections:
        if words[0] == "*P":
            if words[1].startswith("*"):
                port_ids.add(words[1])
            port_nets.setdefault(engine_names.get(words[1], words[1]), []).append(net)
if any(len(nets) > 1 for nets in port_nets.values()):
    fail("an engine net joins two ports, which this merge does not handle")

# Junctions
# Each engine pin becomes an inner node of the top's net, where the engine's
# port node and the top's pin node meet.
junctions = {}
joined = {}
for net in top_nets:
    for words in net.connections:
        if words[0] != "*I":
            continue
        instance, _, pin = words[1].partition(":")
        if instance not in instance_ids:
            continue
        copy = instance_ids[instance]
        if pin not in port_nets:
            fail(f"{args.engine} has no net on the port {pin}, which {args.top} connects")
        junctions[(copy, pin)] = f"{net.token}:{900000 + len(junctions)}"
        joined.setdefault(net.token, []).append((copy, port_nets[pin][0]))
for port, nets in port_nets.items():
    for copy in range(len(args.instances)):
        if (copy, port) not in junctions:
            junctions[(copy, port)] = f"*{int(nets[0].token[1:]) + offsets[copy]}:{900000 + len(junctions)}"


def top_node(token):
    instance, _, pin = token.partition(":")
    if instance in instance_ids:
        return junctions[(instance_ids[instance], pin)]
    return token


def engine_node(token, copy):
    if token in port_ids:
        token = engine_names[token]
    if not token.startswith("*"):
        if (copy, token) not in junctions:
            fail(f"{args.engine}: node {token} is neither mapped nor a port")
        return junctions[(copy, token)]
    key, colon, rest = token.partition(":")
    return f"*{int(key[1:]) + offsets[copy]}{colon}{rest}"


def engine_connection(words, copy):
    return [words[0], engine_node(words[1], copy)] + words[2:]


def write_net(out, token, total, connections, capacitances, resistances):
    out.write(f"*D_NET {token} {total:.6g}\n*CONN\n")
    for words in connections:
        out.write(" ".join(words) + "\n")
    out.write("*CAP\n")
    for number, words in enumerate(capacitances, 1):
        out.write(f"{number} {' '.join(words)}\n")
    out.write("*RES\n")
    for number, words in enumerate(resistances, 1):
        out.write(f"{number} {' '.join(words)}\n")
    out.write("*END\n\n")


merged = {(copy, id(net)) for nets in joined.values() for copy, net in nets}
with open(args.out, "w") as out:
    for line in top_header:
        out.write(line + "\n")
    out.write("\n*NAME_MAP\n")
    for key, name in top_names.items():
        out.write(f"{key} {name}\n")
    for copy, instance in enumerate(args.instances):
        for key, name in engine_names.items():
            out.write(f"*{int(key[1:]) + offsets[copy]} {instance}/{name}\n")
    out.write("\n*PORTS\n")
    for line in top_ports:
        out.write(line + "\n")
    out.write("\n")

    for net in top_nets:
        connections = [words for words in net.connections
                       if not (words[0] == "*I" and words[1].partition(":")[0] in instance_ids)]
        capacitances = [[top_node(word) for word in words[:-1]] + words[-1:] for words in net.capacitances]
        resistances = [[top_node(word) for word in words[:-1]] + words[-1:] for words in net.resistances]
        total = net.total
        for copy, inner in joined.get(net.token, []):
            connections += [engine_connection(words, copy) for words in inner.connections if words[0] != "*P"]
            capacitances += [[engine_node(word, copy) for word in words[:-1]] + words[-1:]
                             for words in inner.capacitances]
            resistances += [[engine_node(word, copy) for word in words[:-1]] + words[-1:]
                            for words in inner.resistances]
            total += inner.total
        write_net(out, net.token, total, connections, capacitances, resistances)

    for copy in range(len(args.instances)):
        for net in engine_nets:
            if (copy, id(net)) in merged:
                continue
            write_net(out, engine_node(net.token, copy), net.total,
                      [engine_connection(words, copy) for words in net.connections if words[0] != "*P"],
                      [[engine_node(word, copy) for word in words[:-1]] + words[-1:] for words in net.capacitances],
                      [[engine_node(word, copy) for word in words[:-1]] + words[-1:] for words in net.resistances])

print(f"view_spef: {len(top_nets)} top nets, {len(args.instances)} x {len(engine_nets)} engine nets, "
      f"{sum(len(nets) for nets in joined.values())} joined at engine pins")
