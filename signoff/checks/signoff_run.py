#!/usr/bin/env python3
# =====================================================================
# signoff_run.py: run, workload window and power of a sign-off run
# =====================================================================

import json
import os
import re
import sys

POWER_MARGIN = 1.25


class RunError(Exception):
    pass


def read_report(path):
    if not os.path.isfile(path):
        raise RunError(f"no sign-off report {path}")
    try:
        with open(path) as report_file:
            return json.load(report_file)
    except json.JSONDecodeError as error:
        raise RunError(f"{path} is not JSON: {error}")


# The bench prints the window over which the power is averaged
def window(run):
    path = os.path.join(run, "activity", "run.log")
    if not os.path.isfile(path):
        raise RunError(f"no workload log {path}")
    figures = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) ([0-9.eE+-]+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    if "peak_start_ns" not in figures or "peak_end_ns" not in figures:
        raise RunError(f"{path} gives no peak_start_ns and peak_end_ns")
    return figures["peak_start_ns"], figures["peak_end_ns"]


# The report is the run's own unless another is named
def describe(run, report_path=None):
    report_path = report_path or os.path.join(run, "report.json")
    report = read_report(report_path)
    figures = report.get("figures", {})
    power = figures.get("power_mw")
    if power is None:
        raise RunError(f"{report_path} has no power_mw")
    workload = ""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            workload = re.sub(r"^[0-9.]+ mW on the run ", "", item.get("text", ""))
    start, end = window(run)
    inside = ""
    if "macro_power_mw" in figures:
        inside = f" ({figures['macro_power_mw']:.2f} mW in macros and hardened blocks)"
    source = "" if os.path.samefile(os.path.dirname(os.path.abspath(report_path)), run) else \
        f", report {os.path.relpath(report_path)}"
    return [
        f"run      {os.path.relpath(run)} ({report.get('name')}, verdict {report.get('verdict')}{source})",
        f"workload {workload or 'not named'}, window {start:,.0f} to {end:,.0f} ns ({end - start:,.0f} ns)",
        f"power    {power:.2f} mW at the workload{inside}, {POWER_MARGIN * power:.2f} mW at {POWER_MARGIN} times",
    ]


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_run.py RUN_FOLDER")
    try:
        print("\n".join(describe(sys.argv[1])))
    except RunError as error:
        print(f"signoff_run: {error}")
        sys.exit(1)
