#!/usr/bin/env python3
# ======================================================================
# patterns.py  Gate-level checks of the ATPG pattern sets
# ======================================================================

import argparse
import hashlib
import json
import random
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

CLOCK_CODES = {None: 0, "clk_core": 1, "clk_reg": 2}
TEST_MODE_CODES = {0: 0, 1: 1, None: 2}
ERROR_LIMIT = 20


def fail(message):
    sys.exit(f"patterns: {message}")


# ======================================================================
# Pattern file
# ======================================================================

def read_patterns(path):
    """Header and patterns of a patterns.jsonl file."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    try:
        header = json.loads(lines[0])
        patterns = [json.loads(line) for line in lines[1:] if line.strip()]
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    for key in ("inputs", "outputs", "scan_cells", "chains"):
        if key not in header:
            fail(f"{path}: header has no '{key}'")
    cells = len(header["scan_cells"])
    for pattern in patterns:
        for key, width in (("load", cells), ("unload", cells),
                           ("pi", len(header["inputs"])), ("po", len(header["outputs"]))):
            value = pattern.get(key)
            if value is None or len(value) != width or set(value) - set("01X"):
                fail(f"{path}: pattern {pattern.get('id')} has a bad '{key}' "
                     f"({len(value) if value else 0} of {width} characters)")
        if pattern.get("clock") not in CLOCK_CODES or pattern.get("test_mode") not in TEST_MODE_CODES:
            fail(f"{path}: pattern {pattern.get('id')} has a bad clock or test_mode")
    if not patterns:
        fail(f"{path} holds no pattern")
    return header, patterns


def write_patterns(path, header, patterns):
    with open(path, "w") as output:
        output.write(json.dumps(header) + "\n")
        for pattern in patterns:
            output.write(json.dumps(pattern) + "\n")


def md5(path):
    return hashlib.md5(Path(path).read_bytes()).hexdigest()


# ======================================================================
# Netlist and scan cells
# ======================================================================

class Netlist:
    """The level's module, its blocks and the flat scan cells."""

    def __init__(self, netlists, blocks, models, top):
        self.design = gate_netlist.Design(netlists + blocks, models)
        self.top = self.design.modules.get(top)
        if self.top is None:
            fail(f"no module {top} in {' '.join(netlists)}")
        self.models = models

    def instances(self):
        """(flat path, reference, cell, owner module, local name, place) of every leaf instance."""
        for name, (cell, _) in self.top.instances.items():
            if cell in self.design.modules:
                block = self.design.modules[cell]
                for inner, (inner_cell, _) in block.instances.items():
                    yield (f"{plain(name)}/{plain(inner)}", f"{reference(name)}.{reference(inner)}",
                           inner_cell, block, inner, name)
            else:
                yield plain(name), reference(name), cell, self.top, name, None


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    return f"{name} " if name.startswith("\\") else name


def trace(design, module, net, prefix):
    """Walks a scan path back from net to the module's scan_in.

    Returns the scan_in bit, the inversions of the whole path and the
    cells from scan_out backwards, each with its flat path, cell type and
    the parity from its state to the start of the walk."""
    drivers = design.drivers[module.name]
    inversions = 0
    cells = []
    while True:
        name, index = gate_netlist.port_bit(net)
        if module.directions.get(name) == "input":
            if name != "scan_in":
                fail(f"{module.name}: a scan path starts at input {net}")
            return index, inversions, cells
        if net not in drivers:
            fail(f"{module.name}: scan net {net} has no driver")
        instance, pin, pin_index, width = drivers[net]
        cell, pins = module.instances[instance]
        if gate_netlist.SEQUENTIAL.match(cell):
            if not cell.startswith("SDF") or pin != "QN":
                fail(f"{module.name}: scan path through {cell} {instance} pin {pin}")
            inversions += 1
            cells.append((prefix + plain(instance), cell, inversions % 2))
            net = design.pin_bit(module, instance, "SI", 0)
        elif gate_netlist.BUFFER.match(cell):
            net = design.pin_bit(module, instance, "A", 0)
        elif gate_netlist.INVERTER.match(cell):
            inversions += 1
            net = design.pin_bit(module, instance, "A", 0)
        elif cell in design.modules:
            if pin != "scan_out":
                fail(f"{module.name}: scan path leaves block {instance} on {pin}")
            block = design.modules[cell]
            inner_net = f"scan_out[{width - 1 - pin_index}]" if width > 1 else "scan_out"
            bit, inner_inversions, inner_cells = trace(design, block, inner_net, prefix + plain(instance) + "/")
            cells += [(path, kind, (parity + inversions) % 2) for path, kind, parity in inner_cells]
            inversions += inner_inversions
            net = design.pin_bit(module, instance, "scan_in", len(pins["scan_in"]) - 1 - bit)
        elif gate_netlist.PASSING.match(cell) or gate_netlist.INVERTING.match(cell):
            chosen = [pin_name for pin_name, bits in pins.items()
                      if pin_name not in design.outputs[cell]
                      and gate_netlist.from_block_scan(design, module, bits[0])]
            if len(chosen) != 1:
                fail(f"{module.name}: scan path meets gate {instance} ({cell}) with no single block input")
            if gate_netlist.INVERTING.match(cell):
                inversions += 1
            net = pins[chosen[0]][0]
        else:
            fail(f"{module.name}: scan path through {cell} {instance}")


def scan_cells(netlist):
    """Chains and scan cells of the level, as the pattern header gives them."""
    top = netlist.top
    chains = []
    cells = []
    for net in reversed(top.bits("scan_out")):
        out_bit = gate_netlist.port_bit(net)[1]
        in_bit, total, walked = trace(netlist.design, top, net, "")
        if not walked:
            fail(f"scan_out[{out_bit}] holds no flop")
        chain = len(chains)
        for position, (path, cell, invert_out) in enumerate(reversed(walked)):
            cells.append({"inst": path, "cell": cell, "chain": chain, "position": position,
                          "invert_in": (total - invert_out) % 2, "invert_out": invert_out})
        chains.append({"index": chain, "scan_in": f"scan_in[{in_bit}]", "scan_out": f"scan_out[{out_bit}]",
                       "length": len(walked), "inversions": total % 2})
    return chains, cells


