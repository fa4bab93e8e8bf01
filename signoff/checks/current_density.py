#!/usr/bin/env python3
# =====================================================================
# current_density.py: supply wire and via current against the LEF
# =====================================================================

import argparse
import csv
import heapq
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from signoff_run import RunError, describe

# The specification's power margin and derating of the LEF's DC limit
POWER_MARGIN = 1.25
DERATE = 0.6
TOLERANCE_UM = 0.01
BUCKET_UM = 10.0
LISTED = 20

# The solver places a via's nodes on each layer's own node grid, up to
# about a micron outside the via's box.
VIA_REACH_UM = 2.0

arguments = argparse.ArgumentParser()
arguments.add_argument("--level", required=True)
arguments.add_argument("--lef", required=True)
arguments.add_argument("--shapes", required=True)
arguments.add_argument("--ir", required=True)
arguments.add_argument("--run", required=True)
options = arguments.parse_args()


def fail(message):
    print(f"CHECK FAIL current_density {options.level}: {message}")
    sys.exit(1)


try:
    print("\n".join(describe(options.run)))
except RunError as error:
    fail(str(error))
print(f"currents {os.path.relpath(options.ir)}")
print()

# ---------------------------------------------------------------------
# Technology LEF: layer order and DCCURRENTDENSITY AVERAGE
# ---------------------------------------------------------------------
# Only the single-value form is read. A WIDTH or CUTAREA table would
# need its own lookup, so it stops the check rather than be misread.
if not os.path.isfile(options.lef):
    fail(f"no technology LEF at {options.lef}")
with open(options.lef) as lef_file:
    lef = re.sub(r"#[^\n]*", "", lef_file.read())

layers = []
kind = {}
limit = {}
for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    name, body = match.group(1), match.group(2)
    layer_type = re.search(r"\bTYPE\s+(\S+)\s*;", body)
    if not layer_type or layer_type.group(1) not in ("ROUTING", "CUT"):
        continue
    layers.append(name)
    kind[name] = layer_type.group(1)
    for statement in re.findall(r"\bDCCURRENTDENSITY\b([^;]*);", body):
        words = statement.split()
        if len(words) == 2 and words[0] == "AVERAGE":
            limit[name] = float(words[1])
        else:
            fail(f"{options.lef}: layer {name} has a DCCURRENTDENSITY form this check does not read: {statement.strip()}")

below = {}
for index, name in enumerate(layers):
    if kind[name] == "CUT" and 0 < index < len(layers) - 1:
        below[(layers[index - 1], layers[index + 1])] = name


# ---------------------------------------------------------------------
# Supply shapes from the layout
# ---------------------------------------------------------------------
def buckets(x0, y0, x1, y1):
    for i in range(math.floor(x0 / BUCKET_UM), math.floor(x1 / BUCKET_UM) + 1):
        for j in range(math.floor(y0 / BUCKET_UM), math.floor(y1 / BUCKET_UM) + 1):
            yield i, j


def bucket(x, y):
    return math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)


def inside(box, x, y):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and
            box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def centre(box):
    return 0.5 * (box[0] + box[2]), 0.5 * (box[1] + box[3])


def touching(one, two):
    return (one[0] <= two[2] + TOLERANCE_UM and two[0] <= one[2] + TOLERANCE_UM and
            one[1] <= two[3] + TOLERANCE_UM and two[1] <= one[3] + TOLERANCE_UM)


if not os.path.isfile(options.shapes):
    fail(f"no supply shapes at {options.shapes}")
metal = defaultdict(list)
vias = defaultdict(list)
via_boxes = []
nets = set()
with open(options.shapes) as shapes_file:
    for number, line in enumerate(shapes_file, 1):
        fields = line.split()
        try:
            shape, net, layer = fields[0], fields[1], fields[2]
            box = tuple(float(value) for value in fields[3:7])
            cuts = int(fields[7]) if shape == "via" else 0
        except (IndexError, ValueError):
            fail(f"{options.shapes} line {number} is not read: {line.strip()}")
        nets.add(net)
        if shape == "via":
            via_boxes.append((net, layer, box, cuts))
            for key in buckets(*box):
                vias[(net, layer, key)].append(len(via_boxes) - 1)
        else:
            for key in buckets(*box):
                metal[(net, layer, key)].append((box, shape))
if not nets:
    fail(f"{options.shapes} holds no supply shape")


# Narrowest shape across the segment, among those that hold both ends,
# or else among pairs of touching shapes that hold one end each
def width(net, layer, x0, y0, x1, y1):
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    first = [shape for shape in metal.get((net, layer, bucket(x0, y0)), []) if inside(shape[0], x0, y0)]
    second = [shape for shape in metal.get((net, layer, bucket(x1, y1)), []) if inside(shape[0], x1, y1)]
    holding = [shape for shape in first if inside(shape[0], x1, y1)]
    if not holding:
        holding = [shape for one in first for two in second if touching(one[0], two[0]) for shape in (one, two)]
    if not holding:
        return None, None
    across = [(box[3] - box[1] if horizontal else box[2] - box[0], kind) for box, kind in holding]
    return min(across)


# ---------------------------------------------------------------------
# Segments of the solved grid
# ---------------------------------------------------------------------
# A wire segment's width is the extent across it of the narrowest supply
# shape on its layer that holds its ends. The solver splits each via into
# segments; each goes to the via of its cut layer nearest to its ends,
# and a via's current is their sum divided by its cut count.
worst = {}
wire_uses = []
via_uses = []
via_current = defaultdict(float)
checked = defaultdict(int)
unmatched = []
unread = []

