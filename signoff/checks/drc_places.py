# =====================================================================
# drc_places.py: where the top's DRC markers lie
# =====================================================================
#
# The sign-off DRC of the top reads the partitions' GDS with the kit's
# SRAM macros inside them, which the partition's own run takes as black
# boxes. This script sorts each marker of the top's DRC reports by
# place: inside the outline of a kit SRAM (placed in a partition, which
# is placed at the top) or anywhere else. It passes only when every
# marker lies inside a kit SRAM, and fails on a marker elsewhere, on a
# report that it cannot read, and on a marker whose place it cannot
# parse.
#
# Usage: python3 drc_places.py --top-def TOP.def --part-def PART.def
#          --lef SRAM.lef [--lef ...] --reports A.lyrdb [B.lyrdb ...]

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ET

NUMBER = r"-?[0-9.]+"


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            m = re.match(r"\s*MACRO\s+(\S+)", line)
            if m:
                name = m.group(1)
            m = re.match(r"\s*SIZE\s+(%s)\s+BY\s+(%s)" % (NUMBER, NUMBER), line)
            if m and name:
                sizes[name] = (float(m.group(1)), float(m.group(2)))
    return sizes


def placements(path, masters):
    """Instances of the given masters: (master, x, y, orientation) in um."""
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = []
    for m in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        if m.group(2) in masters:
            found.append((m.group(2), int(m.group(3)) / unit, int(m.group(4)) / unit, m.group(5)))
    return found


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--top-def", required=True)
    ap.add_argument("--part-def", required=True)
    ap.add_argument("--partition", default="vtx_part")
    ap.add_argument("--lef", action="append", required=True)
    ap.add_argument("--reports", nargs="+", required=True)
    args = ap.parse_args()

    sizes = lef_sizes(args.lef)
    parts = placements(args.top_def, {args.partition})
    srams = placements(args.part_def, set(sizes))
    if not parts or not srams:
        print("CHECK FAIL drc_places: %d partitions and %d SRAMs found in the DEFs" % (len(parts), len(srams)))
        return 1
    # Partitions stand unrotated (N); an SRAM's outline is its size from
    # its placed corner whatever its mirror.
    boxes = []
    for _, px, py, orient in parts:
        if orient != "N":
            print("CHECK FAIL drc_places: a partition stands %s, which this script does not handle" % orient)
            return 1
        for name, sx, sy, _ in srams:
            w, h = sizes[name]
            boxes.append((px + sx, py + sy, px + sx + w, py + sy + h))

    inside = collections.Counter()
    outside = collections.Counter()
    unread = 0
    for report in args.reports:
        try:
            root = ET.parse(report).getroot()
        except (OSError, ET.ParseError) as err:
            print("CHECK FAIL drc_places: cannot read %s (%s)" % (report, err))
            return 1
        items = root.find("items")
        for item in ([] if items is None else items.findall("item")):
            rule = (item.findtext("category") or "?").strip("'")
            values = item.find("values")
            text = " ".join(v.text or "" for v in ([] if values is None else values))
            coords = [float(c) for c in re.findall(NUMBER, text)]
            if len(coords) < 2:
                unread += 1
                continue
            xs, ys = coords[0::2], coords[1::2]
            x, y = sum(xs) / len(xs), sum(ys) / len(ys)
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
                inside[rule] += 1
            else:
                outside[rule] += 1
    print("kit SRAM outlines: %d (%d partitions x %d)" % (len(boxes), len(parts), len(srams)))
    for rule in sorted(set(inside) | set(outside)):
        print("  %-28s inside SRAMs %6d   elsewhere %6d" % (rule, inside[rule], outside[rule]))
    if unread:
        print("CHECK FAIL drc_places: %d markers without a readable place" % unread)
        return 1
    if sum(outside.values()):
        print("CHECK FAIL drc_places: %d markers outside the kit SRAMs, %d inside" % (sum(outside.values()), sum(inside.values())))
        return 1
    print("CHECK PASS drc_places: all %d markers inside the kit SRAMs" % sum(inside.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
