#!/usr/bin/env python3
# ======================================================================
# combine_install_keeps_row.py  Keeps combining rows across an installing fill
# ======================================================================

# Writes a spoiled copy of the patched part_fillq.sv in which slot A of
# an installing fill no longer drops the rows of its set and way. The
# assertion on such rows between slots A and B goes too, because the
# mutant runs read the RTL without assertions and the testbench must
# catch the fault at the ports alone.
#
#   combine_install_keeps_row.py SOURCE TARGET

import re
import sys
from pathlib import Path

DROP = re.compile(r"(row_valid\s*<=\s*ack_take\s*\|\s*\(row_valid)\s*&\s*~row_drop(\s*&\s*~row_written\))")
CHECK = re.compile(r"\n[ \t]*assert \(!\(fill_live && exec_second && lmb_read_install && \(fill_rows != '0\)\)\)\n"
                   r"[ \t]*else \$error\(\"combining row of a fill's set and way between slot A and slot B\"\);")

source, target = (Path(name) for name in sys.argv[1:3])
text = source.read_text()

text, drops = DROP.subn(r"\1\2", text)
if drops != 1:
    sys.exit(f"combine_install_keeps_row: no row drop in {source}")
text, checks = CHECK.subn("", text)
if checks != 1:
    sys.exit(f"combine_install_keeps_row: no slot A row assertion in {source}")

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"combine_install_keeps_row: {target} keeps live rows across an installing fill")
