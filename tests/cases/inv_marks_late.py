#!/usr/bin/env python3
# ======================================================================
# inv_marks_late.py  Delays the partition's entry marks alone
# ======================================================================

# Rewrites a simulation file list so that it reads a spoiled copy of
# dcu_part.sv, kept beside the list, in which the marks of the load-miss
# and store entries come two edges after the valid-bit clear, on edge 6
# after the launch. The valid bits and the pipeline compares keep their
# times.

import re
import sys
from pathlib import Path

DELAY = """
  // Entry marks two edges late
  logic [THREADS-1:0]          lmb_mark_early;
  logic [1:0][THREADS-1:0]     lmb_mark_late;
  logic [ENTRIES-1:0]          sab_mark_early;
  logic [1:0][ENTRIES-1:0]     sab_mark_late;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      lmb_mark_late <= '0;
      sab_mark_late <= '0;
    end else begin
      lmb_mark_late <= {lmb_mark_late[0], lmb_mark_early};
      sab_mark_late <= {sab_mark_late[0], sab_mark_early};
    end
  end

  assign lmb_inv_mark = lmb_mark_late[1];
  assign sab_mark     = sab_mark_late[1];

"""

file_list = Path(sys.argv[1])
lines = file_list.read_text().splitlines()
sources = [line for line in lines if line.endswith("dcu_part.sv")]
if len(sources) != 1:
    sys.exit(f"inv_marks_late: dcu_part.sv not in {file_list}")
text = Path(sources[0]).read_text()

# Outputs of the matcher
block = re.search(r"\) u_inv \(.*?\n  \);", text, re.S)
if block is None:
    sys.exit(f"inv_marks_late: no instance u_inv in {sources[0]}")
body = block.group(0)
for port, net in (("lmb_mark", "lmb_inv_mark"), ("sab_mark", "sab_mark")):
    body, count = re.subn(rf"(\.{port}\s*)\({net}\)", rf"\1({port}_early)", body)
    if count != 1:
        sys.exit(f"inv_marks_late: port {port} of u_inv not found in {sources[0]}")
text = text[:block.start()] + body + text[block.end():]

text, count = re.subn(r"\n(  part_inv #\()", DELAY + r"\1", text, count=1)
if count != 1:
    sys.exit(f"inv_marks_late: no place for the delay in {sources[0]}")
spoiled = file_list.parent / "dcu_part.sv"
spoiled.write_text(text)

file_list.write_text("\n".join(str(spoiled) if line == sources[0] else line for line in lines) + "\n")
print(f"inv_marks_late: {spoiled} marks the entries two edges late")
