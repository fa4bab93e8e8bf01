#!/usr/bin/env python3
# =====================================================================
# drop_map.py: static drop picture of a level from its ir run
# =====================================================================

import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy

WIDTH_PX = 1800
MARGIN_PX = 12
BAR_PX = 24
DOT_PX = 2
BLOCK_DOT_PX = 14
TICK_PX = 8
GAP_PX = 6
FONT_SCALE = 3

# Blue for the least drop through cyan, green and yellow to red for the worst
STOPS = numpy.array([[0, 0, 160], [0, 170, 230], [40, 190, 60], [250, 210, 0], [220, 20, 20]], dtype=float)
EMPTY = (255, 255, 255)
OUTLINE = (150, 150, 150)
INK = (40, 40, 40)
TITLE = "drop in mV, below VDD and above VSS"

# Five by seven glyphs for the scale's figures and title. The comma and
# the p reach two rows below the line, into the gap under it.
FONT = {
    "0": (".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."),
    "1": ("..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "2": (".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"),
    "3": ("#####", "...#.", "..#..", "...#.", "....#", "#...#", ".###."),
    "4": ("...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."),
    "5": ("#####", "#....", "####.", "....#", "....#", "#...#", ".###."),
    "6": ("..##.", ".#...", "#....", "####.", "#...#", "#...#", ".###."),
    "7": ("#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."),
    "8": (".###.", "#...#", "#...#", ".###.", "#...#", "#...#", ".###."),
    "9": (".###.", "#...#", "#...#", ".####", "....#", "...#.", ".##.."),
    ".": (".....", ".....", ".....", ".....", ".....", ".##..", ".##.."),
    ",": (".....", ".....", ".....", ".....", ".....", ".##..", ".##..", "..#..", ".#..."),
    "-": (".....", ".....", ".....", "#####", ".....", ".....", "....."),
    " ": (".....", ".....", ".....", ".....", ".....", ".....", "....."),
    "D": ("####.", "#...#", "#...#", "#...#", "#...#", "#...#", "####."),
    "S": (".####", "#....", "#....", ".###.", "....#", "....#", "####."),
    "V": ("#...#", "#...#", "#...#", ".#.#.", ".#.#.", "..#..", "..#.."),
    "a": (".....", ".....", ".###.", "....#", ".####", "#...#", ".####"),
    "b": ("#....", "#....", "#.##.", "##..#", "#...#", "#...#", "####."),
    "d": ("....#", "....#", ".##.#", "#..##", "#...#", "#...#", ".####"),
    "e": (".....", ".....", ".###.", "#...#", "#####", "#....", ".###."),
    "i": ("..#..", ".....", ".##..", "..#..", "..#..", "..#..", ".###."),
    "l": (".##..", "..#..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "m": (".....", ".....", "##.#.", "#.#.#", "#.#.#", "#...#", "#...#"),
    "n": (".....", ".....", "#.##.", "##..#", "#...#", "#...#", "#...#"),
    "o": (".....", ".....", ".###.", "#...#", "#...#", "#...#", ".###."),
    "p": (".....", ".....", "####.", "#...#", "#...#", "#...#", "####.", "#....", "#...."),
    "r": (".....", ".....", "#.##.", "##..#", "#....", "#....", "#...."),
    "v": (".....", ".....", "#...#", "#...#", ".#.#.", ".#.#.", "..#.."),
    "w": (".....", ".....", "#...#", "#...#", "#.#.#", "#.#.#", ".#.#."),
}
GLYPH_PX = 7 * FONT_SCALE
ADVANCE_PX = 6 * FONT_SCALE

arguments = argparse.ArgumentParser()
arguments.add_argument("--run", required=True)
arguments.add_argument("--block-lef", required=True)
arguments.add_argument("--png", required=True)
options = arguments.parse_args()


def fail(message):
    sys.exit(f"drop_map: {message}")


# ---------------------------------------------------------------------
# Outline, hardened blocks and supply of the run
# ---------------------------------------------------------------------
def_path = os.path.join(options.run, "layout", "final.def")
if not os.path.isfile(def_path):
    fail(f"no layout {def_path}")
with open(def_path) as def_file:
    text = def_file.read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die:
    fail(f"{def_path} has no UNITS or DIEAREA")
scale = float(units.group(1))
die = [int(value) / scale for value in die.groups()]

if not os.path.isfile(options.block_lef):
    fail(f"no block LEF {options.block_lef}")
with open(options.block_lef) as lef_file:
    lef = lef_file.read()
macro = re.search(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", lef, re.S)
if not macro:
    fail(f"{options.block_lef} has no MACRO with a SIZE")
block, block_x, block_y = macro.group(1), float(macro.group(2)), float(macro.group(3))
blocks = {}
for name, x, y, orient in re.findall(rf"^\s*- (\S+) {re.escape(block)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                                     text, re.M):
    width, height = (block_y, block_x) if orient in ("E", "W", "FE", "FW") else (block_x, block_y)
    blocks[name] = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)


def supply(rail):
    path = os.path.join(options.run, "ir", f"{rail}.log")
    if not os.path.isfile(path):
        fail(f"no solver log {path}")
    with open(path) as log:
        match = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)", log.read())
    if not match:
        fail(f"{path} gives no supply voltage")
    return float(match.group(1))


# ---------------------------------------------------------------------
# Node voltages as drop
# ---------------------------------------------------------------------
rails = {}
for rail in ("VDD", "VSS"):
    path = os.path.join(options.run, "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"no voltages {path}")
    nominal = supply(rail) if rail == "VDD" else 0.0
    nodes = []
    with open(path) as voltage_file:
        reader = csv.reader(voltage_file)
        next(reader, None)
        for row in reader:
            try:
                volts = float(row[5])
                nodes.append((row[0], float(row[3]), float(row[4]),
                              1000.0 * (nominal - volts if rail == "VDD" else volts)))
            except (IndexError, ValueError):
                fail(f"{path}: unread line {','.join(row)}")
    if not nodes:
        fail(f"{path} holds no node")
    rails[rail] = nodes

# The scale runs from the least drop to the worst, on both rails, to
# show where the drop differs rather than its size
least = min(node[3] for nodes in rails.values() for node in nodes)
worst = max(node[3] for nodes in rails.values() for node in nodes)
if worst <= least:
    fail("every node shows the same drop")


def colour(drop):
    position = numpy.clip((drop - least) / (worst - least), 0.0, 1.0) * (len(STOPS) - 1)
    low = numpy.minimum(numpy.floor(position).astype(int), len(STOPS) - 2)
    part = (position - low)[..., None]
    return ((1.0 - part) * STOPS[low] + part * STOPS[low + 1]).astype(numpy.uint8)


# ---------------------------------------------------------------------
# Picture: VDD above VSS, both on one scale, then the colour bar
# ---------------------------------------------------------------------
pixels_per_um = (WIDTH_PX - 2 * MARGIN_PX) / (die[2] - die[0])
panel_height = int(round((die[3] - die[1]) * pixels_per_um))
height = 3 * MARGIN_PX + 2 * panel_height + MARGIN_PX + BAR_PX + TICK_PX + 3 * GAP_PX + 2 * GLYPH_PX + MARGIN_PX
image = numpy.full((height, WIDTH_PX, 3), EMPTY, dtype=numpy.uint8)


def to_pixel(x, y, top):
    column = MARGIN_PX + int((x - die[0]) * pixels_per_um)
    row = top + panel_height - 1 - int((y - die[1]) * pixels_per_um)
    row = min(max(row, top), top + panel_height - 1)
    column = min(max(column, MARGIN_PX), WIDTH_PX - MARGIN_PX - 1)
    return row, column


def rectangle(top, box, fill=None, edge=None):
    row1, column0 = to_pixel(box[0], box[1], top)
    row0, column1 = to_pixel(box[2], box[3], top)
    if fill is not None:
        image[row0:row1 + 1, column0:column1 + 1] = fill
    if edge is not None:
        image[row0, column0:column1 + 1] = edge
        image[row1, column0:column1 + 1] = edge
        image[row0:row1 + 1, column0] = edge
        image[row0:row1 + 1, column1] = edge


summary = []
for index, rail in enumerate(("VDD", "VSS")):
    top = MARGIN_PX + index * (panel_height + MARGIN_PX)
    rectangle(top, die, edge=OUTLINE)
    for box in blocks.values():
        rectangle(top, box, edge=OUTLINE)

    # Each pixel shows the largest drop among its nodes. The top's
    # analysis sees a hardened block as one node, drawn large.
    largest = numpy.full((panel_height, WIDTH_PX), -1.0)
    for name, x, y, drop in rails[rail]:
        row, column = to_pixel(x, y, 0)
        reach = BLOCK_DOT_PX if name in blocks else DOT_PX
        window = largest[max(row - reach, 0):row + reach + 1, max(column - reach, 0):column + reach + 1]
        numpy.maximum(window, drop, out=window)
    painted = largest >= 0.0
    panel = image[top:top + panel_height]
    panel[painted] = colour(largest[painted])

    name, x, y, drop = max(rails[rail], key=lambda node: node[3])
    summary.append(f"{rail}: {len(rails[rail])} nodes, worst {drop:.2f} mV at {name} ({x:.2f}, {y:.2f})")


# ---------------------------------------------------------------------
# Colour bar with its scale in mV
# ---------------------------------------------------------------------
def write(text, top, centre):
    width = len(text) * ADVANCE_PX - FONT_SCALE
    left = min(max(centre - width // 2, MARGIN_PX), WIDTH_PX - MARGIN_PX - width)
    for index, letter in enumerate(text):
        glyph = numpy.array([[dot == "#" for dot in row] for row in FONT[letter]])
        mask = numpy.kron(glyph, numpy.ones((FONT_SCALE, FONT_SCALE), dtype=bool))
        column = left + index * ADVANCE_PX
        image[top:top + mask.shape[0], column:column + 5 * FONT_SCALE][mask] = INK


bar_top = 3 * MARGIN_PX + 2 * panel_height
bar_width = WIDTH_PX - 2 * MARGIN_PX
ramp = numpy.linspace(least, worst, bar_width)
image[bar_top:bar_top + BAR_PX, MARGIN_PX:WIDTH_PX - MARGIN_PX] = colour(ramp)[None, :, :]

# Ticks on a round step, one, two or five times a power of ten, that
# fits four to ten times into the range
magnitude = 10.0 ** numpy.floor(numpy.log10((worst - least) / 4.0))
step = next(magnitude * factor for factor in (1.0, 2.0, 5.0, 10.0) if (worst - least) / (magnitude * factor) <= 10.0)
decimals = max(0, int(-numpy.floor(numpy.log10(step))))
tick_top = bar_top + BAR_PX
label_top = tick_top + TICK_PX + GAP_PX
for value in numpy.arange(numpy.ceil(least / step) * step, worst + step / 1000.0, step):
    column = MARGIN_PX + int(round((value - least) / (worst - least) * (bar_width - 1)))
    image[tick_top:tick_top + TICK_PX, column - 1:column + 2] = INK
    write(f"{value:.{decimals}f}", label_top, column)

write(TITLE, label_top + GLYPH_PX + 2 * GAP_PX, WIDTH_PX // 2)


# ---------------------------------------------------------------------
# PNG, eight-bit RGB
# ---------------------------------------------------------------------
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(options.png, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH_PX, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))

print(f"drop_map: run {os.path.relpath(options.run)}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
      f"{len(blocks)} {block} drawn as one node each")
print("\n".join(summary))
print(f"drop_map: VDD above VSS, colour from {least:.2f} mV (blue) to {worst:.2f} mV (red) at the workload, "
      f"written to {options.png}")