for net in sorted(nets):
    path = os.path.join(options.ir, f"{net}.current.csv")
    if not os.path.isfile(path):
        fail(f"no current file for {net} at {path}")
    rows = 0
    with open(path) as current_file:
        reader = csv.reader(current_file)
        header = next(reader, None)
        if not header or len(header) != 7:
            fail(f"{path} has no seven-column header")
        for row in reader:
            try:
                layer0, x0, y0, layer1, x1, y1, amps = row
                x0, y0, x1, y1, amps = (float(value) for value in (x0, y0, x1, y1, amps))
            except ValueError:
                unread.append(f"{path}: {','.join(row)}")
                continue
            rows += 1
            milliamps = 1000.0 * POWER_MARGIN * amps

            if layer0 == layer1:
                size, shape = width(net, layer0, x0, y0, x1, y1)
                if size is None or layer0 not in limit:
                    unmatched.append(f"{net} {layer0} ({x0}, {y0}) to ({x1}, {y1})"
                                     + ("" if size is None else ", no DC limit"))
                    continue
                row = layer0 + (" cell pins" if shape == "cell" else "")
                use = abs(milliamps) / size / (DERATE * limit[layer0])
                checked[row] += 1
                wire_uses.append((use, abs(milliamps) / size, row, f"{size:.3f} um", net, x0, y0, x1, y1))
                if use > worst.get(row, (0.0,))[0]:
                    worst[row] = (use, abs(milliamps) / size, f"{size:.3f} um wide", net, x0, y0)
                continue

            # Via segment, oriented from the lower layer up
            if layers.index(layer0) > layers.index(layer1):
                layer0, x0, y0, layer1, x1, y1, milliamps = layer1, x1, y1, layer0, x0, y0, -milliamps
            cut = below.get((layer0, layer1))
            middle = (0.5 * (x0 + x1), 0.5 * (y0 + y1))
            candidates = set()
            for x, y in ((x0, y0), (x1, y1)):
                i, j = bucket(x, y)
                for key in ((i + di, j + dj) for di in (-1, 0, 1) for dj in (-1, 0, 1)):
                    candidates.update(vias.get((net, cut, key), []))
            ranked = sorted((min(distance(via_boxes[index][2], x0, y0), distance(via_boxes[index][2], x1, y1)),
                             math.dist(middle, centre(via_boxes[index][2])), index) for index in candidates)
            if not ranked or ranked[0][0] > VIA_REACH_UM:
                unmatched.append(f"{net} {layer0} ({x0}, {y0}) to {layer1} ({x1}, {y1})")
                continue
            nearest = ranked[0][2]
            via_current[nearest] += milliamps
    if rows == 0:
        fail(f"{path} holds no segment")
    print(f"read {path}: {rows} segments")

for index, milliamps in via_current.items():
    net, cut, box, cuts = via_boxes[index]
    if cut not in limit or cuts == 0:
        unmatched.append(f"{net} {cut} via at ({box[0]}, {box[1]}) has no DC limit or no cut")
        continue
    per_cut = abs(milliamps) / cuts
    use = per_cut / (DERATE * limit[cut])
    checked[cut] += 1
    via_uses.append((use, per_cut, cut, f"{cuts} cuts", net, box[0], box[1], box[2], box[3]))
    if use > worst.get(cut, (0.0,))[0]:
        worst[cut] = (use, per_cut, f"{cuts} cuts", net, box[0], box[1])

# ---------------------------------------------------------------------
# Worst of each layer
# ---------------------------------------------------------------------
print(f"currents at {POWER_MARGIN} times the workload power, against {DERATE:.0%} of the LEF's DCCURRENTDENSITY")
print("wire width: the narrowest supply shape across each segment; via: its segments' current over its cuts")
print(f"{'layer':19} {'checked':>8} {'worst':>9} {'unit':11} {'limit':>7} {'use':>7}   where")
failures = []
for layer in layers:
    for row in (layer, layer + " cell pins"):
        if row not in worst:
            continue
        use, density, size, net, x, y = worst[row]
        unit = "mA per cut" if kind[layer] == "CUT" else "mA/um"
        print(f"{row:19} {checked[row]:8d} {density:9.4f} {unit:11} {DERATE * limit[layer]:7.3f} {use:7.1%}"
              f"   {net} at ({x:.2f}, {y:.2f}), {size}")
        if use > 1.0:
            failures.append(f"{row} at {use:.0%} of the derated limit")

# ---------------------------------------------------------------------
# Worst wires and vias
# ---------------------------------------------------------------------
def listing(title, unit, uses, span):
    print()
    print(f"worst {LISTED} {title}, of {len(uses)}")
    print(f"{'':3} {'layer':19} {'net':4} {'current':>9} {'unit':11} {'use':>7}   {'size':10} {span}")
    for rank, (use, density, row, size, net, x0, y0, x1, y1) in enumerate(heapq.nlargest(LISTED, uses), 1):
        print(f"{rank:3} {row:19} {net:4} {density:9.4f} {unit:11} {use:7.1%}   {size:10} "
              f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")


listing("wire segments", "mA/um", wire_uses, "segment (um)")
listing("vias", "mA per cut", via_uses, "box (um)")
print()

if unread:
    failures.append(f"{len(unread)} lines not read")
    print("lines not read:\n  " + "\n  ".join(unread[:10]))
if unmatched:
    failures.append(f"{len(unmatched)} segments on no supply shape")
    print("segments on no supply shape:\n  " + "\n  ".join(unmatched[:10]))

if not worst:
    failures.append("no segment was checked")
if failures:
    print(f"CHECK FAIL current_density {options.level}: {'; '.join(failures)}")
    sys.exit(1)
row = max(worst, key=lambda name: worst[name][0])
print(f"CHECK PASS current_density {options.level}: worst {worst[row][0]:.0%} of the derated limit, in {row}")
