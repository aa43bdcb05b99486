#!/usr/bin/env python3
# ======================================================================
# credits_unreset.py  Drops the reset of the partition's queue credits
# ======================================================================

# Rewrites a simulation file list so that it reads a spoiled copy of
# part_req.sv, kept beside the list, in which the top-queue credit count
# keeps its unknown start value through reset.

import re
import sys
from pathlib import Path

RESET = re.compile(r"credits\s*<=\s*4'\(REQ_QUEUE_DEPTH\)\s*;")

file_list = Path(sys.argv[1])
lines = file_list.read_text().splitlines()
sources = [line for line in lines if line.endswith("part_req.sv")]
if len(sources) != 1:
    sys.exit(f"credits_unreset: part_req.sv not in {file_list}")

text, count = RESET.subn("credits <= credits;", Path(sources[0]).read_text())
if count != 1:
    sys.exit(f"credits_unreset: no reset of credits in {sources[0]}")
spoiled = file_list.parent / "part_req.sv"
spoiled.write_text(text)

file_list.write_text("\n".join(str(spoiled) if line == sources[0] else line for line in lines) + "\n")
print(f"credits_unreset: {spoiled} keeps the credits unknown in reset")
