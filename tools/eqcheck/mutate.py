#!/usr/bin/env python3
# ============================================================================
# mutate.py: netlist copy with one gate changed
# ============================================================================

import argparse
import re
import sys

# Gate swaps that keep the pin names
SWAPS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--register", default="req_valid")
arguments = parser.parse_args()

with open(arguments.netlist) as netlist:
    text = netlist.read()

instances = {}
drivers = {}
for match in re.finditer(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances[name] = (master, pins, match.start(1))
    for pin in ("Y", "QN"):
        if pin in pins:
            drivers[pins[pin]] = name

# Register by its RTL name, as synthesis writes it (name$kind)
register = [name for name in instances
            if re.match(r"^\\?" + re.escape(arguments.register) + r"\$", name)]
if len(register) != 1:
    sys.exit(f"mutate: {len(register)} registers named {arguments.register} in {arguments.netlist}")
data = instances[register[0]][1].get("D")
gate = drivers.get(data)
if gate is None:
    sys.exit(f"mutate: no driver of {register[0]}/D")

# The gate that drives the register's D pin gets the opposite function.
master, _, position = instances[gate]
kind = re.match(r"^(NAND|NOR|AND|OR)(?=\d)", master)
if kind is None:
    sys.exit(f"mutate: {gate} is a {master}, which has no swap")
changed = SWAPS[kind.group(1)] + master[kind.end():]
text = text[:position] + changed + text[position + len(master):]

with open(arguments.copy, "w") as copy:
    copy.write(text)
print(f"mutate: {gate}, which drives {register[0]}/D, changed from {master} to {changed}")
