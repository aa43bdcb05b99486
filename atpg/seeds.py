#!/usr/bin/env python3
# ======================================================================
# seeds.py  Partition patterns and proofs carried into the flat top
# ======================================================================

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))

from frontend import clean, input_role  # noqa: E402
from gate_netlist import BUFFER, INVERTER, SEQUENTIAL, parse_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Top seed patterns and carried claims from the partition set")
    parser.add_argument("--part", required=True, help="folder of the partition set")
    parser.add_argument("--design", required=True)
    parser.add_argument("--set", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--prior", required=True)
    parser.add_argument("--copies", required=True, help="copy group of each input and scan cell, for the kernel")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists of the top")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    part_dir = Path(arguments.part)
    lines = (part_dir / "patterns.jsonl").read_text().split("\n")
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

    write_copies(design, arguments.copies)
    driven = partition_drivers(arguments.netlist, design, part["inputs"])
    top_inputs = {bit: number for number, bit in enumerate(top["inputs"])}

    generator = random.Random(arguments.seed)
    count = 0
    with open(arguments.seeds, "w") as out:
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
            # A partition input driven from a top input or a top scan flop
            # through buffers and inverters takes the partition pattern's value
            for part_bit, kind, number, invert in driven:
                value = pattern["pi"][part_bit]
                if value not in "01":
                    continue
                value = str(int(value) ^ invert)
                if kind == "input":
                    if input_role(top["inputs"][number], arguments.set) == "free":
                        pi[number] = value
                elif source[number] == -1:
                    states[number] = value
            out.write(f"{pattern['group']} {pattern['clock']} {''.join(pi)} {''.join(states)}\n")
            count += 1
    print(f"atpg: {count} seed patterns from {part_dir}")
    carry_claims(part_dir / "faults.txt", design, arguments.prior)


def partition_drivers(netlists, design, part_inputs):
    """Each partition input of each copy that a top input or a top scan flop
    drives through buffers and inverters alone, as (partition input,
    "input" or "flop", top input or flop number, inversion)."""
    modules = {}
    for path in netlists:
        modules.update(parse_netlist(path))
    header = design["header"]
    top = modules.get(header["top"])
    if top is None:
        sys.exit(f"atpg: no module {header['top']} in {' '.join(netlists)}")
    inputs = {bit: number for number, bit in enumerate(header["inputs"])}
    flop_of = {}
    for flop, slot in enumerate(design["cell_order"]):
        if slot >= 0:
            flop_of[header["scan_cells"][slot]["inst"]] = flop
    part_bit = {bit: number for number, bit in enumerate(part_inputs)}

    # Driver of each net of the top module: a buffer or an inverter with
    # its input net, or a flop
    through, flop_net = {}, {}
    for name, (cell, pins) in top.instances.items():
        if BUFFER.match(cell) or INVERTER.match(cell):
            if len(pins.get("A", [])) == 1 and len(pins.get("Y", [])) == 1:
                through[pins["Y"][0]] = (pins["A"][0], 1 if INVERTER.match(cell) else 0)
        elif SEQUENTIAL.match(cell) and clean(name) in flop_of:
            for net in pins.get("QN", []):
                flop_net[net] = flop_of[clean(name)]
    driven = []
    for name, (cell, pins) in sorted(top.instances.items()):
        if not re.fullmatch(r"u_part\d+", clean(name)):
            continue
        inner = modules.get(cell)
        if inner is None:
            sys.exit(f"atpg: no module {cell} for {name}")
        for pin, bits in pins.items():
            for formal, net in zip(inner.bits(pin), bits):
                if formal not in part_bit:
                    continue
                invert, steps = 0, 0
                while net in through and steps < 64:
                    net, flip = through[net]
                    invert ^= flip
                    steps += 1
                if net in inputs:
                    driven.append((part_bit[formal], "input", inputs[net], invert))
                elif net in flop_net:
                    driven.append((part_bit[formal], "flop", flop_net[net], invert))
    kinds = {kind: sum(1 for item in driven if item[1] == kind) for kind in ("input", "flop")}
    print(f"atpg: partition inputs driven from top inputs {kinds['input']}, from top scan flops {kinds['flop']}")
    return driven


# Names of the eight copies of one piece of logic, with the copy's
# number taken out: the partitions' cells and the per-core input pins.
COPY_NAMES = [re.compile(r"^u_part\d+/"), re.compile(r"^core\d+_")]


def copy_key(name):
    for pattern in COPY_NAMES:
        if pattern.search(name):
            return pattern.sub(lambda match: re.sub(r"\d+", "*", match.group(0)), name, count=1)
    return None


def write_copies(design, path):
    """Write a copy group, or -1, for each input and then each flop of the
    top: the kernel repeats a cube's bits in the rest of a group."""
    top = design["header"]
    group = {}

    def number(name):
        key = copy_key(name) if name is not None else None
        return group.setdefault(key, len(group)) if key else -1

    with open(path, "w") as out:
        for bit in top["inputs"]:
            out.write(f"{number(bit)}\n")
        for slot in design["cell_order"]:
            out.write(f"{number(top['scan_cells'][slot]['inst'] if slot >= 0 else None)}\n")
    print(f"atpg: {len(group)} copy groups of inputs and scan cells")
    return group


# A fault untestable in the partition is untestable in each copy. An ND
# sram_sequence fault was proved untestable with the black box.
LEVEL = {"scan_en_held_0": 1, "single_clock": 2, "non-scan_flop": 3, "sram_black_box": 4,
         "reset_held": 5, "input_unknown": 6, "output_unobserved": 7, "sram_sequence": 4}


def carry_claims(path, design, out_path):
    part = {}
    for line in Path(path).read_text().split("\n"):
        if not line:
            continue
        site, value, name, cause, _, _ = line.split()
        if name == "UT" and cause in ("redundant", "blocked"):
            part[(site, value)] = ("U", cause)
        elif name == "AU" or (name == "ND" and cause == "sram_sequence"):
            part[(site, value)] = ("A", LEVEL[cause])
    claims = [None] * len(design["rep"])
    sites = design["sites"]
    for fault, number in enumerate(design["class_of"]):
        match = re.fullmatch(r"u_part\d+/(.*)", sites[fault // 2])
        if not match:
            continue
        claim = part.get((match.group(1), str(fault % 2)))
        if claim is None:
            continue
        held = claims[number]
        if held is None or claim[0] == "U" and held[0] == "A" or (claim[0] == held[0] == "A" and claim[1] < held[1]):
            claims[number] = claim
    with open(out_path, "w") as out:
        for claim in claims:
            out.write("- 0\n" if claim is None else f"{claim[0]} {claim[1]}\n")
    print(f"atpg: {sum(1 for claim in claims if claim)} classes carried from {path}")


if __name__ == "__main__":
    main()
