#!/usr/bin/env python3
# =====================================================================
# pin_check.py: top port edges, order and supply taps
# =====================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap

# The specification's edge rules (section 7.2) and supply taps (8.1)
TEST_PINS = re.compile(r"(tck|trst_n|tms|tdi|tdo|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")
TAP_LAYER = "TopMetal2"
TAPS_PER_RAIL = 5
TOLERANCE_UM = 0.001

arguments = argparse.ArgumentParser()
arguments.add_argument("--table", required=True)
arguments.add_argument("--north-pins", required=True)
arguments.add_argument("--database", required=True)
arguments.add_argument("--include")
options = arguments.parse_args()


def fail(message):
    print(f"CHECK FAIL pin_order: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------
for path in (options.table, options.north_pins, options.database):
    if not os.path.isfile(path):
        fail(f"no file {path}")

north_order = []
with open(options.north_pins) as order_file:
    for line in order_file:
        line = line.strip()
        if line and not line.startswith("#"):
            north_order.append(line)
if not north_order:
    fail(f"{options.north_pins} lists no pin")

die = None
shapes = {}
kinds = {}
with open(options.table) as table_file:
    for number, line in enumerate(table_file, 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "die":
                die = tuple(float(value) for value in fields[1:5])
            elif fields[0] == "port":
                name, kind, layer = fields[1], fields[2], fields[4]
                box = tuple(float(value) for value in fields[5:9])
                shapes.setdefault(name, []).append((layer, box))
                kinds[name] = kind
            else:
                raise ValueError
        except (IndexError, ValueError):
            fail(f"{options.table} line {number} is not read: {line.strip()}")
if die is None:
    fail(f"{options.table} has no die line")
if not shapes:
    fail(f"{options.table} holds no port")


def edge(box):
    touching = []
    if abs(box[3] - die[3]) < TOLERANCE_UM:
        touching.append("north")
    if abs(box[1] - die[1]) < TOLERANCE_UM:
        touching.append("south")
    if abs(box[0] - die[0]) < TOLERANCE_UM:
        touching.append("west")
    if abs(box[2] - die[2]) < TOLERANCE_UM:
        touching.append("east")
    return touching[0] if len(touching) == 1 else ("inside" if not touching else "corner")


def centre(box):
    return 0.5 * (box[0] + box[2]), 0.5 * (box[1] + box[3])


def along(side, box):
    return box[2] - box[0] if side in ("north", "south") else box[3] - box[1]


# ---------------------------------------------------------------------
# Signal ports
# ---------------------------------------------------------------------
failures = []
signals = {}
for name, kind in kinds.items():
    if kind in ("POWER", "GROUND"):
        continue
    if len(shapes[name]) != 1:
        failures.append(f"{name} has {len(shapes[name])} pin shapes")
        continue
    layer, box = shapes[name][0]
    signals[name] = (edge(box), layer, box)

by_edge = {}
for name, (side, layer, box) in signals.items():
    by_edge.setdefault(side, []).append(name)

# Order along each edge: west to east on north and south, north to
# south on west and east
for side, names in by_edge.items():
    if side in ("north", "south"):
        names.sort(key=lambda name: centre(signals[name][2])[0])
    else:
        names.sort(key=lambda name: -centre(signals[name][2])[1])

missing = [name for name in north_order if name not in signals]
if missing:
    failures.append(f"north pins with no port: {' '.join(missing[:5])}")
north = by_edge.get("north", [])
if north != north_order:
    stray = [name for name in north if name not in north_order]
    if stray:
        failures.append(f"on the north edge but not in the order: {' '.join(stray[:5])}")
    placed = [name for name in north if name in north_order]
    wanted = [name for name in north_order if name in placed]
    for index, (found, expected) in enumerate(zip(placed, wanted)):
        if found != expected:
            failures.append(f"north pin {index + 1} from the west is {found}, the order wants {expected}")
            break
    away = [name for name in north_order if name in signals and signals[name][0] != "north"]
    if away:
        failures.append(f"north pins on another edge: {' '.join(away[:5])}")

for name, (side, layer, box) in sorted(signals.items()):
    test_pin = TEST_PINS.match(name) is not None
    if test_pin and side != "west":
        failures.append(f"test pin {name} is on the {side} edge, not west")
    elif not test_pin and name not in north_order:
        failures.append(f"{name} is neither in the north order nor a test pin")

# ---------------------------------------------------------------------
# Supply taps
# ---------------------------------------------------------------------
rails = sorted(name for name, kind in kinds.items() if kind in ("POWER", "GROUND"))
if not rails:
    failures.append("no supply port")
taps = {}
for rail in rails:
    taps[rail] = sorted(shapes[rail], key=lambda shape: shape[1][0])
    if len(taps[rail]) != TAPS_PER_RAIL:
        failures.append(f"{rail} has {len(taps[rail])} taps, not {TAPS_PER_RAIL}")
    for layer, box in taps[rail]:
        if layer != TAP_LAYER or edge(box) != "south":
            failures.append(f"{rail} tap at x {box[0]:.2f} um is on {layer}, {edge(box)} edge, "
                            f"not {TAP_LAYER} on the south edge")

# ---------------------------------------------------------------------
# Include for the integration notes
# ---------------------------------------------------------------------
def grouped(value):
    return f"{value:,.2f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def signal_rows(names):
    rows = []
    for index, name in enumerate(names, 1):
        side, layer, box = signals[name]
        x, y = centre(box)
        rows.append([index, f"``{name}``", layer, grouped(x), grouped(y), f"{along(side, box):.2f}"])
    return rows


if options.include:
    with open(options.database, "rb") as database_file:
        digest = hashlib.sha256(database_file.read()).hexdigest()
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    if commit and changed:
        commit += "-dirty"
    clock_note = ""
    if "clk" in signals and signals["clk"][0] == "north":
        offset = centre(signals["clk"][2])[0] - 0.5 * (die[0] + die[2])
        clock_note = (f"``clk`` lies {abs(offset):.2f} um {'east' if offset >= 0 else 'west'} of the "
                      "centre of the north edge.")
    header = ["Order", "Port", "Layer", "x (um)", "y (um)", "Width (um)"]
    text = [
        ".. " + "=" * 69,
        ".. vtx_top_pins.inc: pin table of the routed top",
        ".. " + "=" * 69,
        "",
        f".. Written by flow/vtx_top/pin_check.py (make doc-pins) from",
        f".. {os.path.relpath(options.database)}",
        f".. (SHA-256 {digest[:16]}) at commit {commit or 'unknown'}.",
        "",
        textwrap.fill(f"The die is {grouped(die[2] - die[0])} x {grouped(die[3] - die[1])} um with its "
                      f"origin at ({grouped(die[0])}, {grouped(die[1])}). Coordinates are the centre of "
                      "each pin shape, and the width is its extent along the edge.", 72),
        "",
        textwrap.fill(clock_note, 72),
        "",
        "The north pins are listed below from west to east, in the event builder's order.",
        "",
        table(header, signal_rows(by_edge.get("north", []))),
        "",
        "The west pins are listed below from north to south.",
        "",
        table(header, signal_rows(by_edge.get("west", []))),
        "",
    ]
    for side in ("south", "east", "inside", "corner"):
        if by_edge.get(side):
            text += [f"The pins below lie on the {side} edge.", "",
                     table(header, signal_rows(by_edge[side])), ""]
    tap_rows = []
    for rail in rails:
        for index, (layer, box) in enumerate(taps[rail], 1):
            tap_rows.append([f"``{rail}``", index, layer, grouped(box[0]), grouped(box[2]),
                             grouped(box[1]), grouped(box[3]), f"{box[2] - box[0]:.2f}"])
    text += [
        "The supply taps are listed below, from west to east for each rail.",
        "",
        table(["Rail", "Tap", "Layer", "x from", "x to", "y from", "y to", "Width (um)"], tap_rows),
        "",
    ]
    with open(options.include, "w") as include_file:
        include_file.write("\n".join(text))
    print(f"pin_check: table written to {options.include}")

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------
counts = ", ".join(f"{len(names)} {side}" for side, names in sorted(by_edge.items()))
print(f"pin_check: {len(signals)} signal ports ({counts}), "
      + ", ".join(f"{len(taps[rail])} {rail} taps" for rail in rails))
if failures:
    print(f"CHECK FAIL pin_order: {'; '.join(failures)}")
    sys.exit(1)
print(f"CHECK PASS pin_order: {len(north)} north pins in the order of {os.path.basename(options.north_pins)}, "
      f"{len(by_edge.get('west', []))} test pins west, {TAPS_PER_RAIL} taps a rail on {TAP_LAYER} south")
