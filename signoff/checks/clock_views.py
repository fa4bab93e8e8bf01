#!/usr/bin/env python3
# =====================================================================
# clock_views.py: top view clock tree paths against flat latency
# =====================================================================

import argparse
import os
import re
import sys

# Both figures come from the same timer on the same inputs, so only the
# view's rounding to 10 fs should separate them. A change of the tree,
# its parasitics or its sinks moves them by far more.
TOLERANCE_NS = 0.005
STEP = "flow/vtx_top/clock_tree.tcl"

arguments = argparse.ArgumentParser()
arguments.add_argument("--view", required=True)
arguments.add_argument("--latency", required=True)
arguments.add_argument("--corner", required=True)
arguments.add_argument("--tolerance", type=float, default=TOLERANCE_NS)
options = arguments.parse_args()


def fail(message):
    print(f"CHECK FAIL clock_views {options.corner}: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------
# The view
# ---------------------------------------------------------------------
def strip_comments(text):
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


# Body of the first group NAME(ARGUMENT) { ... } in text, without braces
def group(text, name, argument=None):
    pattern = rf'\b{name}\s*\(\s*"?{re.escape(argument)}"?\s*\)\s*\{{' if argument else rf"\b{name}\s*\([^)]*\)\s*\{{"
    bodies = []
    for match in re.finditer(pattern, text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            fail(f"{options.view}: group {name} does not close")
        bodies.append(text[match.end():index - 1])
    return bodies


def outer(body):
    depth = 0
    kept = []
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def view_figures(path):
    if not os.path.isfile(path):
        fail(f"no view {path}")
    with open(path) as view:
        raw = view.read()
    named = STEP in " ".join(re.findall(r"/\*.*?\*/", raw, flags=re.S))
    text = strip_comments(raw)
    cells = group(text, "cell", "vtx_top")
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells vtx_top")
    pins = group(cells[0], "pin", "clk")
    if len(pins) != 1:
        fail(f"{path}: {len(pins)} pins clk in vtx_top")

    figures = {}
    for timing in group(pins[0], "timing"):
        kind = re.search(r"\btiming_type\s*:\s*(\w+)\s*;", outer(timing))
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        bound = kind.group(1)[:3]
        for edge in ("rise", "fall"):
            key = f"{bound}_{edge}"
            if key in figures:
                fail(f"{path}: clk has two {kind.group(1)} groups")
            tables = group(timing, f"cell_{edge}")
            if len(tables) != 1:
                fail(f"{path}: {kind.group(1)} of clk has {len(tables)} cell_{edge} tables")
            values = re.fullmatch(r'\s*values\s*\(\s*"\s*([-+0-9.eE]+)\s*"\s*\)\s*;\s*', tables[0])
            if not values:
                fail(f"{path}: cell_{edge} of {kind.group(1)} is not one scalar: {' '.join(tables[0].split())}")
            figures[key] = float(values.group(1))
    for key in ("min_rise", "min_fall", "max_rise", "max_fall"):
        if key not in figures:
            bound, edge = key.split("_")
            fail(f"{path}: clk has no {bound}_clock_tree_path {edge} figure")
    return figures, named


# ---------------------------------------------------------------------
# Flat latency
# ---------------------------------------------------------------------
def flat_figures(path):
    if not os.path.isfile(path):
        fail(f"no latency report {path}")
    with open(path) as report:
        lines = report.read().splitlines()
    figures = {}
    sinks = {}
    edge = None
    for line in lines:
        heading = re.fullmatch(r"(rise|fall) -> (rise|fall)", line.strip())
        if heading:
            edge = heading.group(1) if heading.group(1) == heading.group(2) else None
            continue
        if edge is None:
            continue
        match = re.fullmatch(r"\s*([-0-9.]+)\s+([-0-9.]+)\s+latency", line)
        if match:
            figures[f"min_{edge}"] = float(match.group(1))
            figures[f"max_{edge}"] = float(match.group(2))
            continue
        # The earliest sink is listed first, the latest second
        match = re.fullmatch(r"\s*([-0-9.]+)\s+network latency (\S+)", line)
        if match:
            bound = "max" if f"min_{edge}" in sinks else "min"
            sinks[f"{bound}_{edge}"] = match.group(2)
    for key in ("min_rise", "min_fall", "max_rise", "max_fall"):
        if key not in figures:
            fail(f"{path}: no clk latency line for {key.replace('_', ' ')}")
    return figures, sinks


view, named = view_figures(options.view)
flat, sinks = flat_figures(options.latency)

print(f"view        {options.view}")
print(f"latency     {options.latency}")
print(f"tolerance   {options.tolerance:.3f} ns")
print()
print(f"{'figure':<24} {'view':>9} {'flat':>9} {'apart':>9}  sink")
failures = []
for key in ("min_rise", "min_fall", "max_rise", "max_fall"):
    bound, edge = key.split("_")
    name = f"{bound}_clock_tree_path {edge}"
    apart = view[key] - flat[key]
    print(f"{name:<24} {view[key]:9.5f} {flat[key]:9.5f} {apart:+9.5f}  {sinks.get(key, '')}")
    if abs(apart) > options.tolerance:
        failures.append(f"{name} {view[key]:.3f} ns, flat {flat[key]:.3f} ns, {abs(apart):.3f} ns apart")
print()
if failures:
    failures[-1] += f", tolerance {options.tolerance:.3f} ns"
if not named:
    failures.append(f"no comment in the view names {STEP}, the step that sets these figures")

if failures:
    fail("; ".join(failures))
print(f"CHECK PASS clock_views {options.corner}: clk min {view['min_rise']:.3f}/{view['min_fall']:.3f} ns, "
      f"max {view['max_rise']:.3f}/{view['max_fall']:.3f} ns (rise/fall), "
      f"within {options.tolerance:.3f} ns of flat")
