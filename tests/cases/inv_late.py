#!/usr/bin/env python3
# ======================================================================
# inv_late.py  Delays the partition's invalidation clear and marks
# ======================================================================

# Rewrites a simulation file list so that it reads a spoiled copy of
# dcu_part.sv, kept beside the list, in which the valid bits, the entry
# marks and the pipeline compares take each invalidation two edges late.
# The clear then falls on edge 6 after the launch, one past the bound,
# while inv_done keeps its time so that the top still acknowledges.

import re
import sys
from pathlib import Path

DELAY = """
  // Invalidation two edges late
  logic [1:0]                  late_valid;
  logic [1:0][SET_W-3:0]       late_base;
  logic [1:0][3:0]             late_pair_valid;
  logic [1:0][3:0][1:0]        late_pair_way;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      late_valid <= '0;
    end else begin
      late_valid <= {late_valid[0], inv_valid};
    end
    late_base       <= {late_base[0], inv_base};
    late_pair_valid <= {late_pair_valid[0], inv_pair_valid};
    late_pair_way   <= {late_pair_way[0], inv_pair_way};
  end

"""

PORTS = {
    "inv_valid": "late_valid[1]",
    "inv_base": "late_base[1]",
    "inv_pair_valid": "late_pair_valid[1]",
    "inv_pair_way": "late_pair_way[1]",
}

file_list = Path(sys.argv[1])
lines = file_list.read_text().splitlines()
sources = [line for line in lines if line.endswith("dcu_part.sv")]
if len(sources) != 1:
    sys.exit(f"inv_late: dcu_part.sv not in {file_list}")
text = Path(sources[0]).read_text()

# Inputs of the valid bits and of the matcher
for unit in (r"part_valid u_valid \(", r"\) u_inv \("):
    block = re.search(unit + r".*?\n  \);", text, re.S)
    if block is None:
        sys.exit(f"inv_late: no instance {unit} in {sources[0]}")
    body = block.group(0)
    for port, late in PORTS.items():
        body, count = re.subn(rf"(\.{port}\s*)\({port}\)", rf"\1({late})", body)
        if count != 1:
            sys.exit(f"inv_late: port {port} of {unit} not found in {sources[0]}")
    text = text[:block.start()] + body + text[block.end():]

text, count = re.subn(r"\n(  part_valid u_valid \()", DELAY.replace("\\", "\\\\") + r"\1", text, count=1)
if count != 1:
    sys.exit(f"inv_late: no place for the delay in {sources[0]}")
spoiled = file_list.parent / "dcu_part.sv"
spoiled.write_text(text)

file_list.write_text("\n".join(str(spoiled) if line == sources[0] else line for line in lines) + "\n")
print(f"inv_late: {spoiled} clears and marks two edges late")
