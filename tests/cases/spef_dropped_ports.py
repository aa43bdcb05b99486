#!/usr/bin/env python3
# ======================================================================
# spef_dropped_ports.py  Drops two port nets from a partition SPEF
# ======================================================================

# The spoiled copy has no parasitics inside the partition for the nets
# of inv_done (output) and core_req_valid (input). The top SPEF still
# holds their wire beyond the partition pin, so every copy leaves one
# boundary net each way annotated on one side only, and the flat run's
# boundary check must fail.

import sys

PORTS = {"inv_done": "O", "core_req_valid": "I"}

source, target = sys.argv[1:3]
dropped = set()
block = []


def flush(copy):
    ports = [line.split()[1:3] for line in block if line.startswith("*P ")]
    names = [name for name, direction in ports if PORTS.get(name) == direction]
    if names:
        dropped.update(names)
    else:
        copy.writelines(block)
    block.clear()


with open(source) as spef, open(target, "w") as copy:
    for line in spef:
        if line.startswith("*D_NET"):
            flush(copy)
        if block or line.startswith("*D_NET"):
            block.append(line)
            if line.startswith("*END"):
                flush(copy)
        else:
            copy.write(line)
    flush(copy)

missing = sorted(set(PORTS) - dropped)
if missing:
    sys.exit("spef_dropped_ports: no *D_NET for port " + ", ".join(missing) + " in " + source)
print("spef_dropped_ports: nets of " + ", ".join(sorted(dropped)) + " dropped")
