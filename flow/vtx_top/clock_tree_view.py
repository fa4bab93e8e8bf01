#!/usr/bin/env python3
# =====================================================================
# clock_tree_view.py: flat clk insertion delay into the top's view
# =====================================================================

import argparse
import os
import re
import sys

TABLES = ("min_clock_tree_path", "max_clock_tree_path")


def fail(message):
    print(f"clock_tree_view: {message}")
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no clock tree table {path}")
    figures = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) >= 2 and re.fullmatch(r"(min|max)_(rise|fall)", fields[0]):
                figures[fields[0]] = (float(fields[1]), fields[2] if len(fields) > 2 else "")
    missing = [key for key in ("min_rise", "min_fall", "max_rise", "max_fall") if key not in figures]
    if missing:
        fail(f"{path} gives no {', '.join(missing)}")
    return figures


# Line spans of the clk pin group and of its clock tree path groups
def clock_pin_groups(lines):
    start = next((index for index, line in enumerate(lines) if re.match(r'\s*pin\("?clk"?\)\s*\{', line)), None)
    if start is None:
        fail("the model has no clk pin")
    depth = 0
    groups = []
    timing_start = None
    for index in range(start, len(lines)):
        line = lines[index]
        if re.match(r"\s*timing\(\)\s*\{", line) and depth == 1:
            timing_start = index
        depth += line.count("{") - line.count("}")
        if timing_start is not None and depth == 1:
            groups.append((timing_start, index))
            timing_start = None
        if depth == 0:
            return groups
    fail("the clk pin group does not close")


def set_table(lines, first, last, figures, bound):
    edge = None
    written = set()
    for index in range(first, last + 1):
        match = re.match(r"\s*cell_(rise|fall)\(scalar\)", lines[index])
        if match:
            edge = match.group(1)
            continue
        match = re.match(r'(\s*values\(")([-0-9.eE+]+)("\);.*)', lines[index])
        if match and edge:
            value = figures[f"{bound}_{edge}"][0]
            lines[index] = f"{match.group(1)}{value:.5f}{match.group(3)}"
            written.add(edge)
            edge = None
    if written != {"rise", "fall"}:
        fail(f"the {bound}_clock_tree_path of clk has no scalar rise and fall")


arguments = argparse.ArgumentParser()
arguments.add_argument("--model", required=True)
arguments.add_argument("--table", required=True)
arguments.add_argument("--out", required=True)
options = arguments.parse_args()

figures = read_table(options.table)
if not os.path.isfile(options.model):
    fail(f"no model {options.model}")
with open(options.model) as model:
    lines = model.read().splitlines()

# The model writer gives clk one group of each kind
found = {table: [] for table in TABLES}
for first, last in clock_pin_groups(lines):
    text = "\n".join(lines[first:last + 1])
    for table in TABLES:
        if re.search(rf"timing_type\s*:\s*{table}\s*;", text):
            found[table].append((first, last))
for table in TABLES:
    if len(found[table]) != 1:
        fail(f"the model gives clk {len(found[table])} {table} groups, one is expected")
    first, last = found[table][0]
    set_table(lines, first, last, figures, table[:3])

header = [
    "/*",
    f" * {os.path.basename(options.out)}: timing view of vtx_top",
    " * Written by write_timing_model in flow/vtx_top/views.tcl. The",
    " * min_clock_tree_path and max_clock_tree_path of clk were set by",
    " * flow/vtx_top/clock_tree_view.py to the earliest and latest clk",
    " * arrival at the flat block's sinks (top and partition registers,",
    " * SRAM clock pins), from flow/vtx_top/clock_tree.tcl on both",
    " * netlists with their extracted parasitics, without derates:",
]
for key in ("min_rise", "min_fall", "max_rise", "max_fall"):
    value, sink = figures[key]
    header.append(f" *   {key:9} {value:.5f} ns  {sink}")
header.append(" */")

with open(options.out, "w") as out:
    out.write("\n".join(header + lines) + "\n")
print(f"clock tree paths of clk written to {options.out}")
