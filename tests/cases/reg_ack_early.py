#!/usr/bin/env python3
# ======================================================================
# reg_ack_early.py  Ends a register access while its request is high
# ======================================================================

# Rewrites a simulation file list so that it reads a spoiled copy of
# top_regs.sv, kept beside the list, in which the DONE state of the
# clk_reg handshake takes the request's level inverted. reg_ack then
# falls on the first clk_reg edge at which reg_req is still high, and a
# request held longer starts its access again.

import re
import sys
from pathlib import Path

# The DONE state's wait for the request to fall
DONE = re.compile(r"(\n\s*DONE: begin\s*\n\s*if \()!reg_req(\) begin)")

file_list = Path(sys.argv[1])
lines = file_list.read_text().splitlines()
sources = [line for line in lines if line.endswith("top_regs.sv")]
if len(sources) != 1:
    sys.exit(f"reg_ack_early: top_regs.sv not in {file_list}")

text, count = DONE.subn(r"\1!(!reg_req)\2", Path(sources[0]).read_text())
if count != 1:
    sys.exit(f"reg_ack_early: no wait for !reg_req in the DONE state of {sources[0]}")
spoiled = file_list.parent / "top_regs.sv"
spoiled.write_text(text)

file_list.write_text("\n".join(str(spoiled) if line == sources[0] else line for line in lines) + "\n")
print(f"reg_ack_early: {spoiled} lowers reg_ack while reg_req is high")
