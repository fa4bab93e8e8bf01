# =====================================================================
# drc_places.py: where the top's DRC markers lie
# =====================================================================
#
# The sign-off DRC of the top reads the partitions' GDS with the kit's
# SRAM macros inside them, which the partition's own run takes as black
# boxes. This script sorts each marker of the top's DRC reports by
# place: inside the outline of a kit SRAM (placed in a partition, which
# is placed at the top), inside a partition elsewhere, or in the top's
# own area.
#
# The layout that the sign-off DRC of the top reads holds only a part of
# each partition's shapes near the partition's edge, so that a shape cut
# there can break a rule that the whole layout keeps (a via's Metal2
# pad without the wire that it ends). A marker inside a partition but
# outside its SRAMs therefore gets a second look: the script cuts a
# window of the whole merged layout of the top (the flow's GDS, with the
# partitions' cells in it), the marker's box grown by --margin on each
# side, and runs the kit's full DRC (main and extra rules, no density)
# on it. The marker stands if that run gives a marker of the same rule
# that touches the marker's box. Markers that the window's own edges
# make lie at least --margin away and do not touch it.
#
# The check passes only when every marker lies inside a kit SRAM or is
# a partition marker that the whole layout does not repeat. It fails on
# a marker in the top's own area, on a partition marker that the whole
# layout repeats, on a report that it cannot read, on a marker whose
# place it cannot parse, and on a second look that cannot run or whose
# report cannot be read.
#
# Usage: python3 drc_places.py --top-def TOP.def --part-def PART.def
#          --lef SRAM.lef [--lef ...] --reports A.lyrdb [B.lyrdb ...]
#          [--gds TOP.gds --kit-drc run_drc.py --work DIR [--margin UM]]
#
# Without --gds a partition marker is not looked at again, and stands.

import argparse
import collections
import glob
import os
import re
import subprocess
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


def read_markers(report):
    """(rule, [x, ...], [y, ...]) of each marker; raises on a bad report."""
    root = ET.parse(report).getroot()
    items = root.find("items")
    found = []
    for item in ([] if items is None else items.findall("item")):
        rule = (item.findtext("category") or "?").strip("'")
        values = item.find("values")
        text = " ".join(v.text or "" for v in ([] if values is None else values))
        coords = [float(c) for c in re.findall(NUMBER, text)]
        found.append((rule, coords[0::2], coords[1::2]))
    return found


