#!/usr/bin/env python3
# =====================================================================
# flat_timing.py: joins top and partition parasitics at partition pins
# =====================================================================

import argparse
import os
import re
import sys

UNITS = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def fail(message):
    print(f"flat_timing: parasitics not joined: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------
class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.preamble = []
        self.names = {}
        self.nets = []
        self.divider = None
        self.cap_unit = None
        self.res_unit = None
        if not os.path.isfile(path):
            fail(f"no parasitics at {path}")
        with open(path) as spef:
            lines = spef.read().splitlines()
        index = 0
        in_names = False
        in_preamble = True
        while index < len(lines):
            line = lines[index]
            if line.startswith("*D_NET"):
                end = index
                while end < len(lines) and not lines[end].startswith("*END"):
                    end += 1
                if end == len(lines):
                    fail(f"{path}: net {line.split()[1]} has no *END")
                self.nets.append(lines[index:end + 1])
                index = end + 1
                continue
            fields = line.split()
            if line.startswith(("*NAME_MAP", "*PORTS")):
                in_preamble = False
            if in_preamble:
                self.preamble.append(line)
            if line.startswith("*NAME_MAP"):
                in_names = True
            elif line.startswith("*PORTS"):
                in_names = False
            elif in_names and line.startswith("*"):
                if len(fields) != 2:
                    fail(f"{path}: unread name map line {index + 1}: {line}")
                self.names[fields[0]] = fields[1]
            elif fields and fields[0] == "*DIVIDER":
                self.divider = fields[1]
            elif fields and fields[0] == "*DELIMITER" and fields[1] != ":":
                fail(f"{path}: delimiter {fields[1]} is not read")
            elif fields and fields[0] == "*C_UNIT":
                self.cap_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif fields and fields[0] == "*R_UNIT":
                self.res_unit = float(fields[1]) * UNITS[fields[2].upper()]
            self.header.append(line)
            index += 1
        if None in (self.divider, self.cap_unit, self.res_unit):
            fail(f"{path}: no *DIVIDER, *C_UNIT or *R_UNIT")
        if not self.nets:
            fail(f"{path}: no *D_NET")

    def name(self, token):
        return self.names.get(token, token)

    def node(self, token):
        head, colon, tail = token.rpartition(":")
        if colon and head:
            return self.name(head) + ":" + tail
        return self.name(token)


def sections(net):
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in net[1:-1]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in parts:
            current = fields[0]
        elif current:
            parts[current].append(fields)
    return parts


def own_nodes(parts):
    nodes = {fields[1] for fields in parts["*CONN"]}
    nodes.update(fields[1] for fields in parts["*CAP"] if len(fields) == 3)
    for fields in parts["*RES"]:
        nodes.update(fields[1:3])
    return nodes


def plain(name):
    return name.replace("\\", "")


# Coupling is grounded on the net's own node, as sta does by default
def grounded(fields, mine):
    nodes = fields[1:-1]
    return nodes[0] if len(nodes) == 1 or nodes[0] in mine else nodes[1]


# Names as sta writes them: a slash between levels, any other escaped
def standard(spef, token, instance=""):
    name = spef.node(token)
    if spef.divider != "/":
        name = re.sub(r"(?<!\\)/", r"\\/", name)
        name = re.sub(r"(?<!\\)" + re.escape(spef.divider), "/", name)
    return instance + "/" + name if instance else name


def conn_line(kind, name, fields):
    rest = []
    words = iter(fields)
    for word in words:
        if word == "*C":
            next(words)
            next(words)
        else:
            rest.append(word)
    return " ".join([kind, name] + rest)


# ---------------------------------------------------------------------
# One top net with the partition side of each of its partition pins
# ---------------------------------------------------------------------
def join(top, part, net, parts, pins, port_nets):
    cap_scale = part.cap_unit / top.cap_unit
    res_scale = part.res_unit / top.res_unit
    net_token = net[0].split()[1]
    net_name = standard(top, net_token)
    mine = own_nodes(parts)
    pin_tokens = {token for token, _, _ in pins}

    next_index = 1
    for token in mine:
        head, _, tail = token.rpartition(":")
        if head == net_token and tail.isdigit():
            next_index = max(next_index, int(tail) + 1)

    # Each partition pin becomes an inner node of the net
    joint = {}
    for token, _, _ in pins:
        joint[token] = f"{net_name}:{next_index}"
        next_index += 1

    def outer(node):
        return joint[node] if node in joint else standard(top, node)

    conn = [conn_line(fields[0], outer(fields[1]), fields[2:])
            for fields in parts["*CONN"] if fields[1] not in pin_tokens]
    caps = [(outer(grounded(fields, mine)), float(fields[-1])) for fields in parts["*CAP"]]
    resistors = [(outer(fields[1]), outer(fields[2]), float(fields[3])) for fields in parts["*RES"]]

    joined = []
    for token, instance, pin in pins:
        if pin not in port_nets:
            continue
        joined.append((instance, pin))
        inner_net, inner_parts = port_nets[pin]
        inner_token = inner_net[0].split()[1]
        inner_mine = own_nodes(inner_parts)
        offset = next_index

        def local(node):
            if plain(part.node(node)) == pin:
                return joint[token]
            head, _, tail = node.rpartition(":")
            if head == inner_token and tail.isdigit():
                return f"{net_name}:{offset + int(tail)}"
            return standard(part, node, instance)

        conn += [conn_line("*I", local(fields[1]), fields[2:])
                 for fields in inner_parts["*CONN"] if fields[0] == "*I"]
        caps += [(local(grounded(fields, inner_mine)), float(fields[-1]) * cap_scale)
                 for fields in inner_parts["*CAP"]]
        resistors += [(local(fields[1]), local(fields[2]), float(fields[3]) * res_scale)
                      for fields in inner_parts["*RES"]]

        highest = 0
        for node in inner_mine:
            head, _, tail = node.rpartition(":")
            if head == inner_token and tail.isdigit():
                highest = max(highest, int(tail))
        next_index = offset + highest + 1

    total = sum(value for _, value in caps)
    lines = [f"*D_NET {net_name} {total:.6g}", "*CONN"] + conn + ["*CAP"]
    lines += [f"{number} {node} {value:.6g}" for number, (node, value) in enumerate(caps, 1)]
    lines += ["*RES"]
    lines += [f"{number} {one} {two} {value:.6g}" for number, (one, two, value) in enumerate(resistors, 1)]
    lines += ["*END", ""]
    return lines, joined


# ---------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------
arguments = argparse.ArgumentParser()
arguments.add_argument("--top", required=True)
arguments.add_argument("--partition", required=True)
arguments.add_argument("--instances", required=True, nargs="+")
arguments.add_argument("--out", required=True)
options = arguments.parse_args()

top = Spef(options.top)
part = Spef(options.partition)

# Partition nets that reach a port
port_nets = {}
for net in part.nets:
    parts = sections(net)
    ports = [plain(part.name(fields[1])) for fields in parts["*CONN"] if fields[0] == "*P"]
    if len(ports) > 1:
        fail(f"{options.partition}: net {part.name(net[0].split()[1])} joins ports {ports}")
    if ports:
        port_nets[ports[0]] = (net, parts)

# Top nets that reach a partition pin
joined = {instance: set() for instance in options.instances}
top_nets = []
boundary_nets = []
for net in top.nets:
    parts = sections(net)
    pins = []
    for fields in parts["*CONN"]:
        instance, _, pin = top.node(fields[1]).rpartition(":")
        if fields[0] == "*I" and instance in joined:
            pins.append((fields[1], instance, plain(pin)))
    if not pins:
        top_nets.append(net)
        continue
    lines, pairs = join(top, part, net, parts, pins, port_nets)
    boundary_nets.append(lines)
    for instance, pin in pairs:
        joined[instance].add(pin)

for instance, pins in joined.items():
    if not pins:
        fail(f"{options.top} has no net on a pin of {instance}")

os.makedirs(options.out, exist_ok=True)
with open(os.path.join(options.out, "top.spef"), "w") as out:
    out.write("\n".join(top.header) + "\n")
    for net in top_nets:
        out.write("\n".join(net) + "\n")

# Joined nets in a file of their own, with full names in sta's form
with open(os.path.join(options.out, "boundary.spef"), "w") as out:
    for line in top.preamble:
        out.write(("*DIVIDER /" if line.startswith("*DIVIDER") else line) + "\n")
    for net in boundary_nets:
        out.write("\n".join(net) + "\n")

# Each instance keeps the port nets that no top net reached
for instance, pins in joined.items():
    with open(os.path.join(options.out, f"{instance}.spef"), "w") as out:
        out.write("\n".join(part.header) + "\n")
        for net in part.nets:
            ports = [plain(part.name(fields[1])) for fields in sections(net)["*CONN"] if fields[0] == "*P"]
            if ports and ports[0] in pins:
                continue
            out.write("\n".join(net) + "\n")

counts = ", ".join(f"{instance} {len(pins)}" for instance, pins in joined.items())
print(f"partition pins joined to top nets: {counts}, of {len(port_nets)} port nets")
