#!/usr/bin/env python3
# ======================================================================
# spare_def_truncated.py  Cuts a DEF off inside its NETS section
# ======================================================================

"""Copy the first half of a final DEF, so that scripts/check_spares.py
must fail on an unparsed input."""

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
with open(target, "w") as handle:
    handle.write(text[:len(text) // 2])