def second_look(args, index, rule, box):
    """Runs the kit's DRC on a window of the whole layout around box.
    Returns (True, note) when the window repeats the marker, (False,
    note) when it does not, and (None, reason) when it cannot tell."""
    x0, y0, x1, y1 = box
    m = args.margin
    work = os.path.join(args.work, "marker_%d" % index)
    os.makedirs(work, exist_ok=True)
    window = os.path.join(work, "window.gds")
    cut = subprocess.run(
        [args.python, os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_window.py"),
         args.gds, window, "%.3f" % (x0 - m), "%.3f" % (y0 - m), "%.3f" % (x1 + m), "%.3f" % (y1 + m)],
        capture_output=True, text=True)
    if cut.returncode != 0 or not os.path.exists(window):
        return None, "the window could not be cut: %s" % (cut.stderr.strip().splitlines() or ["no output"])[-1]
    run_dir = os.path.join(work, "drc")
    for old in glob.glob(os.path.join(run_dir, "*.lyrdb")):
        os.remove(old)
    with open(os.path.join(work, "drc.log"), "w") as log:
        subprocess.run(["python3", args.kit_drc, "--path", window, "--topcell", "window",
                        "--run_dir", run_dir, "--run_mode", "flat", "--no_density"],
                       stdout=log, stderr=subprocess.STDOUT)
    reports = glob.glob(os.path.join(run_dir, "*_full.lyrdb"))
    if len(reports) != 1:
        return None, "the kit's DRC gave %d full reports in %s" % (len(reports), run_dir)
    try:
        markers = read_markers(reports[0])
    except (OSError, ET.ParseError) as err:
        return None, "cannot read %s (%s)" % (reports[0], err)
    same = 0
    for r, xs, ys in markers:
        if not xs:
            return None, "a marker of the window's run has no place"
        if r == rule and min(xs) <= x1 and max(xs) >= x0 and min(ys) <= y1 and max(ys) >= y0:
            same += 1
    return same > 0, "%d markers in the window, %d of %s on the marker" % (len(markers), same, rule)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--top-def", required=True)
    ap.add_argument("--part-def", required=True)
    ap.add_argument("--partition", default="vtx_part")
    ap.add_argument("--lef", action="append", required=True)
    ap.add_argument("--reports", nargs="+", required=True)
    ap.add_argument("--gds", help="the whole merged layout of the top")
    ap.add_argument("--kit-drc", help="the kit's run_drc.py")
    ap.add_argument("--work", help="a folder for the second looks")
    ap.add_argument("--margin", type=float, default=10.0)
    ap.add_argument("--python", default=os.environ.get("PYTHON_EXE", "python3"),
                    help="a Python with the klayout module")
    args = ap.parse_args()
    if args.gds and not (args.kit_drc and args.work):
        print("CHECK FAIL drc_places: --gds needs --kit-drc and --work")
        return 1
    if args.gds and not os.path.exists(args.gds):
        print("CHECK FAIL drc_places: no layout %s" % args.gds)
        return 1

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

    text = open(args.part_def).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        print("CHECK FAIL drc_places: no DIEAREA in %s" % args.part_def)
        return 1
    dx0, dy0, dx1, dy1 = [int(v) / unit for v in die.groups()]
    outlines = [(px + dx0, py + dy0, px + dx1, py + dy1) for _, px, py, _ in parts]

    inside = collections.Counter()
    cut = collections.Counter()
    outside = collections.Counter()
    unread = 0
    undecided = 0
    looks = 0
    for report in args.reports:
        try:
            markers = read_markers(report)
        except (OSError, ET.ParseError) as err:
            print("CHECK FAIL drc_places: cannot read %s (%s)" % (report, err))
            return 1
        for rule, xs, ys in markers:
            if not xs or len(xs) != len(ys):
                unread += 1
                continue
            x, y = sum(xs) / len(xs), sum(ys) / len(ys)
            box = (min(xs), min(ys), max(xs), max(ys))
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
                inside[rule] += 1
                continue
            in_part = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in outlines)
            if in_part and args.gds:
                looks += 1
                repeated, note = second_look(args, looks, rule, box)
                print("  second look %d: %s at (%.3f, %.3f) inside a partition: %s" % (looks, rule, box[0], box[1], note))
                if repeated is None:
                    undecided += 1
                elif not repeated:
                    cut[rule] += 1
                    continue
            where = "inside a partition" if in_part else "in the top's own area"
            print("  stands: %s at (%.3f, %.3f), %s" % (rule, box[0], box[1], where))
            outside[rule] += 1
    print("kit SRAM outlines: %d (%d partitions x %d)" % (len(boxes), len(parts), len(srams)))
    for rule in sorted(set(inside) | set(cut) | set(outside)):
        print("  %-28s inside SRAMs %6d   not in the whole layout %6d   elsewhere %6d"
              % (rule, inside[rule], cut[rule], outside[rule]))
    if unread:
        print("CHECK FAIL drc_places: %d markers without a readable place" % unread)
        return 1
    if undecided:
        print("CHECK FAIL drc_places: %d second looks could not run or be read" % undecided)
        return 1
    if sum(outside.values()):
        print("CHECK FAIL drc_places: %d markers outside the kit SRAMs, %d inside" % (sum(outside.values()), sum(inside.values())))
        return 1
    print("CHECK PASS drc_places: %d markers inside the kit SRAMs, %d partition markers that the whole layout does not repeat, none elsewhere"
          % (sum(inside.values()), sum(cut.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
