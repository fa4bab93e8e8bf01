#!/usr/bin/env python3
# =====================================================================
# route_diff.py: routed wiring of two DEFs compared by layer
# =====================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict


def read_nets(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    via_layers = {}
    vias = re.search(r"\nVIAS\s+\d+\s*;(.*?)\nEND VIAS", text, re.S)
    if vias:
        for block in vias.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", block)
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", block)
            if name and layers:
                via_layers[name.group(1)] = (layers.group(1), layers.group(3))

    section = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S).group(1)
    nets = {}
    for entry in re.split(r"\n\s*- ", section)[1:]:
        tokens = entry.replace(";", " ").split()
        name = tokens[0]
        pins = []
        index = 1
        while index < len(tokens) and tokens[index] == "(":
            pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        nets[name] = (sorted(pins), tokens[index:])
    return units, via_layers, nets


def via_pair(name, via_layers):
    if name in via_layers:
        return via_layers[name]
    match = re.match(r"(?i)(top)?via(\d)", name)
    if not match:
        return (name, name)
    level = int(match.group(2))
    if match.group(1):
        return ("Metal5", "TopMetal1") if level == 1 else ("TopMetal1", "TopMetal2")
    return ("Metal%d" % level, "Metal%d" % (level + 1))


def parse_route(tokens, via_layers):
    """Segments, vias and patches of one net, each keyed by layer."""
    shapes = defaultdict(list)
    index = 0
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if layer is None:
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            point = [values[0], values[1]]
            if last is not None:
                point = [last[0] if point[0] == "*" else point[0],
                         last[1] if point[1] == "*" else point[1]]
            point = (int(point[0]), int(point[1]))
            if last is not None and point != last:
                shapes[layer].append(("segment", min(last, point), max(last, point)))
            last = point
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            values = tuple(int(v) for v in tokens[index + 2:close])
            shapes[layer].append(("patch", last, values))
            index = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            last = None
            index = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 2
        elif token in ("TAPER", "+", "USE", "SIGNAL", "CLOCK", "POWER", "GROUND", "SOURCE",
                       "TIMING", "NETLIST", "DIST", "USER", "WEIGHT", "NONDEFAULTRULE"):
            if token in ("+",) and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER"):
                layer = None
            index += 1
        elif re.fullmatch(r"-?\d+", token):
            index += 1
        else:
            bottom, top = via_pair(token, via_layers)
            shapes["%s-%s via" % (bottom, top)].append(("via", last, token))
            layer = top if layer == bottom else bottom
            index += 1
    return shapes


def totals(shapes, units):
    figures = {}
    for layer, items in shapes.items():
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for kind, a, b in items if kind == "segment")
        figures[layer] = (len(items), length / units)
    return figures


def bounds(points):
    if not points:
        return (0, 0, 0, 0)
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    units, vias_before, before = read_nets(arguments.before)
    _, vias_after, after = read_nets(arguments.after)

    # Patched nets: new, or with other pins than before
    patched = sorted(name for name in after if name not in before or after[name][0] != before[name][0])
    gone = sorted(name for name in before if name not in after)
    moved = []
    layers_changed = defaultdict(set)
    sum_before = defaultdict(lambda: [0, 0.0])
    sum_after = defaultdict(lambda: [0, 0.0])
    patch_points = []
    for name in sorted(set(before) | set(after)):
        old = parse_route(before[name][1], vias_before) if name in before else {}
        new = parse_route(after[name][1], vias_after) if name in after else {}
        points = []
        for layer in set(old) | set(new):
            old_shapes = Counter(old.get(layer, []))
            new_shapes = Counter(new.get(layer, []))
            if old_shapes != new_shapes:
                layers_changed[layer].add(name)
                for shape in (old_shapes - new_shapes) + (new_shapes - old_shapes):
                    points.extend(point for point in shape[1:3] if isinstance(point, tuple) and len(point) == 2)
        old_totals = totals(old, units)
        new_totals = totals(new, units)
        for sums, figures in ((sum_before, old_totals), (sum_after, new_totals)):
            for layer, (count, length) in figures.items():
                sums[layer][0] += count
                sums[layer][1] += length
        if name in patched:
            patch_points.extend(points)
            print("patched net %s" % name)
            for layer in sorted(set(old_totals) | set(new_totals)):
                count_old, old_length = old_totals.get(layer, (0, 0.0))
                count_new, new_length = new_totals.get(layer, (0, 0.0))
                print("  %-20s shapes %5d -> %5d   length %9.2f -> %9.2f um"
                      % (layer, count_old, count_new, old_length, new_length))
        elif points:
            moved.append((name, points))

    # Changed shapes of the other nets, and their distance from the patch
    box = bounds(patch_points)
    print("patch shapes within (%.2f, %.2f) to (%.2f, %.2f) um" % tuple(value / units for value in box))
    for name, points in moved:
        area = bounds(points)
        gap = max(0, box[0] - area[2], area[0] - box[2]) + max(0, box[1] - area[3], area[1] - box[3])
        layers = ", ".join(sorted(layer for layer in layers_changed if name in layers_changed[layer]))
        print("rerouted net %s on %s, (%.2f, %.2f) to (%.2f, %.2f) um, %.1f um from the patch"
              % ((name, layers) + tuple(value / units for value in area) + (gap / units,)))

    print("nets: %d before, %d after, %d patched, %d removed, %d other nets rerouted"
          % (len(before), len(after), len(patched), len(gone), len(moved)))
    print("%-20s %7s %7s %9s %9s %12s %12s" % ("layer", "nets", "patched", "shapes", "shapes", "um", "um"))
    print("%-20s %7s %7s %9s %9s %12s %12s" % ("", "changed", "changed", "before", "after", "before", "after"))
    for layer in sorted(set(sum_before) | set(sum_after)):
        changed = layers_changed.get(layer, set())
        print("%-20s %7d %7d %9d %9d %12.2f %12.2f"
              % (layer, len(changed), len(changed & set(patched)), sum_before[layer][0], sum_after[layer][0],
                 sum_before[layer][1], sum_after[layer][1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
