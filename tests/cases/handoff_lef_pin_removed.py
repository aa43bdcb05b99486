#!/usr/bin/env python3
# ======================================================================
# handoff_lef_pin_removed.py  Partition abstract without req_credit
# ======================================================================

# The spoiled copy of the partition LEF loses the req_credit pin, which
# the top netlist connects on every partition, so the abstract no longer
# holds the netlist's ports. The MANIFEST row follows the spoiled file.

import hashlib
import os
import re
import sys

source, target = sys.argv[1:3]
name = "lef/dcu_part.lef"
with open(os.path.join(source, name)) as handle:
    text = handle.read()
text, count = re.subn(r"^  PIN req_credit\n.*?^  END req_credit\n", "", text, flags=re.M | re.S)
if count != 1:
    sys.exit(f"handoff_lef_pin_removed: no single PIN req_credit in {name}")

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
print(f"handoff_lef_pin_removed: req_credit removed from {name}")
