#!/usr/bin/env python3
# =====================================================================
# mbist_netlist.py: two-port SRAM model that returns one wrong bit
# =====================================================================

import argparse
import os
import sys
from pathlib import Path

MODEL = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--address", type=int, default=37)
args = parser.parse_args()

text = (Path(os.environ["PDK_ROOT"]) / MODEL).read_text()

# Port A reads of one word return bit 0 inverted, in the instance whose
# hierarchical path holds the text of +fault_macro
anchor = "reg [P_DATA_WIDTH-1:0] dr_b_r;\n"
hook = anchor + """
reg fault_here = 1'b0;

initial begin : fault_hook
    string wanted;
    string path;
    path = $sformatf("%m");
    if ($value$plusargs("fault_macro=%s", wanted)) begin
        for (int index = 0; index + wanted.len() <= path.len(); index++) begin
            if (path.substr(index, index + wanted.len() - 1) == wanted) fault_here = 1'b1;
        end
    end
    if (fault_here) $display("fault: port A reads of word %0d return bit 0 inverted in %s", FAULT_ADDRESS, path);
end
"""
read = "dr_a_r<=mem_arr[A_ADDR_MUX];"
wrong = ("dr_a_r<=mem_arr[A_ADDR_MUX] ^ "
         "{{(P_DATA_WIDTH-1){1'b0}}, fault_here && A_ADDR_MUX == FAULT_ADDRESS};")
parameter = "parameter P_ADDR_COUNT"

for marker in (anchor, read, parameter):
    if text.count(marker) != 1:
        sys.exit(f"mbist_netlist: '{marker.strip()}' not found once in the kit's model")

text = text.replace(anchor, hook)
text = text.replace(read, wrong)
text = text.replace(parameter, f"parameter FAULT_ADDRESS = {args.address};\n{parameter}")
Path(args.output).write_text(text)
print(f"mbist_netlist: faulty two-port model written to {args.output}")
