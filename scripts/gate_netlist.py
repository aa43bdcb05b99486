#!/usr/bin/env python3
# ======================================================================
# gate_netlist.py  Netlist preparation, scan tracing and flop lists
# ======================================================================

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
PHYSICAL = re.compile(r"^[ \t]*[A-Za-z_]\w*[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)
VT_SUFFIX = re.compile(r"^([ \t]*[A-Za-z]\w*?_ASAP7_75t_)(?:L|SL)(?=\s)", re.M)
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|CKBUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
PASSING = re.compile(r"^(AND|OR)\d")
INVERTING = re.compile(r"^(NAND|NOR)\d")


def fail(message):
    sys.exit(f"gate_netlist: {message}")


# ======================================================================
# Cell pins from the simulation models
# ======================================================================

def model_outputs(paths):
    """Output pins of every module in the model files."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for decl in re.finditer(r"\boutput\b([^;)]*)", module.group(2)):
                names = re.split(r"\b(?:input|output|inout)\b", decl.group(1))[0]
                names = re.sub(r"\[[^\]]*\]|\b(?:wire|reg|logic)\b", " ", names)
                pins.update(re.findall(r"[A-Za-z_]\w*", names))
            outputs[module.group(1)] = pins
    return outputs


# ======================================================================
# Structural netlist
# ======================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits += expression()
            position += 1
            return bits
        if token == ")":
            return []
        position += 1
        if "'" in token:
            width, value = token.split("'")
            digits = re.sub(r"^[sS]?[bB]", "", value)
            if not re.fullmatch(r"[01xXzZ_]+", digits):
                fail(f"{path}: constant {token} is not binary")
            digits = digits.replace("_", "").rjust(int(width), "0")[-int(width):]
            return [f"1'b{digit.lower()}" for digit in digits]
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{token}[{high}]"]
        return current.bits(token)

    current = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            current = Module(tokens[position + 1])
            modules[current.name] = current
            position += 2
            while tokens[position] != ";":
                if re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", tokens[position]):
                    current.ports.append(tokens[position])
                position += 1
            position += 1
        elif token == "endmodule":
            current = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if span:
                        current.ranges[name] = span
                    if token != "wire":
                        current.directions[name] = token
                position += 1
            position += 1
        elif token == "assign":
            fail(f"{path}: assign statements are not handled")
        elif current is not None:
            cell, name = token, tokens[position + 1]
            if tokens[position + 2] != "(":
                fail(f"{path}: cannot parse the statement at '{cell} {name}'")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    fail(f"{path}: {name} connects by order, not by name")
                pin = tokens[position + 1]
                position += 3
                pins[pin] = expression()
                position += 1
            position += 2
            current.instances[name] = (cell, pins)
        else:
            fail(f"{path}: text outside a module at '{token}'")
    return modules


# ======================================================================
# Connectivity
# ======================================================================

class Design:
    def __init__(self, netlists, models):
        self.modules = {}
        for netlist in netlists:
            self.modules.update(parse_netlist(netlist))
        self.outputs = model_outputs(models)
        for module in self.modules.values():
            self.outputs[module.name] = {port for port, way in module.directions.items() if way == "output"}
        self.drivers = {}
        for module in self.modules.values():
            drivers = {}
            for name, (cell, pins) in module.instances.items():
                if cell not in self.outputs:
                    fail(f"{module.name}: no model or netlist for cell {cell} ({name})")
                for pin, bits in pins.items():
                    if pin in self.outputs[cell]:
                        for index, bit in enumerate(bits):
                            drivers[bit] = (name, pin, index, len(bits))
            self.drivers[module.name] = drivers

    def pin_bit(self, module, instance, pin, index):
        bits = module.instances[instance][1].get(pin)
        if bits is None:
            fail(f"{module.name}: {instance} has no connection on {pin}")
        return bits[index]


def port_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


# ======================================================================
# Scan chains
# ======================================================================

def trace_chain(design, module, net, scan_in, flops_seen):
    """Follows a scan path back from net to a scan_in bit of module.

    Returns the scan_in bit, the flop count, the inversion count and the
    list of flops in shift order."""
    drivers = design.drivers[module.name]
    flops = 0
    inversions = 0
    order = []
    while True:
        name, index = port_bit(net)
        if module.directions.get(name) == "input":
            if name != scan_in:
                fail(f"{module.name}: a scan path starts at input {net}, not at {scan_in}")
            order.reverse()
            return index, flops, inversions, order
        if net not in drivers:
            fail(f"{module.name}: scan net {net} has no driver")
        instance, pin, pin_index, width = drivers[net]
        cell, pins = module.instances[instance]
        if SEQUENTIAL.match(cell):
            if not cell.startswith("SDF") or pin != "QN":
                fail(f"{module.name}: scan path through {cell} {instance} pin {pin}")
            if instance in flops_seen:
                fail(f"{module.name}: flop {instance} is on two scan paths")
            flops_seen.add(instance)
            order.append(instance)
            flops += 1
            inversions += 1
            net = design.pin_bit(module, instance, "SI", 0)
        elif BUFFER.match(cell):
            net = design.pin_bit(module, instance, "A", 0)
        elif INVERTER.match(cell):
            inversions += 1
            net = design.pin_bit(module, instance, "A", 0)
        elif cell in design.modules:
            block = design.modules[cell]
            if pin != "scan_out":
                fail(f"{module.name}: scan path leaves block {instance} on {pin}")
            inner_seen = set()
            bit, inner_flops, inner_inversions, _ = trace_chain(
                design, block, f"scan_out[{width - 1 - pin_index}]" if width > 1 else "scan_out", "scan_in", inner_seen)
            flops += inner_flops
            inversions += inner_inversions
            order.append(f"{instance} chain {bit}")
            net = design.pin_bit(module, instance, "scan_in", len(pins["scan_in"]) - 1 - bit)
        elif PASSING.match(cell) or INVERTING.match(cell):
            # A clamp gate: follow the input that comes, through buffers
            # and inverters, from a block's scan output.
            chosen = [pin_name for pin_name, bits in pins.items()
                      if pin_name not in design.outputs[cell] and from_block_scan(design, module, bits[0])]
            if len(chosen) != 1:
                fail(f"{module.name}: scan path meets gate {instance} ({cell}) with no single block input")
            if INVERTING.match(cell):
                inversions += 1
            net = pins[chosen[0]][0]
        else:
            fail(f"{module.name}: scan path through {cell} {instance}")


def from_block_scan(design, module, net):
    drivers = design.drivers[module.name]
    while net in drivers:
        instance, pin, _, _ = drivers[net]
        cell = module.instances[instance][0]
        if cell in design.modules:
            return pin == "scan_out"
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return False
        net = design.pin_bit(module, instance, "A", 0)
    return False


def clock_root(design, module, net):
    drivers = design.drivers[module.name]
    while True:
        name, _ = port_bit(net)
        if module.directions.get(name) == "input":
            return name
        if net not in drivers:
            fail(f"{module.name}: clock net {net} has no driver")
        instance, _, _, _ = drivers[net]
        cell, pins = module.instances[instance]
        source = "CLK" if "CLK" in pins else "A"
        if source not in pins:
            fail(f"{module.name}: clock net {net} comes from {cell} {instance}")
        net = pins[source][0]


def is_spare(name):
    return name.lstrip("\\").startswith("spare_")


def chains_command(arguments):
    design = Design(arguments.netlist + arguments.block, arguments.models)
    top = design.modules.get(arguments.top)
    if top is None:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    if "scan_out" not in top.directions:
        fail(f"{arguments.top} has no scan_out port")
    outputs = top.bits("scan_out")
    seen = set()
    chains = []
    for net in reversed(outputs):
        out_bit = port_bit(net)[1]
        in_bit, flops, inversions, order = trace_chain(design, top, net, "scan_in", seen)
        if flops == 0:
            fail(f"{arguments.top}: scan_out[{out_bit}] holds no flop")
        first = order[0]
        if " chain " in first:
            instance = first.split(" chain ")[0]
            clock = clock_root(design, top, top.instances[instance][1]["clk_core"][0])
        else:
            clock = clock_root(design, top, top.instances[first][1]["CLK"][0])
        blocks = sorted({item.split(" chain ")[0] for item in order if " chain " in item})
        chains.append((out_bit, in_bit, flops, inversions % 2, clock, ",".join(blocks) or arguments.top))
        print(f"gate_netlist: scan_out[{out_bit}] from scan_in[{in_bit}], {flops} flops, clock {clock}")

    # Every scan flop of the level must be on a chain. Spare flops are
    # plain flops by design and join no chain.
    scan_flops = {name for name, (cell, _) in top.instances.items() if cell.startswith("SDF")}
    plain_flops = {name for name, (cell, _) in top.instances.items()
                   if SEQUENTIAL.match(cell) and not cell.startswith("SDF") and not is_spare(name)}
    left = sorted(scan_flops - seen)
    if left:
        fail(f"{arguments.top}: {len(left)} scan flops on no chain, first {left[0]}")
    if plain_flops:
        fail(f"{arguments.top}: {len(plain_flops)} flops without scan, first {sorted(plain_flops)[0]}")
    spare_scan = sorted(name for name in scan_flops if is_spare(name))
    if spare_scan:
        fail(f"{arguments.top}: {len(spare_scan)} spare flops of a scan type, first {spare_scan[0]}")
    longest = max(chain[2] for chain in chains)
    if arguments.longest and longest > arguments.longest:
        worst = max(chains, key=lambda chain: chain[2])
        fail(f"{arguments.top}: scan_out[{worst[0]}] holds {longest} flops, above {arguments.longest}")

    clocks = sorted({chain[4] for chain in chains})
    count = len(chains)
    with open(arguments.svh, "w") as header:
        header.write(f"localparam int CHAINS     = {count};\n")
        header.write(f"localparam int SCAN_WIDTH = {len(outputs)};\n")
        for label, column in (("OUT_BIT", 0), ("IN_BIT", 1), ("LENGTH", 2), ("INVERT", 3)):
            values = ", ".join(str(chain[column]) for chain in chains)
            header.write(f"localparam int {label:<10} [CHAINS] = '{{{values}}};\n")
        values = ", ".join("1" if chain[4] == arguments.second_clock else "0" for chain in chains)
        header.write(f"localparam int {'ON_SECOND':<10} [CHAINS] = '{{{values}}};\n")

    harness(top, arguments)
    with open(arguments.report, "w") as report:
        report.write(f"{'chain':>5}  {'scan_in':>7}  {'flops':>6}  {'inverts':>7}  {'clock':<8}  through\n")
        for out_bit, in_bit, flops, invert, clock, through in sorted(chains):
            report.write(f"{out_bit:>5}  {in_bit:>7}  {flops:>6}  {'yes' if invert else 'no':>7}  {clock:<8}  {through}\n")
    print(f"gate_netlist: {count} chains, {len(seen)} scan flops at {arguments.top} level, "
          f"longest {longest} flops, clocks {' '.join(clocks)}")


def harness(top, arguments):
    """Wrapper that holds shift mode and ties every other input low."""
    width = len(top.bits("scan_out"))
    lines = ["module scan_harness (",
             "  input  logic             clk_core,",
             "  input  logic             clk_reg,",
             f"  input  logic [{width - 1}:0]      scan_in,",
             f"  output logic [{width - 1}:0]      scan_out",
             ");", "", f"  {top.name} dut ("]
    connections = []
    for port in top.ports:
        if port in ("clk_core", "clk_reg", "scan_in", "scan_out"):
            value = port
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif top.directions.get(port) == "output":
            value = ""
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    Path(arguments.harness).write_text("\n".join(lines))


# ======================================================================
# Flop list
# ======================================================================

def flops_command(arguments):
    design = Design(arguments.netlist, arguments.models)
    top = design.modules[arguments.top]
    flops = []
    for name, (cell, pins) in top.instances.items():
        if SEQUENTIAL.match(cell):
            output = "QN" if "QN" in design.outputs[cell] else "Q"
            flops.append((name, output))
    if not flops:
        fail(f"{arguments.top}: no flops")
    spares = sum(1 for name, _ in flops if is_spare(name))
    with open(arguments.svh, "w") as header:
        header.write(f"localparam int FLOPS = {len(flops)};\n\n")
        header.write("wire [FLOPS-1:0] flop_q;\n\n")
        for index, (name, output) in enumerate(flops):
            reference = f"{name} " if name.startswith("\\") else name
            header.write(f"assign flop_q[{index}] = {arguments.scope}.{reference}.{output};\n")
        header.write("\nfunction automatic string flop_name(int index);\n  case (index)\n")
        for index, (name, _) in enumerate(flops):
            text = name.lstrip("\\").replace("\\", "\\\\").replace('"', '\\"')
            header.write(f"    {index}: return \"{text}\";\n")
        header.write("    default: return \"?\";\n  endcase\nendfunction\n")
    print(f"gate_netlist: {len(flops)} flops in {arguments.top}, {spares} of them spares")


# ======================================================================
# Simulation copy
# ======================================================================

def prepare_command(arguments):
    text = Path(arguments.netlist).read_text()
    text = PHYSICAL.sub("", text)
    text = VT_SUFFIX.sub(r"\1R", text)
    Path(arguments.output).write_text(text)
    print(f"gate_netlist: {arguments.netlist} -> {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    prepare = commands.add_parser("prepare", help="copy for simulation: RVT models, no physical cells")
    prepare.add_argument("netlist")
    prepare.add_argument("output")

    chains = commands.add_parser("chains", help="trace the scan chains")
    chains.add_argument("netlist", nargs="+")
    chains.add_argument("--top", required=True)
    chains.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    chains.add_argument("--models", nargs="+", required=True)
    chains.add_argument("--second-clock", default="clk_reg")
    chains.add_argument("--svh", required=True)
    chains.add_argument("--harness", required=True)
    chains.add_argument("--report", required=True)
    chains.add_argument("--longest", type=int, default=0, help="most flops a chain may hold")

    flops = commands.add_parser("flops", help="list the flops as bench references")
    flops.add_argument("netlist", nargs="+")
    flops.add_argument("--top", required=True)
    flops.add_argument("--models", nargs="+", required=True)
    flops.add_argument("--scope", default="dut")
    flops.add_argument("--svh", required=True)

    arguments = parser.parse_args()
    {"prepare": prepare_command, "chains": chains_command, "flops": flops_command}[arguments.command](arguments)


if __name__ == "__main__":
    main()
