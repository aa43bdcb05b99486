#!/usr/bin/env python3
# ======================================================================
# spare_cluster_removed.py  Takes one spare cluster out of a DEF
# ======================================================================

"""Copy a final DEF without the cells of one spare cluster (c12, the
centre of the partition's grid, unless named) and without their pins on
the nets, so that scripts/check_spares.py must fail on spacing."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
cluster = sys.argv[3] if len(sys.argv) > 3 else "c12"
prefix = f"spare_{cluster}_"

with open(source) as handle:
    text = handle.read()

start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
end = text.index("\nEND COMPONENTS", start.end())
items = [s for s in text[start.end():end].split(";") if s.strip()]
kept = [s for s in items if not s.split()[1].startswith(prefix)]
if len(kept) == len(items):
    sys.exit(f"{source}: no cell of cluster {cluster}")
body = ";".join(kept) + ";"
text = text[:start.start()] + f"COMPONENTS {len(kept)} ;" + body + text[end:]
text = re.sub(r" \( " + re.escape(prefix) + r"\S+ \S+ \)", "", text)

with open(target, "w") as handle:
    handle.write(text)
print(f"removed {len(items) - len(kept)} cells of cluster {cluster}")
