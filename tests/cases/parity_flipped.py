#!/usr/bin/env python3
# ======================================================================
# parity_flipped.py  Inverts the tag parity check of the partition
# ======================================================================

# Rewrites a simulation file list so that it reads a spoiled copy of
# part_pipe.sv, kept beside the list, in which every good tag fails its
# parity check and every bad one passes.

import re
import sys
from pathlib import Path

CHECK = re.compile(r"(parity_bad\[w\]\s*=\s*)\^")

file_list = Path(sys.argv[1])
lines = file_list.read_text().splitlines()
sources = [line for line in lines if line.endswith("part_pipe.sv")]
if len(sources) != 1:
    sys.exit(f"parity_flipped: part_pipe.sv not in {file_list}")

text, count = CHECK.subn(r"\1~^", Path(sources[0]).read_text())
if count != 1:
    sys.exit(f"parity_flipped: no parity check in {sources[0]}")
spoiled = file_list.parent / "part_pipe.sv"
spoiled.write_text(text)

file_list.write_text("\n".join(str(spoiled) if line == sources[0] else line for line in lines) + "\n")
print(f"parity_flipped: {spoiled} checks odd parity")