def compare_header(header, chains, cells):
    """Differences between the header's chains and the traced ones."""
    problems = []
    traced = {(chain["scan_in"], chain["scan_out"]): chain for chain in chains}
    index_map = {}
    for chain in header["chains"]:
        mine = traced.get((chain["scan_in"], chain["scan_out"]))
        if mine is None:
            problems.append(f"chain {chain['index']} from {chain['scan_in']} to {chain['scan_out']} is not traced")
        elif mine["length"] != chain["length"]:
            problems.append(f"chain {chain['index']} holds {mine['length']} flops, header {chain['length']}")
        else:
            index_map[chain["index"]] = mine["index"]
    if len(header["chains"]) != len(chains):
        problems.append(f"header has {len(header['chains'])} chains, netlist {len(chains)}")
    by_path = {cell["inst"]: cell for cell in cells}
    seen = set()
    for cell in header["scan_cells"]:
        mine = by_path.get(cell["inst"])
        if mine is None:
            problems.append(f"scan cell {cell['inst']} is on no traced chain")
            continue
        seen.add(cell["inst"])
        for key in ("position", "invert_in", "invert_out"):
            if mine[key] != cell[key]:
                problems.append(f"scan cell {cell['inst']}: {key} {cell[key]}, traced {mine[key]}")
        if index_map.get(cell["chain"]) != mine["chain"]:
            problems.append(f"scan cell {cell['inst']}: chain {cell['chain']} differs from the traced one")
    missing = len(by_path) - len(seen)
    if missing:
        problems.append(f"{missing} traced scan cells are not in the header")
    return problems


def port_list(module):
    """Port bits of a module by direction, in port order."""
    bits = {"input": [], "output": []}
    for port in module.ports:
        way = module.directions.get(port)
        if way in bits:
            bits[way] += module.bits(port)
    return bits


# ======================================================================
# Memories
# ======================================================================

def memory_models(paths):
    """Read output and array of each SRAM model."""
    models = {}
    for path in paths:
        text = Path(path).read_text()
        module = re.search(r"\bmodule\s+(\w+)", text)
        output = re.search(r"\boutput\s+logic\s*\[(\d+):0\]\s*(\w+)", text)
        array = re.search(r"\blogic\s*\[(\d+):0\]\s*(\w+)\s*\[0:(\d+)\]", text)
        if not (module and output and array):
            fail(f"{path}: no read output or array found")
        models[module.group(1)] = {"output": output.group(2), "width": int(output.group(1)) + 1,
                                   "array": array.group(2), "rows": int(array.group(3)) + 1}
    return models


