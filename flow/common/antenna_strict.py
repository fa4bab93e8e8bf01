# =====================================================================
# antenna_strict.py: stricter antenna deck, and its verdict on a GDS
# =====================================================================
#
# The kit's antenna deck gives a gate the diode allowance when any diode
# joins its net, through whatever layer. In manufacture a diode protects
# the gate only once the layers built so far join them, so a net whose
# driver is joined only on a higher metal, as at a hardened partition's
# edge, can break the rule in silicon while the kit's deck passes it.
#
#   deck:   writes that stricter copy of the kit's deck into a folder of
#           the build (a run-time copy; it is never committed). At each
#           metal or via step a gate's ratio counts as 0 only where a
#           diode of over 0.16 um2 is joined by the layers up to that
#           step, and no gate gets the larger allowance of a protected
#           gate.
#   judge:  reads the report that the deck wrote. An item fails unless
#           its rule's limit is 200 and its ratio at most 220, which
#           the sign-off's closing notes (ihp-sg13g2) let stand on this
#           deck; those are listed. A missing or unreadable report, or
#           an item without a readable ratio, fails.

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ET

KIT_DECK = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")

# Each edit must match exactly as often as given, or the kit's deck has
# changed and the copy would not be the stricter deck described above.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
    (r"^ *script_dir = .*$", None, 1),
]


def write_deck(pdk_root, out):
    decks = os.path.join(pdk_root, KIT_DECK)
    text = open(os.path.join(decks, "antenna.drc")).read()
    for pattern, repl, count in EDITS:
        if repl is None:
            repl = "script_dir = '%s'" % decks
        text, n = re.subn(pattern, lambda m: repl, text, flags=re.M)
        if n != count:
            sys.exit("antenna_strict: the kit's deck matched /%s/ %d times, not %d" % (pattern, n, count))
    with open(out, "w") as f:
        f.write(text)
    print("wrote %s from %s" % (out, os.path.join(decks, "antenna.drc")))


# Ratios that may stand on this deck
STAND_LIMIT = 200.0
STAND_RATIO = 220.0


def rule_limit(category):
    match = re.search(r"=\s*([0-9.]+?)\.?\s*$", category.findtext("description") or "")
    return float(match.group(1)) if match else None


def item_ratio(item):
    ratios = {}
    for value in item.iter("value"):
        match = re.match(r"\[#(\w+)\] float: ([0-9.eE+-]+)$", (value.text or "").strip())
        if match:
            ratios[match.group(1)] = float(match.group(2))
    sums = [v for k, v in ratios.items() if k.startswith("sum_")]
    single = [v for k, v in ratios.items() if k.endswith("_ratio")]
    if sums:
        return max(sums)
    return max(single) if single else None


def item_place(item):
    for value in item.iter("value"):
        match = re.match(r"polygon: \(([0-9.-]+),([0-9.-]+);", (value.text or "").strip())
        if match:
            return "(%s, %s)" % match.groups()
    return "(?)"


def judge(report, name):
    if not os.path.isfile(report):
        print("CHECK FAIL antenna_strict %s: no report at %s" % (name, report))
        return 1
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as err:
        print("CHECK FAIL antenna_strict %s: report unreadable (%s)" % (name, err))
        return 1
    categories = root.find("categories")
    limits = {}
    if categories is not None:
        for category in categories.findall("category"):
            limits[category.findtext("name")] = rule_limit(category)
    if not limits:
        print("CHECK FAIL antenna_strict %s: report holds no rule categories" % name)
        return 1
    counts = collections.Counter()
    failed = collections.Counter()
    standing = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "?").strip("'")
        ratio = item_ratio(item)
        counts[rule] += 1
        if limits.get(rule) == STAND_LIMIT and ratio is not None and ratio <= STAND_RATIO:
            standing.append((rule, ratio, item_place(item)))
        else:
            failed[rule] += 1
    print("rules in the report: %d" % len(limits))
    for rule, n in sorted(counts.items()):
        print("  %-22s %6d" % (rule, n))
    for rule, ratio, place in standing:
        print("  stands: %-22s ratio %.2f of %.0f at %s um" % (rule, ratio, STAND_LIMIT, place))
    total = sum(failed.values())
    if total:
        print("CHECK FAIL antenna_strict %s: %d items in %d rules" % (name, total, len(failed)))
        return 1
    print("CHECK PASS antenna_strict %s: %d items, each at most %.0f of %.0f" %
          (name, len(standing), STAND_RATIO, STAND_LIMIT))
    return 0


def main():
    ap = argparse.ArgumentParser()
    sub = ap.add_subparsers(dest="cmd", required=True)
    d = sub.add_parser("deck")
    d.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    d.add_argument("--out", required=True)
    j = sub.add_parser("judge")
    j.add_argument("--report", required=True)
    j.add_argument("--name", required=True)
    args = ap.parse_args()
    if args.cmd == "deck":
        write_deck(args.pdk_root, args.out)
        return 0
    return judge(args.report, args.name)


if __name__ == "__main__":
    sys.exit(main())
