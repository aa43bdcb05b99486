#!/usr/bin/env python3
# ======================================================================
# handoff_sdc_unknown_port.py  Hand-off SDC naming a port that is gone
# ======================================================================

# The spoiled copy of the partition's func SDC gives an input delay to
# core_req_parity, which the partition does not have, so the read-back
# must find an unmatched name. The MANIFEST row follows the spoiled
# file, so only the timer can tell.

import hashlib
import os
import re
import sys

source, target = sys.argv[1:3]
name = "sdc/dcu_part_func.sdc"
with open(os.path.join(source, name)) as handle:
    text = handle.read()
if "set_input_delay" not in text:
    sys.exit(f"handoff_sdc_unknown_port: no input delay in {name}")
text += "set_input_delay 100.0 -clock [get_clocks {clk_core}] -max [get_ports {core_req_parity}]\n"

spoiled = os.path.join(target, name)
os.remove(spoiled)
with open(spoiled, "w") as handle:
    handle.write(text)

manifest = os.path.join(target, "MANIFEST")
with open(manifest) as handle:
    lines = handle.read().splitlines()
os.remove(manifest)
with open(manifest, "w") as handle:
    for line in lines:
        words = line.split()
        if len(words) > 3 and words[1] == name:
            data = text.encode()
            line = re.sub(r"^(\S+\s+\S+\s+)\d+(\s+)[0-9a-f]{64}",
                          lambda found: f"{found.group(1)}{len(data)}{found.group(2)}{hashlib.sha256(data).hexdigest()}",
                          line)
        handle.write(line + "\n")
print(f"handoff_sdc_unknown_port: {name} times core_req_parity")
