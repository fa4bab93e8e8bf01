#!/usr/bin/env python3
# =====================================================================
# reset_fourstate.py: RTL copy with one register's reset removed
# =====================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--register", required=True)
args = parser.parse_args()

text = Path(args.source).read_text()
register = re.escape(args.register)

# An asynchronous reset block of exactly this register becomes a plain
# clocked block
block = re.compile(
    r"always_ff @\(posedge (\w+) or negedge (\w+)\) begin\n"
    rf"\s*if \(!\2\)\n\s*{register} <= [^;]+;\n"
    r"\s*else\n"
    rf"(\s*{register} <= [^;]+;)\n")
text, count = block.subn(r"always_ff @(posedge \1) begin\n\3\n", text)
if count != 1:
    sys.exit(f"reset_fourstate: {count} reset blocks of {args.register} in {args.source}, one expected")

Path(args.output).write_text(text)
print(f"reset_fourstate: reset of {args.register} removed, written to {args.output}")
