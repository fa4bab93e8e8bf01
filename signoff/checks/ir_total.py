#!/usr/bin/env python3
# =====================================================================
# ir_total.py: static drop of both levels against the total
# =====================================================================

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from signoff_run import RunError, describe

# The specification's power margin and total drop limit
POWER_MARGIN = 1.25
TOTAL_LIMIT_PCT = 2.0


def fail(message):
    print(f"CHECK FAIL ir_total: {message}")
    sys.exit(1)


def share(path):
    if not os.path.isfile(path):
        fail(f"no limits file {path}")
    with open(path, "rb") as limits:
        value = tomllib.load(limits).get("limits", {}).get("ir_drop_pct")
    if value is None:
        fail(f"{path} has no [limits] ir_drop_pct")
    return float(value)


# Worst drop of each rail, in percent of the supply, at measured power
def drops(path, run, design):
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    if report.get("name") != design:
        fail(f"{path} is the report of {report.get('name')}, not {design}")
    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        fail(f"{path} has no ir result (status {ir.get('status') if ir else 'missing'})")
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        fail(f"{path} has no power_mw")
    rails = {}
    for item in ir.get("items", []):
        rail = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not rail:
            continue
        if not value:
            fail(f"{path}: unread ir item {item.get('name')}: {item.get('text')}")
        rails[rail.group(1)] = float(value.group(1))
    if not rails:
        fail(f"{path}: the ir check has no drop/NET item")
    try:
        header = describe(run or os.path.dirname(path), path)
    except RunError as error:
        fail(str(error))
    print(f"{design}, ir check {ir['status']}")
    print("\n".join(header))
    print()
    return rails


arguments = argparse.ArgumentParser()
arguments.add_argument("--top-report", required=True)
arguments.add_argument("--part-report", required=True)
arguments.add_argument("--top-run")
arguments.add_argument("--part-run")
arguments.add_argument("--top-limits", required=True)
arguments.add_argument("--part-limits", required=True)
options = arguments.parse_args()

top_share = share(options.top_limits)
part_share = share(options.part_limits)
top = drops(options.top_report, options.top_run, "vtx_top")
part = drops(options.part_report, options.part_run, "vtx_part")

if set(top) != set(part):
    fail(f"the reports name different rails: top {sorted(top)}, partition {sorted(part)}")

# ---------------------------------------------------------------------
# Each rail: both levels added, scaled to the margin
# ---------------------------------------------------------------------
print(f"worst static drop of each rail in % of the supply, at the workload and at {POWER_MARGIN} times")
print(f"{'':6} {'at the workload':^32}   {f'at {POWER_MARGIN} times':^32}")
print(f"{'rail':6}" + f" {'partition':>10} {'top':>10} {'total':>10}  " * 2 + f" {'limit':>6}")
failures = []
worst = 0.0
for rail in sorted(top):
    total = POWER_MARGIN * (part[rail] + top[rail])
    worst = max(worst, total)
    print(f"{rail:6} {part[rail]:10.3f} {top[rail]:10.3f} {part[rail] + top[rail]:10.3f}   "
          f"{POWER_MARGIN * part[rail]:10.3f} {POWER_MARGIN * top[rail]:10.3f} {total:10.3f}   {TOTAL_LIMIT_PCT:6.2f}")
    if total > TOTAL_LIMIT_PCT:
        failures.append(f"{rail} {total:.3f}% at {POWER_MARGIN} times over {TOTAL_LIMIT_PCT:.2f}%")
    if part[rail] > part_share:
        failures.append(f"{rail} partition {part[rail]:.3f}% over its share {part_share:.2f}%")
    if top[rail] > top_share:
        failures.append(f"{rail} top {top[rail]:.3f}% over its share {top_share:.2f}%")

print(f"shares at measured power: partition {part_share:.2f}%, top {top_share:.2f}%; "
      f"total {TOTAL_LIMIT_PCT:.2f}% at {POWER_MARGIN} times the power")

if failures:
    print(f"CHECK FAIL ir_total: {'; '.join(failures)}")
    sys.exit(1)
print(f"CHECK PASS ir_total: {worst:.2f}% of {TOTAL_LIMIT_PCT:.2f}%")