# ======================================================================
# Simulation copies
# ======================================================================

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.M | re.S)
MODULE = re.compile(r"^module\s+(\w+)\s*(\(.*?\);)(.*?)^endmodule", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
PIN = re.compile(r"\.\s*(\w+)\s*\(")


def pin_spans(text):
    """Start and end of each pin's connection in an instance's pin list."""
    spans = {}
    position = 0
    while True:
        match = PIN.search(text, position)
        if not match:
            return spans
        depth = 1
        index = match.end()
        while depth:
            char = text[index]
            if char == "\\":
                while not text[index].isspace():
                    index += 1
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        spans[match.group(1)] = (match.end(), index - 1)
        position = index


def bit_text(bit, module):
    """Verilog text of a bit from the netlist parser."""
    if not bit.startswith("\\"):
        return bit
    match = re.fullmatch(r"(\\.*)\[(\d+)\]", bit)
    if match and match.group(1) in module.ranges:
        return f"{match.group(1)} [{match.group(2)}]"
    return f"{bit} "


class Fault:
    def __init__(self, number, site, value, claim, pattern):
        self.number = number
        self.site = site
        self.value = value
        self.claim = claim
        self.pattern = pattern
        self.module = None
        self.instance = None
        self.pin = None
        self.bit = None
        self.place = None
        self.output = False


def locate_faults(netlist, faults, places):
    """Module, instance, pin and place of each fault site."""
    blocks = {plain(name): name for name, (cell, _) in netlist.top.instances.items()
              if cell in netlist.design.modules}
    top_names = {plain(name): name for name in netlist.top.instances}
    for fault in faults:
        parts = fault.site.split("/")
        pin = parts[-1]
        if len(parts) == 3 and parts[0] in blocks:
            block = blocks[parts[0]]
            module = netlist.design.modules[netlist.top.instances[block][0]]
            names = {plain(name): name for name in module.instances}
            instance = names.get(parts[1])
            fault.place = places[block]
        elif len(parts) == 2:
            module = netlist.top
            instance = top_names.get(parts[0])
            fault.place = 0
        else:
            fail(f"fault site {fault.site} is not an instance pin of {netlist.top.name}")
        if instance is None:
            fail(f"fault site {fault.site}: no such instance")
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
        cell, pins = module.instances[instance]
        if not match or match.group(1) not in pins:
            fail(f"fault site {fault.site}: {cell} has no connected pin {pin}")
        fault.module = module.name
        fault.instance = instance
        fault.pin = match.group(1)
        width = len(pins[fault.pin])
        fault.bit = None if match.group(2) is None else width - 1 - int(match.group(2))
        if fault.bit is not None and not 0 <= fault.bit < width:
            fail(f"fault site {fault.site}: bit out of range")
        fault.output = fault.pin in netlist.design.outputs[cell]


def simulation_copy(netlist, sources, out_dir, faults):
    """Netlist copies in which patsim::fault selects each fault in turn."""
    modules = netlist.design.modules
    top = netlist.top
    places = {}
    for name, (cell, _) in top.instances.items():
        if cell in modules:
            places[name] = len(places) + 1
    locate_faults(netlist, faults, places)
    by_instance = {}
    for fault in faults:
        by_instance.setdefault((fault.module, fault.instance), []).append(fault)

    outputs = []
    for source in sources:
        text = Path(source).read_text()
        pieces = []
        position = 0
        for module_match in MODULE.finditer(text):
            name = module_match.group(1)
            if name not in modules:
                continue
            module = modules[name]
            pieces.append(text[position:module_match.start(2)])
            pieces.append("#(parameter int PATSIM_PLACE = 0) ")
            body = module_match.group(3)
            pieces.append(text[module_match.start(2):module_match.start(3)])
            extra = []
            cursor = 0
            for statement in STATEMENT.finditer(body):
                cell, instance, pin_text = statement.groups()
                if cell in KEYWORDS or (name, instance) not in by_instance:
                    continue
                changes = {}
                for fault in by_instance[(name, instance)]:
                    condition = f"(patsim::fault == {fault.number} && PATSIM_PLACE == {fault.place})"
                    bits = module.instances[instance][1][fault.pin]
                    chosen = fault.bit or 0
                    if fault.output:
                        # The cell drives a wire of its own, and the old
                        # net takes either that wire or the stuck value.
                        wire = f"patsim_fault_{fault.number}"
                        target = bit_text(bits[chosen], module)
                        extra.append(f"wire {wire};\nassign {target} = {condition} ? 1'b{fault.value} : {wire};")
                        parts = [bit_text(bit, module) for bit in bits]
                        parts[chosen] = wire
                        replacement = "{" + ", ".join(parts) + "}" if len(bits) > 1 else wire
                        if fault.pin in changes:
                            fail(f"two sampled faults on output {fault.site}")
                        changes[fault.pin] = lambda expr, replacement=replacement: replacement
                    else:
                        parts = changes.get(fault.pin) or [bit_text(bit, module) for bit in bits]
                        parts[chosen] = f"({condition} ? 1'b{fault.value} : {parts[chosen]})"
                        changes[fault.pin] = parts
                spans = pin_spans(pin_text)
                missing = set(changes) - set(spans)
                if missing:
                    fail(f"{name}: {instance} has no pin {sorted(missing)[0]}")
                rewritten = []
                last = 0
                for pin, (begin, finish) in sorted(spans.items(), key=lambda item: item[1]):
                    if pin in changes:
                        change = changes[pin]
                        rewritten.append(pin_text[last:begin])
                        if callable(change):
                            rewritten.append(change(pin_text[begin:finish].strip()))
                        else:
                            rewritten.append("{" + ", ".join(change) + "}" if len(change) > 1 else change[0])
                        last = finish
                rewritten.append(pin_text[last:])
                pieces.append(body[cursor:statement.start(3)])
                pieces.append("".join(rewritten))
                cursor = statement.end(3)
            pieces.append(body[cursor:])
            pieces.append("\n".join(extra) + "\n" if extra else "")
            position = module_match.end(3)
        pieces.append(text[position:])
        copy = "".join(pieces)
        for block, place in places.items():
            cell = top.instances[block][0]
            pattern = re.compile(rf"^([ \t]*{re.escape(cell)})([ \t]+{re.escape(block)}[ \t]*\()", re.M)
            copy, replaced = pattern.subn(rf"\1 #(.PATSIM_PLACE({place}))\2", copy)
            if replaced > 1:
                fail(f"{block} is placed {replaced} times")
        output = Path(out_dir) / Path(source).name
        output.write_text(copy)
        outputs.append(str(output))
    return outputs


PACKAGE = """package patsim;
  int fault = -1;
endpackage
"""


# ======================================================================
# Bench harness and data
# ======================================================================

def hex_bits(bits):
    """Hex of a bit list or array, bit 0 last."""
    bits = numpy.asarray(bits, dtype=numpy.uint8)
    if not len(bits):
        return "0"
    padded = numpy.zeros((len(bits) + 7) // 8 * 8, dtype=numpy.uint8)
    padded[len(padded) - len(bits):] = bits[::-1]
    return numpy.packbits(padded).tobytes().hex()


def port_harness(top, inputs, outputs, controls, constraints):
    """Wires and instance of the level, with pi_value and po_seen."""
    input_index = {name: index for index, name in enumerate(inputs)}
    output_index = {name: index for index, name in enumerate(outputs)}
    all_bits = {bit for port in top.ports for bit in top.bits(port)}
    for bit in list(inputs) + list(outputs):
        if bit not in all_bits:
            fail(f"pattern port {bit} is no port of {top.name}")
    lines = []
    connections = []
    assigns = []
    for port in top.ports:
        way = top.directions.get(port)
        width = len(top.bits(port))
        wire = f"port_{port}"
        lines.append(f"wire [{width - 1}:0] {wire};")
        connections.append(f"    .{port}({wire})")
        for offset, bit in enumerate(reversed(top.bits(port))):
            target = f"{wire}[{offset}]"
            if way == "output":
                if bit in output_index:
                    assigns.append(f"assign po_seen[{output_index[bit]}] = {target};")
            elif port in controls:
                assigns.append(f"assign {target} = {controls[port]};")
            elif bit in input_index:
                assigns.append(f"assign {target} = pi_value[{input_index[bit]}];")
            elif bit in constraints or port in constraints:
                value = constraints.get(bit, constraints.get(port))
                assigns.append(f"assign {target} = 1'b{value};")
            else:
                assigns.append(f"assign {target} = 1'bx;")
    if not outputs:
        assigns.append("assign po_seen = 'x;")
    return lines + ["", f"{top.name} dut (", ",\n".join(connections), ");", ""] + assigns + [""]


def segments(cells, length):
    """Scan cells cut into pieces of at most length cells along each chain.

    Returns the head of each piece and, for every cell, its piece, the
    shift after which it holds its state, and the parity from the head's
    SI to its state."""
    chains = {}
    for index, cell in enumerate(cells):
        chains.setdefault(cell["chain"], {})[cell["position"]] = index
    heads = []
    places = numpy.zeros((3, len(cells)), dtype=numpy.int64)
    for chain in sorted(chains):
        positions = chains[chain]
        for start in range(0, len(positions), length):
            head = positions[start]
            heads.append(head)
            for position in range(start, min(start + length, len(positions))):
                index = positions[position]
                parity = cells[index]["invert_in"] ^ cells[head]["invert_in"]
                places[:, index] = (len(heads) - 1, length - 1 - (position - start), parity)
    return heads, places


def load_stream(load, places, heads, length):
    """Values forced on each piece's head, one row a shift."""
    stream = numpy.zeros((length, len(heads)), dtype=numpy.uint8)
    stream[places[1], places[0]] = load ^ places[2]
    return stream


def harness_text(netlist, header, cells, heads, length, memories):
    lines = [f"localparam int CELLS    = {len(cells)};",
             f"localparam int INPUTS   = {max(len(header['inputs']), 1)};",
             f"localparam int OUTPUTS  = {max(len(header['outputs']), 1)};",
             f"localparam int SEGMENTS = {len(heads)};",
             f"localparam int SHIFTS   = {length};", "",
             "logic [INPUTS-1:0]   pi_value;",
             "wire  [OUTPUTS-1:0]  po_seen;",
             "logic [SEGMENTS-1:0] head_value;", ""]
    controls = {"clk_core": "clk_core", "clk_reg": "clk_reg", "scan_en": "scan_enable", "test_mode": "test_mode"}
    lines += port_harness(netlist.top, header["inputs"], header["outputs"], controls, {})

    # Scan cells
    lines.append("task automatic sample_cells(output logic [CELLS-1:0] seen);")
    for index, cell in enumerate(cells):
        lines.append(f"  seen[{index}] = !dut.{cell['ref']}.QN;")
    lines += ["endtask", "", "task automatic hold_heads();"]
    for piece, head in enumerate(heads):
        lines.append(f"  force dut.{cells[head]['ref']}.SI = head_value[{piece}];")
    lines += ["endtask", "", "task automatic free_heads();"]
    for head in heads:
        lines.append(f"  release dut.{cells[head]['ref']}.SI;")
    lines += ["endtask", ""]

    # Memories
    lines.append("task automatic scramble_memories();")
    for ref, model in memories:
        words = (model["width"] + 31) // 32
        value = "{" + ", ".join(["$urandom"] * words) + "}"
        lines.append(f"  dut.{ref}.{model['output']} = {value};")
        lines.append(f"  for (int row = 0; row < {model['rows']}; row++) "
                     f"dut.{ref}.{model['array']}[row] = {value};")
    lines += ["endtask", "", f"localparam int MEMORIES = {len(memories)};", ""]
    return "\n".join(lines) + "\n"


def level_cells(netlist, header):
    """Header scan cells with their bench references, after the header check."""
    chains, cells = scan_cells(netlist)
    problems = compare_header(header, chains, cells)
    if problems:
        for problem in problems[:ERROR_LIMIT]:
            print(f"patterns: {problem}")
        fail(f"{len(problems)} differences between the header and the traced chains")
    references = {path: ref for path, ref, cell, _, _, _ in netlist.instances()
                  if cell.startswith("SDF")}
    return chains, [dict(cell, ref=references[cell["inst"]]) for cell in header["scan_cells"]]


def fill(value, generator):
    """Bits of a 0/1/X string, each X drawn from generator in order."""
    codes = numpy.frombuffer(value.encode(), dtype=numpy.uint8)
    bits = (codes == ord("1")).astype(numpy.uint8)
    for position in numpy.flatnonzero(codes == ord("X")):
        bits[position] = generator.getrandbits(1)
    return bits


def care_bits(value):
    codes = numpy.frombuffer(value.encode(), dtype=numpy.uint8)
    return (codes == ord("1")).astype(numpy.uint8), (codes != ord("X")).astype(numpy.uint8)


def controls(header, pattern, inputs):
    """scan_en and test_mode of a capture, and any break of the protocol."""
    constraints = header.get("constraints", {})
    problems = []

    def value(port):
        if port in inputs:
            return pattern["pi"][inputs[port]]
        return str(constraints[port]) if port in constraints else None

    scan_enable = value("scan_en") or "0"
    test_mode = pattern.get("test_mode")
    if test_mode is None and value("test_mode") in ("0", "1"):
        test_mode = int(value("test_mode"))
    if value("test_mode") not in (None, "X") and test_mode is not None and value("test_mode") != str(test_mode):
        problems.append(f"pattern {pattern['id']}: test_mode {test_mode} but pi {value('test_mode')}")
    if pattern["pulses"] and scan_enable != "0":
        problems.append(f"pattern {pattern['id']}: capture with scan_en {scan_enable}")
    if scan_enable not in ("0", "1"):
        problems.append(f"pattern {pattern['id']}: scan_en unknown")
    for clock in ("clk_core", "clk_reg"):
        if value(clock) not in (None, "0", "X"):
            problems.append(f"pattern {pattern['id']}: {clock} at {value(clock)} before the capture")
    if pattern["pulses"] and pattern.get("clock") not in ("clk_core", "clk_reg"):
        problems.append(f"pattern {pattern['id']}: {pattern['pulses']} pulses of no clock")
    return int(scan_enable == "1"), TEST_MODE_CODES[test_mode], problems


def pattern_record(index, pattern, header, inputs, seed, places, heads, length, fault=-1):
    """Lines of one pattern in the bench's data file."""
    generator = random.Random(f"{seed}/{pattern['id']}")
    load = fill(pattern["load"], generator)
    pi_value = fill(pattern["pi"], generator)
    unload, unload_care = care_bits(pattern["unload"])
    po, po_care = care_bits(pattern["po"])
    scan_enable, test_mode, _ = controls(header, pattern, inputs)
    stream = load_stream(load, places, heads, length)
    return ([f"{index} {pattern['pulses']} {CLOCK_CODES[pattern.get('clock')]} {test_mode} {scan_enable} {fault}",
             hex_bits(load)] + [hex_bits(values) for values in stream] +
            [hex_bits(unload), hex_bits(unload_care), hex_bits(pi_value), hex_bits(po), hex_bits(po_care)])


def bench_command(arguments):
    header, patterns = read_patterns(arguments.patterns)
    check_md5(header, arguments)
    netlist = Netlist(arguments.netlist, arguments.block, arguments.models, arguments.top)
    chains, cells = level_cells(netlist, header)
    models = memory_models(arguments.memories)
    memories = [(ref, models[cell]) for _, ref, cell, _, _, _ in netlist.instances() if cell in models]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    faults = []
    if arguments.fault_sample:
        for line in Path(arguments.fault_sample).read_text().splitlines():
            number, site, value, claim, pattern = line.split()
            if claim == "DT":
                faults.append(Fault(int(number), site, value, claim, pattern))
    if faults:
        copies = simulation_copy(netlist, arguments.netlist + arguments.block, out, faults)
        (out / "netlists.f").write_text("\n".join(copies) + "\n")
    length = arguments.segment
    heads, places = segments(cells, length)
    (out / "patsim_pkg.sv").write_text(PACKAGE)
    (out / "harness.svh").write_text(harness_text(netlist, header, cells, heads, length, memories))

    inputs = {name: index for index, name in enumerate(header["inputs"])}
    by_id = {str(pattern["id"]): (index, pattern) for index, pattern in enumerate(patterns)}
    if faults:
        runs = []
        for fault in faults:
            if fault.pattern not in by_id:
                fail(f"fault {fault.site} claims pattern {fault.pattern}, which the set lacks")
            runs.append((by_id[fault.pattern], fault.number))
        # Each claimed pattern also runs without a fault, so that a
        # detection cannot come from a pattern that fails anyway.
        for identifier in sorted({fault.pattern for fault in faults}, key=str):
            runs.append((by_id[identifier], -1))
    else:
        runs = [((index, pattern), -1) for index, pattern in
                select_patterns(patterns, arguments.only, arguments.groups)]
    shards = max(1, min(arguments.shards, len(runs)))
    for shard in range(shards):
        chosen = runs[shard::shards]
        with open(out / f"patterns_{shard}.dat", "w") as data:
            data.write(f"{len(chosen)}\n")
            for (index, pattern), fault in chosen:
                data.write("\n".join(pattern_record(index, pattern, header, inputs, arguments.seed, places,
                                                    heads, length, fault)) + "\n")
    (out / "compile.dat").write_text("0\n")
    protocol = [problem for _, pattern in select_patterns(patterns, arguments.only, arguments.groups)
                for problem in controls(header, pattern, inputs)[2]]
    ran = {}
    for (_, pattern), _ in runs:
        ran[pattern.get("group")] = ran.get(pattern.get("group"), 0) + 1
    index = {"protocol": protocol, "ran": ran,"patterns": [pattern["id"] for pattern in patterns],
             "groups": [pattern.get("group") for pattern in patterns],
             "cells": [cell["inst"] for cell in cells],
             "outputs": header["outputs"],
             "faults": {fault.number: [fault.site, fault.value, fault.claim, fault.pattern] for fault in faults},
             "runs": len(runs), "shards": shards}
    (out / "index.json").write_text(json.dumps(index))
    print(f"patterns: {len(runs)} runs of {len(patterns)} patterns in {shards} shards, {len(cells)} scan "
          f"cells in {len(chains)} chains loaded as {len(heads)} pieces, {len(memories)} memories, "
          f"{len(header['inputs'])} inputs, {len(header['outputs'])} outputs"
          + (f", {len(faults)} faults" if faults else ""))


def check_md5(header, arguments):
    expected = header.get("netlist_md5")
    if not expected or arguments.skip_md5:
        return
    listed = list(expected.values()) if isinstance(expected, dict) else \
        (expected if isinstance(expected, list) else [expected])
    for path in arguments.source:
        if md5(path) not in listed:
            fail(f"netlist {path} is not the one the patterns were made for (md5 differs)")


def select_patterns(patterns, only, groups=None):
    if groups:
        wanted = set(groups.split(","))
        return [(index, pattern) for index, pattern in enumerate(patterns) if pattern.get("group") in wanted]
    if not only:
        return list(enumerate(patterns))
    wanted = set(only.split(","))
    chosen = [(index, pattern) for index, pattern in enumerate(patterns) if str(pattern["id"]) in wanted]
    if len(chosen) != len(wanted):
        fail(f"patterns {','.join(sorted(wanted))} not all found")
    return chosen


# ======================================================================
# Verdict
# ======================================================================

DONE = re.compile(r"^PATSIM DONE patterns (\d+) compared (\d+) po (\d+) unload (\d+) "
                  r"mismatches (\d+) load_errors (\d+)", re.M)


def read_logs(paths):
    """Joined text of the shard logs, or None when one did not finish."""
    texts = []
    for path in paths:
        text = Path(path).read_text(errors="replace") if Path(path).exists() else ""
        if not DONE.search(text):
            errors = [line for line in text.splitlines() if re.match(r"(ERROR|FATAL|error|.*: error)", line)]
            for line in errors[:10]:
                print(line)
            print(f"patterns: {path} has no PATSIM DONE line")
            return None
        texts.append(text)
    return "\n".join(texts)


def verdict_command(arguments):
    """PASS or FAIL line from the bench logs."""
    index = json.loads(Path(arguments.index).read_text())
    text = read_logs(arguments.log)
    name = arguments.check
    if text is None:
        print(f"{name}: FAIL, the bench did not finish{arguments.note}")
        return 1
    totals = [0] * 6
    for match in DONE.finditer(text):
        totals = [total + int(value) for total, value in zip(totals, match.groups())]
    patterns, compared, po_bits, unload_bits, mismatches, load_errors = totals
    details = []
    for match in re.finditer(r"^MISMATCH (\d+) (po|unload) (\d+) expected (\S) seen (\S)", text, re.M):
        pattern, kind, bit, expected, seen = match.groups()
        pattern = int(pattern)
        where = index["outputs"][int(bit)] if kind == "po" else index["cells"][int(bit)]
        details.append(f"  pattern {index['patterns'][pattern]} ({index['groups'][pattern]}) {kind} "
                       f"{where}: expected {expected}, seen {seen}")
    for match in re.finditer(r"^LOAD (\d+) (\d+)", text, re.M):
        details.append(f"  pattern {index['patterns'][int(match.group(1))]}: load of "
                       f"{index['cells'][int(match.group(2))]} did not take")
    groups = index["ran"]
    figures = (f"{patterns} patterns (" + ", ".join(f"{group} {count}" for group, count in groups.items())
               + f"), {compared} bits compared ({po_bits} po, {unload_bits} unload), {mismatches} mismatches")
    if load_errors:
        figures += f", {load_errors} scan cells not loaded"
    short = patterns != len(index["patterns"]) and not arguments.sample
    if index["protocol"]:
        figures += f", {len(index['protocol'])} patterns against the protocol"
        details = [f"  {problem}" for problem in index["protocol"]] + details
    if mismatches or load_errors or short or compared == 0 or index["protocol"]:
        for line in details[:ERROR_LIMIT]:
            print(line)
        if short:
            figures += f", {len(index['patterns'])} in the set"
        print(f"{name}: FAIL {figures}{arguments.note}")
        return 1
    print(f"{name}: PASS {figures}{arguments.note}")
    return 0


# ======================================================================
# Serial bench from the STIL file
# ======================================================================

def serial_sample(path, count):
    """The chain pattern, one pattern of each capture group, then more
    capture patterns up to count."""
    chosen = []
    groups = set()
    others = []
    with open(path) as patterns:
        patterns.readline()
        for line in patterns:
            pattern = json.loads(line)
            group = pattern.get("group")
            if not pattern["pulses"]:
                if not any(item[1] == group for item in chosen):
                    chosen.append((pattern["id"], group))
            elif group not in groups:
                groups.add(group)
                chosen.append((pattern["id"], group))
            elif len(others) < count:
                others.append((pattern["id"], group))
    captures = sum(1 for _, group in chosen if group not in ("chain",))
    chosen += others[:max(0, count - captures)]
    return [str(identifier) for identifier, _ in chosen]


def serial_command(arguments):
    import stil as stil_module

    stil = stil_module.Parser(arguments.stil).read()
    netlist = Netlist(arguments.netlist, arguments.block, arguments.models, arguments.top)
    models = memory_models(arguments.memories)
    memories = [(ref, models[cell]) for _, ref, cell, _, _, _ in netlist.instances() if cell in models]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    chosen = arguments.only.split(",") if arguments.only else serial_sample(arguments.patterns, arguments.count)
    player = stil_module.cycles(stil, chosen)
    period, drive, strobe, rise, fall = stil_module.timing_of(stil)
    inputs = [name for name, (way, _) in stil["signals"].items() if way == "In"]
    outputs = [name for name, (way, _) in stil["signals"].items() if way == "Out"]

    faults = []
    if arguments.fault_sample:
        for line in Path(arguments.fault_sample).read_text().splitlines():
            number, site, value, claim, pattern = line.split()
            if claim == "DI":
                faults.append(Fault(int(number), site, value, claim, pattern))
        copies = simulation_copy(netlist, arguments.netlist + arguments.block, out, faults)
        (out / "netlists.f").write_text("\n".join(copies) + "\n")
    (out / "patsim_pkg.sv").write_text(PACKAGE)

    lines = [f"localparam int INS  = {len(inputs)};", f"localparam int OUTS = {len(outputs)};", "",
             "logic [INS-1:0]  in_value;", "wire  [OUTS-1:0] out_seen;", ""]
    lines += port_harness(netlist.top, inputs, outputs, {}, {})
    lines = [line.replace("pi_value", "in_value").replace("po_seen", "out_seen") for line in lines]
    lines.append("task automatic scramble_memories();")
    for ref, model in memories:
        words = (model["width"] + 31) // 32
        value = "{" + ", ".join(["$urandom"] * words) + "}"
        lines.append(f"  dut.{ref}.{model['output']} = {value};")
        lines.append(f"  for (int row = 0; row < {model['rows']}; row++) "
                     f"dut.{ref}.{model['array']}[row] = {value};")
    lines += ["endtask", ""]
    (out / "harness.svh").write_text("\n".join(lines) + "\n")

    # Cycles. An input marked N in a capture takes the random value that
    # the direct-load bench gives the same pattern, and the SRAMs take the
    # same contents, so that the two benches see one capture.
    positions = {}
    with open(arguments.patterns) as patterns:
        patterns.readline()
        for number, line in enumerate(patterns):
            positions[str(json.loads(line)["id"])] = number
    calls = sorted(player.calls)
    starts = {start: label for start, _, name, label in calls if name.startswith("capture")}
    generator = random.Random(f"{arguments.seed}/serial")
    fills = {}
    resolved = {}
    runs = [-1] + [fault.number for fault in faults]
    shards = max(1, min(arguments.shards, len(runs)))
    for shard in range(shards):
        chosen_runs = runs[shard::shards]
        (out / f"runs_{shard}.dat").write_text(f"{len(chosen_runs)} {' '.join(map(str, chosen_runs))}\n")
    (out / "compile.dat").write_text("0\n")
    with open(out / "cycles.dat", "w") as data:
        data.write(f"{len(player.cycles)} {period} {drive} {strobe} {rise} {fall}\n")
        for number, (_, cycle, call, assigned, label) in enumerate(player.cycles):
            identifier = (label or "")[len("pattern_"):]
            source = generator
            if call and call.startswith("capture"):
                source = fills.setdefault(identifier, random.Random(f"{arguments.seed}/{identifier}"))
            values = []
            pulses = []
            for name in inputs:
                char = cycle[name]
                if char == "N":
                    if name in assigned or name not in resolved:
                        resolved[name] = source.getrandbits(1)
                    values.append(resolved[name])
                else:
                    values.append(int(char == "1"))
                pulses.append(int(char == "P"))
            expect = [int(cycle[name] == "H") for name in outputs]
            care = [int(cycle[name] in "LH") for name in outputs]
            scramble = positions[starts[number][len("pattern_"):]] + 1 if number in starts else 0
            data.write(f"{scramble} {hex_bits(values)} {hex_bits(pulses)} "
                       f"{hex_bits(expect)} {hex_bits(care)}\n")

    chains = {chain["ScanOut"]: chain["cells"] for chain in stil["chains"].values()}
    index = {"outputs": outputs, "calls": calls, "chains": chains, "patterns": chosen,
             "faults": {fault.number: [fault.site, fault.value, fault.claim, fault.pattern] for fault in faults}}
    (out / "index.json").write_text(json.dumps(index))
    print(f"patterns: serial run of patterns {', '.join(chosen)}: {len(player.cycles)} cycles, "
          f"{len(inputs)} inputs, {len(outputs)} outputs, {len(memories)} memories"
          + (f", {len(faults)} faults" if faults else ""))


SERIAL_DONE = re.compile(r"^SERIAL DONE runs (\d+) cycles (\d+) compared (\d+) mismatches (\d+)", re.M)


def serial_verdict_command(arguments):
    index = json.loads(Path(arguments.index).read_text())
    text = Path(arguments.log).read_text(errors="replace") if Path(arguments.log).exists() else ""
    done = SERIAL_DONE.search(text)
    if done and int(done.group(1)) == 0:
        done = None
    if not done:
        print(f"{arguments.check}: FAIL, the serial bench did not finish{arguments.note}")
        return 1
    runs, cycles, compared, mismatches = map(int, done.groups())
    details = []
    for match in re.finditer(r"^MISMATCH (\d+) (\d+) expected (\S) seen (\S)", text, re.M):
        cycle, output, expected, seen = map(str, match.groups())
        cycle, output = int(cycle), int(output)
        name = index["outputs"][output]
        where = f"cycle {cycle}"
        for start, end, call, label in index["calls"]:
            if start <= cycle < end:
                where = f"{label} {call} cycle {cycle - start}"
                cells = index["chains"].get(name)
                if call == "load_unload" and cells and 1 <= cycle - start <= len(cells):
                    where += f", cell {cells[len(cells) - (cycle - start)]}"
        details.append(f"  {where}: {name} expected {expected}, seen {seen}")
    shifts = sum(1 for _, _, call, _ in index["calls"] if call == "load_unload")
    figures = (f"patterns {', '.join(index['patterns'])} serially, {shifts} loads and unloads, {cycles} cycles, "
               f"{compared} bits compared, {mismatches} mismatches")
    if mismatches or compared == 0:
        for line in details[:ERROR_LIMIT]:
            print(line)
        print(f"{arguments.check}: FAIL {figures}{arguments.note}")
        return 1
    print(f"{arguments.check}: PASS {figures}{arguments.note}")
    return 0


# ======================================================================
# Fault samples
# ======================================================================

def sample_command(arguments):
    """Random sample of the faults claimed DT and DI, and planted ones."""
    claimed = {"DT": [], "DI": []}
    with open(arguments.faults) as faults:
        for number, line in enumerate(faults):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 6 or fields[1] not in ("0", "1"):
                fail(f"{arguments.faults}: line {number + 1} unparsed: {line.strip()}")
            if fields[2] in claimed:
                claimed[fields[2]].append((fields[0], fields[1], fields[2], fields[5]))
    generator = random.Random(arguments.seed)
    chosen = []
    for claim, count in (("DT", arguments.dt), ("DI", arguments.di)):
        if len(claimed[claim]) < count:
            fail(f"only {len(claimed[claim])} faults claimed {claim}, {count} wanted")
        chosen += generator.sample(claimed[claim], count)
    for path in arguments.plant:
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                chosen.append((fields[0], fields[1], fields[2], fields[5]))
    with open(arguments.out, "w") as sample:
        for number, (site, value, claim, pattern) in enumerate(chosen):
            sample.write(f"{number} {site} {value} {claim} {pattern}\n")
    print(f"patterns: {len(chosen)} faults sampled from {arguments.faults} "
          f"({sum(len(items) for items in claimed.values())} claimed DT or DI)")


def fault_verdict_command(arguments):
    """Detected over sampled, from the direct-load and serial fault runs."""
    sample = {}
    for line in Path(arguments.sample).read_text().splitlines():
        number, site, value, claim, pattern = line.split()
        sample[int(number)] = (site, value, claim, pattern)
    results = {}
    good_failures = 0
    finished = True
    for path in arguments.log:
        text = Path(path).read_text(errors="replace") if Path(path).exists() else ""
        if not re.search(r"^(PATSIM|SERIAL) DONE", text, re.M):
            print(f"patterns: {path} has no closing line")
            finished = False
        for match in re.finditer(r"^FAULTRUN (-?\d+) pattern (\S+) detections (\d+) unknown (\d+)", text, re.M):
            number, _, detections, unknowns = match.groups()
            if int(number) < 0:
                good_failures += int(detections) + int(unknowns)
            else:
                results[int(number)] = (int(detections), int(unknowns))
    missing = [number for number in sample if number not in results]
    undetected = [number for number, (detections, _) in results.items() if detections == 0]
    for number in (undetected + missing)[:ERROR_LIMIT]:
        site, value, claim, pattern = sample[number]
        state = "not run" if number in missing else f"not detected ({results[number][1]} unknown bits)"
        print(f"  {site} stuck-at-{value}, claimed {claim} by pattern {pattern}: {state}")
    counts = {claim: [0, 0] for claim in ("DT", "DI")}
    for number, (site, value, claim, pattern) in sample.items():
        counts[claim][1] += 1
        if number in results and results[number][0]:
            counts[claim][0] += 1
    figures = ", ".join(f"{claim} {found} of {total} detected" for claim, (found, total) in counts.items())
    if good_failures:
        figures += f", {good_failures} mismatches without a fault"
    ok = finished and not missing and not undetected and not good_failures
    print(f"{arguments.check}: {'PASS' if ok else 'FAIL'} {figures}{arguments.note}")
    return 0 if ok else 1


# ======================================================================
# Development patterns
# ======================================================================

def dev_command(arguments):
    """Pattern file of random loads for bench development."""
    netlist = Netlist(arguments.netlist, arguments.block, arguments.models, arguments.top)
    chains, cells = scan_cells(netlist)
    ports = port_list(netlist.top)
    inputs = ports["input"]
    outputs = ports["output"]
    has_test_mode = "test_mode" in netlist.top.directions
    header = {"set": arguments.set, "top": arguments.top, "netlists": arguments.source,
              "netlist_md5": [md5(path) for path in arguments.source],
              "inputs": inputs, "outputs": outputs,
              "clocks": [port for port in ("clk_core", "clk_reg") if port in netlist.top.directions],
              "constraints": {"scan_en": 0},
              "scan_cells": cells, "chains": [dict(chain) for chain in chains],
              "non_scan_flops": [], "macros": [], "pulse_period_ns": 10}
    for chain in header["chains"]:
        del chain["inversions"]
    generator = random.Random(arguments.seed)
    count = len(cells)

    def inputs_of(scan_enable, test_mode):
        values = []
        for bit in inputs:
            name = gate_netlist.port_bit(bit)[0]
            if name in ("clk_core", "clk_reg"):
                values.append("0")
            elif name == "scan_en":
                values.append(scan_enable)
            elif name == "test_mode":
                values.append(str(test_mode))
            elif name == "scan_in":
                values.append("X")
            else:
                values.append(generator.choice("01X"))
        return "".join(values)

    flush = "".join("0011"[position % 4] for position in range(count))
    patterns = [{"id": 0, "group": "chain", "clock": None, "pulses": 0, "test_mode": 1 if has_test_mode else None,
                 "pi": inputs_of("1", 1), "load": flush, "po": "X" * len(outputs), "unload": flush}]
    groups = ["capture", "ramseq", "tm0"] if has_test_mode else ["capture", "ramseq"]
    for number in range(1, arguments.count + 1):
        group = groups[number % len(groups)]
        pulses = generator.randint(2, 3) if group == "ramseq" else 1
        clock = "clk_core" if group == "ramseq" else generator.choice(header["clocks"])
        test_mode = (0 if group == "tm0" else 1) if has_test_mode else None
        patterns.append({"id": number, "group": group, "clock": clock, "pulses": pulses, "test_mode": test_mode,
                         "pi": inputs_of("0", test_mode), "load": "".join(generator.choice("01") for _ in cells),
                         "po": "X" * len(outputs), "unload": "X" * count})
    write_patterns(arguments.out, header, patterns)
    print(f"patterns: {len(patterns)} development patterns, {count} scan cells in {len(chains)} chains")


def record_command(arguments):
    """Pattern file whose expected bits are the values a bench run saw."""
    header, patterns = read_patterns(arguments.patterns)
    index = json.loads(Path(arguments.index).read_text())
    position = {cell["inst"]: number for number, cell in enumerate(header["scan_cells"])}
    header_of_state = [position[name] for name in index["cells"]]
    seen = {}
    for line in Path(arguments.log).read_text().splitlines():
        match = re.match(r"^SEEN (\d+) (po|unload) (\S+)", line)
        if match:
            seen[(int(match.group(1)), match.group(2))] = match.group(3).upper()[::-1]
    recorded = 0
    for number, pattern in enumerate(patterns):
        for kind in ("po", "unload") if pattern["pulses"] else ("unload",):
            bits = seen.get((number, kind))
            if bits is None:
                fail(f"no {kind} recorded for pattern {pattern['id']}")
            width = len(pattern[kind])
            expected = ["X"] * width
            for bit in range(width):
                target = header_of_state[bit] if kind == "unload" else bit
                expected[target] = bits[bit] if bits[bit] in "01" else "X"
            pattern[kind] = "".join(expected)
            recorded += width - pattern[kind].count("X")
    write_patterns(arguments.out, header, patterns)
    print(f"patterns: {recorded} expected bits recorded over {len(patterns)} patterns")


# ======================================================================
# Command line
# ======================================================================

def level_arguments(parser):
    parser.add_argument("--netlist", nargs="+", required=True, help="prepared netlist of the level")
    parser.add_argument("--block", nargs="*", default=[], help="prepared netlist of a block")
    parser.add_argument("--source", nargs="*", default=[], help="netlists as routed, for the checksum")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)


def main():
    parser = argparse.ArgumentParser(description="gate-level checks of pattern sets")
    commands = parser.add_subparsers(dest="command", required=True)

    bench = commands.add_parser("bench", help="harness and data of a pattern set")
    level_arguments(bench)
    bench.add_argument("--patterns", required=True)
    bench.add_argument("--memories", nargs="+", required=True, help="SRAM models")
    bench.add_argument("--out", required=True)
    bench.add_argument("--seed", default="1")
    bench.add_argument("--only", help="pattern ids, comma separated")
    bench.add_argument("--groups", help="pattern groups, comma separated")
    bench.add_argument("--fault-sample", help="sampled faults to inject, one run each")
    bench.add_argument("--shards", type=int, default=1, help="data files for parallel runs")
    bench.add_argument("--segment", type=int, default=64, help="longest piece of a chain loaded by shifting")
    bench.add_argument("--skip-md5", action="store_true")

    verdict = commands.add_parser("verdict", help="PASS or FAIL from a bench log")
    verdict.add_argument("--log", nargs="+", required=True)
    verdict.add_argument("--sample", action="store_true", help="a chosen part of the set ran")
    verdict.add_argument("--index", required=True)
    verdict.add_argument("--check", required=True)
    verdict.add_argument("--note", default="")

    dev = commands.add_parser("dev", help="development patterns of random loads")
    level_arguments(dev)
    dev.add_argument("--set", required=True)
    dev.add_argument("--count", type=int, default=20)
    dev.add_argument("--seed", type=int, default=1)
    dev.add_argument("--out", required=True)

    record = commands.add_parser("record", help="expected bits from a recording run")
    record.add_argument("--patterns", required=True)
    record.add_argument("--log", required=True)
    record.add_argument("--index", required=True)
    record.add_argument("--out", required=True)

    serial = commands.add_parser("serial", help="serial bench of a sample, from the STIL file")
    level_arguments(serial)
    serial.add_argument("--stil", required=True)
    serial.add_argument("--patterns", required=True)
    serial.add_argument("--memories", nargs="+", required=True)
    serial.add_argument("--out", required=True)
    serial.add_argument("--seed", default="1")
    serial.add_argument("--only", help="pattern ids, comma separated")
    serial.add_argument("--count", type=int, default=3, help="capture patterns at least")
    serial.add_argument("--fault-sample", help="faults claimed DI, each run with the sample")
    serial.add_argument("--shards", type=int, default=1, help="run lists for parallel runs")

    serial_verdict = commands.add_parser("serial-verdict", help="PASS or FAIL of the serial bench")
    serial_verdict.add_argument("--log", required=True)
    serial_verdict.add_argument("--index", required=True)
    serial_verdict.add_argument("--check", required=True)
    serial_verdict.add_argument("--note", default="")

    sample = commands.add_parser("sample", help="random sample of the claimed faults")
    sample.add_argument("--faults", required=True)
    sample.add_argument("--dt", type=int, default=100)
    sample.add_argument("--di", type=int, default=20)
    sample.add_argument("--seed", default="1")
    sample.add_argument("--plant", nargs="*", default=[], help="fault lines added to the sample")
    sample.add_argument("--out", required=True)

    fault_verdict = commands.add_parser("fault-verdict", help="detected over sampled")
    fault_verdict.add_argument("--sample", required=True)
    fault_verdict.add_argument("--log", nargs="+", required=True)
    fault_verdict.add_argument("--check", required=True)
    fault_verdict.add_argument("--note", default="")

    arguments = parser.parse_args()
    handler = {"bench": bench_command, "verdict": verdict_command, "dev": dev_command,
               "record": record_command, "serial": serial_command, "serial-verdict": serial_verdict_command,
               "sample": sample_command, "fault-verdict": fault_verdict_command}[arguments.command]
    sys.exit(handler(arguments) or 0)


if __name__ == "__main__":
    main()
