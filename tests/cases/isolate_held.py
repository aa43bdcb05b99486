#!/usr/bin/env python3
# ======================================================================
# isolate_held.py  Holds the isolate of partition 0 at 0
# ======================================================================

# The gate that forms isolate[0] from clamp_near and test_mode takes a
# constant in place of its test_mode input, as if test_mode were always
# high there. Partition 0 then stays unclamped when test_mode is low.

import re
import sys

STATEMENT = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
FLOP = "\\g_queue[0].clamp_near$_DFF_P_"
OUTPUTS = {"Y", "QN"}

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

cells = {}
drivers = {}
loads = {}
for statement in STATEMENT.finditer(text):
    cell, name, pins = statement.groups()
    connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
    cells[name] = (cell, connections, statement)
    for pin, net in connections.items():
        if pin in OUTPUTS:
            drivers[net] = name
        else:
            loads.setdefault(net, []).append((name, pin))


def through_buffers(net):
    """Source of a net through buffers and inverters, with the parity."""
    parity = 0
    while net in drivers:
        cell, connections, _ = cells[drivers[net]]
        if not re.match(r"(BUF|HB\d|INV)", cell):
            break
        parity ^= cell.startswith("INV")
        net = connections["A"]
    return net, parity


if FLOP not in cells:
    sys.exit(f"isolate_held: no flop {FLOP} in {source}")
reached = [cells[FLOP][1]["QN"]]
gate = None
while reached and gate is None:
    net = reached.pop()
    for name, pin in loads.get(net, []):
        cell, connections, statement = cells[name]
        if re.match(r"(BUF|HB\d|INV)", cell):
            reached.append(connections["Y"])
            continue
        others = [other for other in connections if other not in OUTPUTS and other != pin]
        for other in others:
            origin, parity = through_buffers(connections[other])
            if origin == "test_mode":
                gate = (name, cell, other, parity, statement)
if gate is None:
    sys.exit("isolate_held: no gate joins clamp_near[0] and test_mode")

name, cell, pin, parity, statement = gate
pins, count = re.subn(rf"\.{pin}\s*\(\s*[^)]*?\s*\)", f".{pin}(1'b{1 ^ parity})", statement.group(3))
if count != 1:
    sys.exit(f"isolate_held: pin {pin} of {name} not found")
text = text[:statement.start(3)] + pins + text[statement.end(3):]

with open(target, "w") as netlist:
    netlist.write(text)
print(f"isolate_held: {cell} {name} takes 1'b{1 ^ parity} on {pin} in place of test_mode")
