#!/usr/bin/env python3
# ======================================================================
# seeds.py  Partition patterns broadcast into the flat top
# ======================================================================

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from frontend import input_role  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Top seed patterns from the partition set")
    parser.add_argument("--part-patterns", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--set", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    lines = Path(arguments.part_patterns).read_text().split("\n")
    part = json.loads(lines[0])
    position = {cell["inst"]: number for number, cell in enumerate(part["scan_cells"])}
    design = json.loads(Path(arguments.design).read_text())
    top = design["header"]

    # Each flop of the top takes its partition cell, if it has one
    source = []
    for flop, slot in enumerate(design["cell_order"]):
        if slot < 0:
            source.append(None)
            continue
        match = re.fullmatch(r"u_part\d+/(.*)", top["scan_cells"][slot]["inst"])
        source.append(position.get(match.group(1), -1) if match else -1)

    generator = random.Random(arguments.seed)
    count = 0
    with open(arguments.out, "w") as out:
        for line in lines[1:]:
            if not line:
                continue
            pattern = json.loads(line)
            if pattern["group"] == "chain":
                continue
            pi = []
            for bit in top["inputs"]:
                role = input_role(bit, arguments.set)
                if role in ("clock", "scan_en"):
                    pi.append("0")
                elif role in ("test_mode", "reset"):
                    pi.append("1")
                elif role == "unknown":
                    pi.append("X")
                else:
                    pi.append(str(generator.getrandbits(1)))
            states = []
            load = pattern["load"]
            for item in source:
                if item is None:
                    states.append("X")
                elif item < 0:
                    states.append(str(generator.getrandbits(1)))
                else:
                    states.append(load[item])
            out.write(f"{pattern['group']} {pattern['clock']} {''.join(pi)} {''.join(states)}\n")
            count += 1
    print(f"atpg: {count} seed patterns from {arguments.part_patterns}")


if __name__ == "__main__":
    main()
