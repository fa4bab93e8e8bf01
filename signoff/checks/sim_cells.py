#!/usr/bin/env python3
# =====================================================================
# sim_cells.py: standard-cell simulation models from the kit's Liberty
# =====================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE    = Path(__file__).resolve().parent
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--q-delay-ps", type=int, default=0)
args = parser.parse_args()

liberty = Path(os.environ["PDK_ROOT"]) / LIBERTY
output  = Path(args.output)
raw     = output.with_suffix(".yosys.v")

# Liberty functions to Verilog
subprocess.run(["yosys", "-q", "-p",
                f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {raw}"],
               check=True)
text = raw.read_text()

# Unknown resets
# Yosys's model takes D when a reset pin is X, which would hide an
# unknown reset in a four-state run, so the register goes to X instead.
text, resets = re.subn(r"(?m)^    if \((\w+)\) (\w+) <= (1'h[01]);\n    else \2 <= (\w+);$",
                       r"    if (\1 === 1'b1) \2 <= \3;\n"
                       r"    else if (\1 === 1'b0) \2 <= \4;\n"
                       r"    else \2 <= 1'bx;", text)
if resets == 0:
    sys.exit("sim_cells: no register with a reset found")

# Delay on flop outputs
# Icarus can lose bits behind a zero-delay clock tree, so its runs give
# each register output a small delay.
if args.q_delay_ps > 0:
    delay = f"#({args.q_delay_ps / 1000.0:g}) "
    modules = re.split(r"(?m)^(?=module )", text)
    count = 0
    for index, module in enumerate(modules):
        if "always @(posedge" not in module:
            continue
        module, hits = re.subn(r"(?m)^(  assign )(Q|Q_N) = ", rf"\g<1>{delay}\g<2> = ", module)
        modules[index] = module
        count += hits
    if count == 0:
        sys.exit("sim_cells: no register output found for the delay")
    text = "".join(modules)

# Clock gates
cells = set(re.findall(r"(?m)^module (\w+)\(", text))
for name in ("sg13g2_lgcp_1", "sg13g2_slgcp_1"):
    if name in cells:
        sys.exit(f"sim_cells: Yosys now models {name}; drop the written model")

output.write_text("`timescale 1ns/1ps\n" + text + "\n" + (HERE / "sim_clock_gates.v").read_text())
raw.unlink()
print(f"sim_cells: {len(cells) + 2} cell models in {output}")
