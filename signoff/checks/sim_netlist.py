#!/usr/bin/env python3
# =====================================================================
# sim_netlist.py: scan flops, macro enables and faulty netlist copies
# =====================================================================

import argparse
import re
import sys
from pathlib import Path

BUFFER   = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
TIE      = re.compile(r"sg13g2_tie(hi|lo)$")
SRAM     = re.compile(r"RM_IHPSG13_\w+$")
ENABLE   = re.compile(r"[AB]_(MEN|BIST_EN|BIST_MEN)$")
OUTPUTS  = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

STATEMENT = re.compile(r"(?ms)^ (\w+) (\\\S+ |\w+) ?\((.*?)\);$")
PIN       = re.compile(r"\.(\w+)\(([^()]*)\)")
MODULE    = re.compile(r"(?ms)^module (\w+) .*?^endmodule")


def fail(message):
    sys.exit(f"sim_netlist: {message}")


class Module:
    def __init__(self, name, text, start):
        self.name      = name
        self.text      = text
        self.start     = start
        self.instances = {}
        self.drivers   = {}
        self.sinks     = {}
        for match in STATEMENT.finditer(text):
            cell, name = match.group(1), match.group(2).strip()
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            for pin, net in list(pins.items()):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                    del pins[pin]
            self.instances[name] = (cell, pins, match.span())
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def is_scan_flop(self, name):
        return "SCD" in self.instances[name][1]

    # Flops held off the chains have their scan enable tied
    def on_chain(self, name):
        driver = self.drivers.get(self.instances[name][1]["SCE"])
        while driver and BUFFER.match(self.cell(driver[0])):
            driver = self.drivers.get(self.instances[driver[0]][1]["A"])
        return not (driver and TIE.match(self.cell(driver[0])))

    # Scan inputs reached from a net through buffers and inverters, and
    # through the chains of hardened blocks, whose flops are not counted
    def next_scan_inputs(self, net):
        found = []
        for name, pin in self.sinks.get(net, []):
            cell = self.cell(name)
            block_pin = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if pin == "SCD":
                found.append(name)
            elif block_pin and f"scan_out[{block_pin.group(1)}]" in self.instances[name][1]:
                found += self.next_scan_inputs(self.instances[name][1][f"scan_out[{block_pin.group(1)}]"])
            elif BUFFER.match(cell) and pin == "A":
                found += self.next_scan_inputs(self.instances[name][1]["X"])
            elif INVERTER.match(cell) and pin == "A":
                found += self.next_scan_inputs(self.instances[name][1]["Y"])
        return found

    def chain(self, port):
        flops = []
        net = port
        while True:
            found = self.next_scan_inputs(net)
            if not found:
                return flops
            if len(found) > 1:
                fail(f"{self.name}: {net} reaches {len(found)} scan inputs")
            flops.append(found[0])
            net = self.instances[found[0]][1]["Q"]
            if len(flops) > 100000:
                fail(f"{self.name}: chain from {port} loops")


def read(path):
    text = Path(path).read_text()
    modules = {}
    for match in MODULE.finditer(text):
        modules[match.group(1)] = Module(match.group(1), match.group(0), match.start())
    if not modules:
        fail(f"no module in {path}")
    return text, modules


# Flops on chains below a module, hardened blocks counted by their own netlist
def count(modules, name):
    module = modules[name]
    total = 0
    for instance, (cell, _, _) in module.instances.items():
        if cell in modules:
            total += count(modules, cell)
        elif module.is_scan_flop(instance) and module.on_chain(instance):
            total += 1
    return total


# Enable pins of the kit SRAMs below a module, hardened blocks included
def enables(modules, name):
    module = modules[name]
    total = 0
    for instance, (cell, pins, _) in module.instances.items():
        if cell in modules:
            total += enables(modules, cell)
        elif SRAM.match(cell):
            total += sum(1 for pin in pins if ENABLE.match(pin))
    return total


def replace_pin(module, instance, pin, new_net):
    cell, pins, (start, end) = module.instances[instance]
    statement = module.text[start:end]
    old = f".{pin}({pins[pin]}"
    if statement.count(old) != 1:
        fail(f"pin {pin} of {instance} not found once")
    return module.start + start, module.start + end, statement.replace(old, f".{pin}({new_net}", 1)


def chain_flop(module, chain, position):
    flops = module.chain(f"scan_in[{chain}]")
    if position >= len(flops):
        fail(f"chain {chain} of {module.name} has only {len(flops)} flops")
    return flops[position]


# ---------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------
parser   = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

for name in ("count", "enables"):
    command = commands.add_parser(name)
    command.add_argument("top")
    command.add_argument("netlists", nargs="+")

for name in ("cut", "invert"):
    command = commands.add_parser(name)
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True)

command = commands.add_parser("enable")
command.add_argument("netlist")
command.add_argument("output")
command.add_argument("--pin", required=True)

command = commands.add_parser("unreset")
command.add_argument("netlist")
command.add_argument("output")
command.add_argument("--port", required=True)

args = parser.parse_args()

if args.command in ("count", "enables"):
    modules = {}
    for path in args.netlists:
        modules.update(read(path)[1])
    if args.top not in modules:
        fail(f"no module {args.top}")
    print(count(modules, args.top) if args.command == "count" else enables(modules, args.top))
    sys.exit(0)

text, modules = read(args.netlist)
if len(modules) != 1:
    fail(f"{args.netlist} holds {len(modules)} modules, one expected")
module = next(iter(modules.values()))

if args.command == "cut":
    flop = chain_flop(module, args.chain, args.position)
    start, end, statement = replace_pin(module, flop, "SCD", "1'b0")
    text = text[:start] + statement + text[end:]
    note = f"scan input of {flop} (chain {args.chain}, flop {args.position}) tied low"

elif args.command == "invert":
    flop = chain_flop(module, args.chain, args.position)
    net = module.instances[flop][1]["SCD"]
    if net.startswith("\\"):
        net += " "
    start, end, statement = replace_pin(module, flop, "SCD", "scan_fault_inverted")
    inverter = f" sg13g2_inv_1 scan_fault_inverter (.A({net}),\n    .Y(scan_fault_inverted));\n"
    text = text[:start] + statement + "\n" + inverter + text[end + 1:]
    text = text.replace("\n wire ", "\n wire scan_fault_inverted;\n wire ", 1)
    note = f"inverter added ahead of {flop} (chain {args.chain}, flop {args.position})"

elif args.command == "enable":
    macros = sorted(name for name, (cell, pins, _) in module.instances.items()
                    if SRAM.match(cell) and args.pin in pins)
    if not macros:
        fail(f"no kit SRAM with pin {args.pin} in {module.name}")
    start, end, statement = replace_pin(module, macros[0], args.pin, "1'b1")
    text = text[:start] + statement + text[end:]
    note = f"{args.pin} of {macros[0]} tied high"

elif args.command == "unreset":
    driver = module.drivers.get(args.port)
    while driver and BUFFER.match(module.cell(driver[0])):
        driver = module.drivers.get(module.instances[driver[0]][1]["A"])
    if not driver or "RESET_B" not in module.instances[driver[0]][1]:
        fail(f"{args.port} is not driven through buffers by a flop with a reset")
    start, end, statement = replace_pin(module, driver[0], "RESET_B", "1'b1")
    text = text[:start] + statement + text[end:]
    note = f"reset of {driver[0]}, which drives {args.port}, tied off"

Path(args.output).write_text(text)
print(f"sim_netlist: {note}, written to {args.output}")
