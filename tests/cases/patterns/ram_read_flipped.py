#!/usr/bin/env python3
# ======================================================================
# ram_read_flipped.py  SRAM models with one read data bit inverted
# ======================================================================

# The copy of fakeram_256x64 returns bit 0 of every read inverted. The
# other models are copied unchanged.

import shutil
import sys
from pathlib import Path

*models, target = sys.argv[1:]
READ = "rd_out <= mem[addr_in];"
for model in models:
    output = Path(target) / Path(model).name
    if Path(model).name != "fakeram_256x64.sv":
        shutil.copy(model, output)
        continue
    text = Path(model).read_text()
    if text.count(READ) != 1:
        sys.exit(f"ram_read_flipped: no single read in {model}")
    output.write_text(text.replace(READ, "rd_out <= mem[addr_in] ^ 64'h1;"))
    print(f"ram_read_flipped: {output} returns read bit 0 inverted")
