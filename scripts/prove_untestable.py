#!/usr/bin/env python3
# ======================================================================
# prove_untestable.py  SAT proofs of sampled untestable-fault claims
# ======================================================================

import argparse
import copy
import hashlib
import json
import math
import os
import pickle
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
PHYSICAL = re.compile(r"^[ \t]*[A-Za-z_]\w*[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SEQUENTIAL_PRIMITIVE = re.compile(r"^\$_?(DFF|SDFF|DLATCH|ALDFF|SR_|dff|adff|sdff|dlatch|aldff|sr$)")
ICG_SIZES = ("x1", "x2", "x2p67DC", "x3", "x4", "x4DC", "x5", "x5p33DC", "x6p67DC", "x8DC")
ICG_VTS = ("R", "L", "SL")
SKIPPED_CAUSES = ("tied", "unused")
CONST0, CONST1 = 0, 1


def fail(message):
    sys.exit(f"prove_untestable: {message}")


# ======================================================================
# Netlist reading
# ======================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []

    def expand(self, name):
        """Bits of a declared name, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(token):
    width, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join("x" * 4 if digit in "xz?" else f"{int(digit, 16):04b}" for digit in digits)
    elif base == "o":
        text = "".join("x" * 3 if digit in "xz?" else f"{int(digit, 8):03b}" for digit in digits)
    else:
        text = bin(int(digits))[2:]
    width = int(width) if width else 32
    text = text.rjust(width, "0")[-width:]
    return ["'" + ("x" if bit in "xz?" else bit) for bit in text]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"{self.path}: expected {expected!r} near token {self.position}, found {token!r}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            fail(f"{self.path}: expected a number, found {token!r}")
        return int(token)

    def expression(self, module):
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        self.take()
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return module.expand(token)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name[1:] if name.startswith("\\") else name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.ports.append(token)
                self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                token = self.take()
                if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                    self.declaration(module, token)
                elif token == "assign":
                    fail(f"{self.path}: assign statements are not expected in a routed netlist")
                else:
                    self.instance(module, token)
            self.take("endmodule")
            found[module.name] = module
        return found


def read_netlist(path):
    text = COMMENT.sub("", Path(path).read_text())
    text = PHYSICAL.sub("", text)
    return Parser(TOKEN.findall(text), path).modules()


# ======================================================================
# Cell library
# ======================================================================

ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  assign GCLK = CLK & (ENA | SE);
endmodule
"""

GATES = {"$_AND_": ("and", "A", "B"), "$_OR_": ("or", "A", "B"), "$_XOR_": ("xor", "A", "B"),
         "$_NAND_": ("nand", "A", "B"), "$_NOR_": ("nor", "A", "B"), "$_XNOR_": ("xnor", "A", "B"),
         "$_ANDNOT_": ("andnot", "A", "B"), "$_ORNOT_": ("ornot", "A", "B"),
         "$_NOT_": ("not", "A"), "$_BUF_": ("buf", "A"), "$_MUX_": ("mux", "S", "A", "B")}


class Library:
    """Pins, kinds and functions of the kit's cells and the SRAM macros."""

    def __init__(self, pins, kinds, functions):
        self.pins = pins
        self.kinds = kinds
        self.functions = functions
        self.output_pins = {}

    def outputs(self, cell_type):
        found = self.output_pins.get(cell_type)
        if found is None:
            found = {pin_bit for pin, direction, width, offset in self.pins[cell_type]
                     if direction == "output" for pin_bit in pin_bits(pin, width, offset)}
            self.output_pins[cell_type] = found
        return found

    def inputs(self, cell_type):
        return {pin_bit for pin, direction, width, offset in self.pins[cell_type]
                if direction == "input" for pin_bit in pin_bits(pin, width, offset)}


def run_logged(command, log, timeout=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                              env=dict(os.environ, OMP_NUM_THREADS="1")).returncode


def build_library(cell_libs, macro_libs, folder):
    folder.mkdir(parents=True, exist_ok=True)
    key = hashlib.md5()
    for path in list(cell_libs) + list(macro_libs):
        key.update(f"{path} {os.path.getsize(path)} {os.path.getmtime(path)}\n".encode())
    key.update(ICG_MODEL.encode())
    stamp = folder / "library.key"
    made = all((folder / f"{name}.json").exists() for name in ("functions", "icg", "pins", "macros"))
    if made and stamp.exists() and stamp.read_text() == key.hexdigest():
        return load_library(folder)

    # Clock gates, whose Liberty gives no function
    models = ["ICG" + f"{size}_ASAP7_75t_{vt}" for size in ICG_SIZES for vt in ICG_VTS]
    (folder / "icg_capture.v").write_text("".join(ICG_MODEL.format(name=name) for name in models))

    # Functions where the Liberty gives them, bare pins for every cell
    functions = " ".join(f"read_liberty -ignore_miss_func {path};" for path in cell_libs)
    boxes = " ".join(f"read_liberty -lib {path};" for path in list(cell_libs) + list(macro_libs))
    scripts = ((f"{functions} write_json {folder}/functions.json", "functions"),
               (f"read_verilog {folder}/icg_capture.v; simplemap; opt_clean; write_json {folder}/icg.json", "icg"),
               (f"{boxes} write_json {folder}/pins.json", "pins"),
               (" ".join(f"read_liberty -lib {path};" for path in macro_libs) + f" write_json {folder}/macros.json",
                "macros"))
    for script, name in scripts:
        if run_logged(["yosys", "-q", "-p", script], folder / f"{name}.log") != 0:
            fail(f"reading the cell functions failed, see {folder}/{name}.log")
    stamp.write_text(key.hexdigest())
    return load_library(folder)


def function_trees(module):
    """Each output of a cell as an expression tree over its input pins."""
    names = {}
    for pin, port in module["ports"].items():
        if port["direction"] == "input":
            names[port["bits"][0]] = ("pin", pin)
    drivers = {}
    for cell in module.get("cells", {}).values():
        if cell["type"] not in GATES:
            return None
        drivers[cell["connections"]["Y"][0]] = cell

    def tree(bit):
        if bit in ("0", "1"):
            return ("const", int(bit))
        if bit in names:
            return names[bit]
        cell = drivers.get(bit)
        if cell is None:
            fail(f"bit {bit} of a cell function has no driver")
        operator, *operands = GATES[cell["type"]]
        result = (operator,) + tuple(tree(cell["connections"][operand][0]) for operand in operands)
        names[bit] = result
        return result

    outputs = {}
    for pin, port in module["ports"].items():
        if port["direction"] == "output":
            outputs[pin] = tree(port["bits"][0])
    return outputs


def load_library(folder):
    functions = json.loads((folder / "functions.json").read_text())["modules"]
    gates = json.loads((folder / "icg.json").read_text())["modules"]
    boxes = json.loads((folder / "pins.json").read_text())["modules"]
    macros = json.loads((folder / "macros.json").read_text()).get("modules", {})
    pins, kinds, trees = {}, {}, {}
    for name, module in boxes.items():
        pins[name] = [(pin, port["direction"], len(port["bits"]), port.get("offset", 0))
                      for pin, port in module["ports"].items()]
        directions = {pin: direction for pin, direction, _, _ in pins[name]}
        if name in functions:
            cells = functions[name].get("cells", {}).values()
            if any(SEQUENTIAL_PRIMITIVE.match(cell["type"]) for cell in cells):
                kinds[name] = "flop"
            else:
                kinds[name] = "comb"
                trees[name] = function_trees(functions[name])
        elif name in gates:
            model = {pin: port["direction"] for pin, port in gates[name]["ports"].items()}
            if directions != model:
                fail(f"clock gate {name} has pins {directions}, unlike its capture model {model}")
            kinds[name] = "icg"
            trees[name] = function_trees(gates[name])
        elif name in macros:
            kinds[name] = "macro"
        elif "output" in directions.values():
            kinds[name] = "nofunction"
        else:
            kinds[name] = "physical"
        if kinds[name] in ("comb", "icg") and not trees[name]:
            fail(f"cell {name} has a function beyond simple gates")
    return Library(pins, kinds, trees)


COVERS = {"and": ["11"], "or": ["1-", "-1"], "xor": ["10", "01"], "nand": ["0-", "-0"], "nor": ["00"],
          "xnor": ["11", "00"], "andnot": ["10"], "ornot": ["1-", "-0"], "not": ["0"], "buf": ["1"],
          "mux": ["01-", "1-1"], "one": [""], "zero": []}


class Circuit:
    """Single-level gates, written as BLIF for ABC and evaluated here."""

    def __init__(self):
        self.inputs = []
        self.gates = []
        self.count = 0

    def fresh(self):
        self.count += 1
        return f"t{self.count}"

    def gate(self, operator, inputs, output=None):
        output = output or self.fresh()
        self.gates.append((output, operator, tuple(inputs)))
        return output

    def cell(self, tree, pins, output):
        """A cell's function from its Liberty tree, its output named."""
        made = {}

        def build(node):
            key = id(node)
            if key in made:
                return made[key]
            operator = node[0]
            if operator == "pin":
                name = pins[node[1]]
            elif operator == "const":
                name = "one" if node[1] else "zero"
            else:
                name = self.gate(operator, [build(operand) for operand in node[1:]])
            made[key] = name
            return name

        if tree[0] in ("pin", "const"):
            self.gate("buf", [build(tree)], output)
        else:
            made[id(tree)] = output
            operator = tree[0]
            self.gate(operator, [build(operand) for operand in tree[1:]], output)

    def reduce(self, operator, names):
        names = list(names)
        while len(names) > 1:
            names = [self.gate(operator, names[index:index + 2]) if index + 1 < len(names) else names[index]
                     for index in range(0, len(names), 2)]
        return names[0]

    def blif(self, output):
        lines = [".model miter", ".inputs " + " ".join(self.inputs), f".outputs {output}",
                 ".names zero", ".names one", "1"]
        for name, operator, inputs in self.gates:
            lines.append(f".names {' '.join(inputs)} {name}")
            lines += [f"{cube} 1".strip() for cube in COVERS[operator]]
        lines.append(".end\n")
        return "\n".join(lines)

    def evaluate(self, values, wanted):
        values = dict(values, zero=0, one=1)
        drivers = {name: (operator, inputs) for name, operator, inputs in self.gates}
        for target in wanted:
            stack = [target]
            while stack:
                name = stack[-1]
                if name in values:
                    stack.pop()
                    continue
                operator, inputs = drivers[name]
                missing = [item for item in inputs if item not in values]
                if missing:
                    stack += missing
                    continue
                bits = [values[item] for item in inputs]
                values[name] = int(any(all(want == "-" or int(want) == bit for want, bit in zip(cube, bits))
                                       for cube in COVERS[operator]))
                stack.pop()
        return values


# ======================================================================
# Flat design
# ======================================================================

class Design:
    def __init__(self):
        self.net_names = ["1'b0", "1'b1"]
        self.net_index = {}
        self.cell_types = []
        self.cell_names = []
        self.cell_pins = []
        self.cell_index = {}
        self.inputs = {}
        self.outputs = {}

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index


def pin_bits(pin, width, offset):
    if width == 1 and offset == 0:
        return [pin]
    return [f"{pin}[{offset + index}]" for index in reversed(range(width))]


def flatten(design, modules, library, module, prefix, binding):
    def net(bit):
        if bit in binding:
            return binding[bit]
        if bit.startswith("'"):
            return CONST1 if bit == "'1" else design.net(prefix + "1'bx") if bit == "'x" else CONST0
        return design.net(prefix + bit)

    for cell, name, connections in module.instances:
        path = prefix + name
        if cell in modules:
            child = modules[cell]
            inner = {}
            for port, bits in connections.items():
                port_bits = child.expand(port)
                if len(bits) != len(port_bits):
                    fail(f"{path}: port {port} takes {len(port_bits)} bits, given {len(bits)}")
                for port_bit, bit in zip(port_bits, bits):
                    inner[port_bit] = net(bit)
            flatten(design, modules, library, child, path + "/", inner)
            continue
        if cell not in library.pins:
            fail(f"{path}: cell {cell} is in no Liberty file")
        if library.kinds[cell] == "physical":
            continue
        widths = {pin: (width, offset) for pin, _, width, offset in library.pins[cell]}
        pins = {}
        for pin, bits in connections.items():
            if pin not in widths:
                fail(f"{path}: cell {cell} has no pin {pin}")
            if not bits:
                continue
            names = pin_bits(pin, *widths[pin])
            if len(bits) != len(names):
                fail(f"{path}: pin {pin} takes {len(names)} bits, given {len(bits)}")
            for pin_bit, bit in zip(names, bits):
                pins[pin_bit] = net(bit)
        for pin, direction, width, offset in library.pins[cell]:
            if direction == "input":
                for pin_bit in pin_bits(pin, width, offset):
                    if pin_bit not in pins:
                        pins[pin_bit] = design.net(f"{path}/{pin_bit}")
        design.cell_index[path] = len(design.cell_types)
        design.cell_types.append(cell)
        design.cell_names.append(path)
        design.cell_pins.append(pins)


def build_design(netlists, top, library):
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if top not in modules:
        fail(f"module {top} is in none of {', '.join(netlists)}")
    design = Design()
    root = modules[top]
    for port in root.ports:
        direction = root.direction.get(port)
        for bit in root.expand(port):
            if direction == "input":
                design.inputs[bit] = design.net(bit)
            elif direction == "output":
                design.outputs[bit] = design.net(bit)
            else:
                fail(f"port {port} of {top} is neither input nor output")
    flatten(design, modules, library, root, "", {})
    connect(design, library)
    return design


def connect(design, library):
    """Driver and loads of every net."""
    design.driver = {}
    design.loads = defaultdict(list)
    for bit, net in design.inputs.items():
        design.driver[net] = ("input", bit)
    for bit, net in design.outputs.items():
        design.loads[net].append(("output", bit))
    for cell, (cell_type, pins) in enumerate(zip(design.cell_types, design.cell_pins)):
        outputs = library.outputs(cell_type)
        for pin, net in pins.items():
            if pin in outputs:
                if net in (CONST0, CONST1):
                    fail(f"{design.cell_names[cell]}/{pin} drives a constant")
                if net in design.driver:
                    fail(f"net {design.net_names[net]} has two drivers")
                design.driver[net] = ("cell", cell, pin)
            else:
                design.loads[net].append(("cell", cell, pin))
    design.loads = dict(design.loads)


def load_design(netlists, top, library, folder):
    key = hashlib.md5(f"{top} {netlists}".encode())
    key.update(json.dumps([library.pins, library.kinds], sort_keys=True).encode())
    for path in netlists:
        key.update(f"{os.path.getsize(path)} {os.path.getmtime(path)}".encode())
    cache = folder / f"design_{top}_{key.hexdigest()[:12]}.pickle"
    if cache.exists():
        with open(cache, "rb") as handle:
            return pickle.load(handle)
    design = build_design(netlists, top, library)
    folder.mkdir(parents=True, exist_ok=True)
    with open(cache, "wb") as handle:
        pickle.dump(design, handle, protocol=pickle.HIGHEST_PROTOCOL)
    return design


# ======================================================================
# Test constraints
# ======================================================================

def port_name(bit):
    return bit.split("[", 1)[0]


class Constraints:
    """Capture model of a claim: the set's ports and its cause's constraints."""

    def __init__(self, test_ports=()):
        self.test_ports = set(test_ports)
        self.held = {}
        self.one_hot = []
        self.srams = "free"
        self.nonscan = "free"
        self.x_inputs = False
        self.outputs = "all"
        self.names = []

    def changed(self, spec):
        result = copy.copy(self)
        result.held = dict(self.held)
        result.one_hot = list(self.one_hot)
        for item in filter(None, spec.split(",")):
            if item in ("sram-x", "nonscan-x"):
                setattr(result, "srams" if item == "sram-x" else "nonscan", "x")
            elif item == "x-inputs":
                result.x_inputs = True
            elif item == "test-outputs":
                result.outputs = "test"
            elif item.startswith("hold:"):
                port, _, value = item[5:].partition("=")
                result.held[port] = int(value)
            elif item.startswith("one-hot:"):
                result.one_hot.append(item[8:].split("+"))
            else:
                fail(f"unknown constraint {item!r}")
        return result

    def describe(self):
        words = [f"{port}={value}" for port, value in sorted(self.held.items())]
        words += ["one of " + " ".join(group) for group in self.one_hot]
        if self.nonscan == "x":
            words.append("non-scan flops X")
        if self.srams == "x":
            words.append("SRAMs X")
        if self.x_inputs:
            words.append("functional inputs X")
        if self.outputs == "test":
            words.append("functional outputs unobserved")
        return ", ".join(words) or "no constraints"

    def boxed(self, library, cell_type):
        """Whether a flop or macro is an unknown box: X outputs, inputs unobserved."""
        if library.kinds[cell_type] == "macro":
            return self.srams == "x"
        return self.nonscan == "x" and "SI" not in library.inputs(cell_type)

    def source(self, design, library, net):
        """Kind of a cone leaf: free, x, a constant or the inverse of another input."""
        if net in (CONST0, CONST1):
            return net
        driver = design.driver.get(net)
        if driver is None:
            return "x"
        if driver[0] == "input":
            bit = driver[1]
            for name in (bit, port_name(bit)):
                if name in self.held:
                    return self.held[name]
            for group in self.one_hot:
                present = [port for port in group if port in design.inputs]
                if bit in present:
                    if len(present) == 1:
                        return 1
                    if len(present) != 2:
                        fail(f"one-hot group {group} holds more than two inputs")
                    return "free" if bit == present[0] else ("inverse", design.inputs[present[0]])
            if self.x_inputs and port_name(bit) not in self.test_ports:
                return "x"
            return "free"
        cell_type = design.cell_types[driver[1]]
        kind = library.kinds[cell_type]
        if kind in ("flop", "macro"):
            return "x" if self.boxed(library, cell_type) else "free"
        if kind == "nofunction":
            fail(f"{design.cell_names[driver[1]]}: cell {cell_type} has no function")
        return None

    def observes(self, design, library, load):
        if load[0] == "output":
            return self.outputs == "all" or port_name(load[1]) in self.test_ports
        cell_type = design.cell_types[load[1]]
        return library.kinds[cell_type] in ("flop", "macro") and not self.boxed(library, cell_type)


# ======================================================================
# Faults
# ======================================================================

class SiteError(Exception):
    pass


class Fault:
    __slots__ = ("line", "site", "value", "fault_class", "cause")

    def __init__(self, line, fields):
        self.line = line
        self.site, value, self.fault_class, self.cause = fields[:4]
        if value not in ("0", "1"):
            raise ValueError(f"stuck value {value!r}")
        self.value = int(value)


def read_faults(path, classes=None):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) < 4:
                fail(f"{path}:{number}: expected site value class cause, found {line.strip()!r}")
            if classes and fields[2] not in classes:
                continue
            try:
                faults.append(Fault(text, fields))
            except ValueError as error:
                fail(f"{path}:{number}: {error}")
    return faults


def draw_sample(faults, size, seed):
    """Seeded draw spread evenly over the causes."""
    groups = defaultdict(list)
    for fault in faults:
        if fault.fault_class in ("UT", "AU") and fault.cause not in SKIPPED_CAUSES:
            groups[f"{fault.fault_class} {fault.cause}"].append(fault)
    generator = random.Random(seed)
    queues = []
    for name in sorted(groups):
        members = sorted(groups[name], key=lambda fault: (fault.site, fault.value))
        generator.shuffle(members)
        queues.append(members)
    sample = []
    while len(sample) < size and any(queues):
        for queue in queues:
            if queue and len(sample) < size:
                sample.append(queue.pop())
    return sample, {name: len(members) for name, members in groups.items()}


def locate(design, library, fault):
    """Kind, cell, pin and net of a fault site."""
    site = fault.site
    if site in design.inputs:
        return "input", None, None, design.inputs[site]
    if site in design.outputs:
        return "output", None, None, design.outputs[site]
    path, _, pin = site.rpartition("/")
    cell = design.cell_index.get(path)
    if cell is None:
        raise SiteError(f"no cell {path}")
    net = design.cell_pins[cell].get(pin)
    if net is None:
        if pin in library.outputs(design.cell_types[cell]):
            return "stem", cell, pin, None
        raise SiteError(f"cell {path} has no pin {pin}")
    driver = design.driver.get(net)
    if driver and driver[0] == "cell" and driver[1] == cell and driver[2] == pin:
        return "stem", cell, pin, net
    return "branch", cell, pin, net


# ======================================================================
# Fault cones
# ======================================================================

class Cone:
    def __init__(self, site):
        self.site = site
        self.cells = []
        self.free = []
        self.unknown = []
        self.constants = {}
        self.inverted = {}
        self.observed = []
        self.reached = set()
        self.passed = set()
        self.good_points = []
        self.faulty_points = []


def output_nets(design, library, cell):
    outputs = library.outputs(design.cell_types[cell])
    return [net for pin, net in design.cell_pins[cell].items() if pin in outputs]


def extract_cone(design, library, constraints, fault):
    kind, fault_cell, fault_pin, fault_net = locate(design, library, fault)
    cone = Cone((kind, fault_cell, fault_pin, fault_net))
    observed = {}

    def observe(load, net):
        label = f"{load[1]}" if load[0] == "output" else f"{design.cell_names[load[1]]}/{load[2]}"
        if label not in observed:
            observed[label] = (load, net)

    # Observed points the fault reaches
    stems, passed = [], set()
    if kind in ("stem", "input"):
        stems += [fault_net] if fault_net is not None else []
    elif kind == "output":
        if constraints.observes(design, library, ("output", fault.site)):
            observe(("output", fault.site), fault_net)
    else:
        cell_kind = library.kinds[design.cell_types[fault_cell]]
        if cell_kind in ("comb", "icg"):
            passed.add(fault_cell)
            stems += output_nets(design, library, fault_cell)
        elif constraints.observes(design, library, ("cell", fault_cell, fault_pin)):
            observe(("cell", fault_cell, fault_pin), fault_net)
    reached = set(stems)
    while stems:
        net = stems.pop()
        for load in design.loads.get(net, ()):
            if load[0] == "cell" and library.kinds[design.cell_types[load[1]]] in ("comb", "icg"):
                if load[1] not in passed:
                    passed.add(load[1])
                    for output in output_nets(design, library, load[1]):
                        if output not in reached:
                            reached.add(output)
                            stems.append(output)
            elif constraints.observes(design, library, load):
                observe(load, net)
    cone.observed = [(label, load, net) for label, (load, net) in sorted(observed.items())]
    cone.reached = reached
    cone.passed = passed

    # Logic that drives those points
    cells, leaves = set(), set()
    pending = [net for _, _, net in cone.observed]
    seen = set(pending)
    while pending:
        net = pending.pop()
        source = constraints.source(design, library, net)
        if source is not None:
            leaves.add((net, source))
            continue
        cell = design.driver[net][1]
        if cell in cells:
            continue
        cells.add(cell)
        outputs = library.outputs(design.cell_types[cell])
        for pin, input_net in design.cell_pins[cell].items():
            if pin not in outputs and input_net not in seen:
                seen.add(input_net)
                pending.append(input_net)
    cone.cells = sorted(cells)
    for net, source in sorted(leaves, key=str):
        if isinstance(source, tuple):
            cone.inverted[net] = source[1]
        elif source == "free":
            cone.free.append(net)
        elif source == "x":
            cone.unknown.append(net)
        else:
            cone.constants[net] = source
    for net in cone.inverted.values():
        if net not in cone.free:
            cone.free.append(net)
    return cone


def miter(design, library, cone, fault, exact):
    """Good and faulty cone in one circuit, with the stuck-at fault edited in."""
    # Without exact, both designs take the same X values, and logic the
    # fault cannot reach is built once. With exact, each takes X values of
    # its own and one chosen point must differ for every pair of them,
    # which means a known good value and the opposite known faulty value.
    kind, fault_cell, fault_pin, fault_net = cone.site
    stuck = "one" if fault.value else "zero"
    stem = fault_net if kind in ("stem", "input") else None
    circuit = Circuit()

    def constant(net):
        if net in (CONST0, CONST1):
            return "one" if net == CONST1 else "zero"
        if net in cone.constants:
            return "one" if cone.constants[net] else "zero"
        return None

    def good(net):
        return constant(net) or (f"g{net}" if exact else f"n{net}")

    def faulty(net):
        if net == stem:
            return stuck
        if not exact and net not in cone.reached:
            return good(net)
        return constant(net) or f"f{net}"

    # Leaves
    free = [f"p_i[{index}]" if exact else f"i[{index}]" for index in range(len(cone.free))]
    select = [f"p_sel[{index}]" for index in range(max(1, math.ceil(math.log2(len(cone.observed)))))]
    good_x = [f"u_xg[{index}]" if exact else f"x[{index}]" for index in range(len(cone.unknown))]
    faulty_x = [f"u_xf[{index}]" for index in range(len(cone.unknown))] if exact else good_x
    circuit.inputs = free + (select if exact else []) + good_x + (faulty_x if exact else [])
    for sources, good_names, faulty_names in ((cone.free, free, free), (cone.unknown, good_x, faulty_x)):
        for net, good_name, faulty_name in zip(sources, good_names, faulty_names):
            circuit.gate("buf", [good_name], good(net))
            if net != stem and faulty(net) != good(net):
                circuit.gate("buf", [faulty_name], faulty(net))
    for net, other in cone.inverted.items():
        applied = free[cone.free.index(other)]
        circuit.gate("not", [applied], good(net))
        if net != stem and faulty(net) != good(net):
            circuit.gate("not", [applied], faulty(net))

    # Cells, the good design in full and the faulty one where it differs
    for cell in cone.cells:
        cell_type = design.cell_types[cell]
        outputs = library.outputs(cell_type)
        pins = design.cell_pins[cell]
        inputs_good = {pin: good(net) for pin, net in pins.items() if pin not in outputs}
        inputs_faulty = {pin: faulty(net) for pin, net in pins.items() if pin not in outputs}
        if kind == "branch" and cell == fault_cell:
            inputs_faulty[fault_pin] = stuck
        for pin, tree in library.functions[cell_type].items():
            net = pins.get(pin)
            if net is None:
                continue
            circuit.cell(tree, inputs_good, good(net))
            if net != stem and faulty(net) != good(net):
                circuit.cell(tree, inputs_faulty, faulty(net))

    # Observed points
    differences = []
    cone.good_points, cone.faulty_points = [], []
    for label, load, net in cone.observed:
        value = faulty(net)
        if kind == "output" and load == ("output", fault.site):
            value = stuck
        if kind == "branch" and load == ("cell", fault_cell, fault_pin):
            value = stuck
        cone.good_points.append(good(net))
        cone.faulty_points.append(value)
        differences.append(circuit.gate("xor", [good(net), value]))
    if not exact:
        return circuit, circuit.reduce("or", differences)
    inverted = [circuit.gate("not", [bit]) for bit in select]
    chosen = []
    for index, difference in enumerate(differences):
        literals = [bit if index >> position & 1 else inverted[position] for position, bit in enumerate(select)]
        chosen.append(circuit.reduce("and", literals + [difference]))
    return circuit, circuit.reduce("or", chosen)


# ======================================================================
# Proofs
# ======================================================================

def abc(folder, name, commands, timeout):
    try:
        result = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True, timeout=timeout,
                                env=dict(os.environ, OMP_NUM_THREADS="1"))
    except subprocess.TimeoutExpired:
        return None
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    return result.stdout if result.returncode == 0 else ""


def solve(folder, name, left):
    """SAT, UNSAT, TIMEOUT or UNKNOWN for the BLIF miter of that name."""
    # SAT sweeping settles most miters at once, where plain SAT can take
    # half a minute. Plain SAT only follows when the sweep gives up.
    for engine in ("iprove", "dsat"):
        log = abc(folder, f"{name}_{engine}",
                  f"read {folder}/{name}.blif; strash; {engine}; write_cex -n {folder}/{name}.cex", left())
        if log is None:
            return "TIMEOUT"
        if re.search(r"^UNSATISFIABLE", log, re.M):
            return "UNSAT"
        if re.search(r"^SATISFIABLE", log, re.M):
            return "SAT"
    return "UNKNOWN"


def prove(design, library, constraints, fault, folder, timeout):
    """Verdict, method, detail and cone size of one claim."""
    folder.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    cone = extract_cone(design, library, constraints, fault)
    size = f"{len(cone.cells)} cells, {len(cone.free)} free, {len(cone.unknown)} X, {len(cone.observed)} observed"
    if not cone.observed:
        return "UNSAT", "cone", "the fault reaches no observed point", size
    with open(folder / "points.txt", "w") as handle:
        for index, (label, _, net) in enumerate(cone.observed):
            handle.write(f"o[{index}] {label} n{net}\n")
        for index, net in enumerate(cone.free):
            handle.write(f"i[{index}] {design.net_names[net]} n{net}\n")
        for index, net in enumerate(cone.unknown):
            handle.write(f"x[{index}] {design.net_names[net]} n{net}\n")

    def left():
        return max(5, timeout - (time.monotonic() - start))

    # Every X value taken alike in both designs: a proof here is final
    circuit, output = miter(design, library, cone, fault, exact=False)
    (folder / "any.blif").write_text(circuit.blif(output))
    verdict = solve(folder, "any", left)
    if verdict != "SAT":
        return verdict, "sat", {"UNSAT": "", "TIMEOUT": f"SAT over {timeout:.0f} s"}.get(
            verdict, f"no SAT verdict in {folder}/any_dsat.log"), size

    # The counterexample is simulated in both designs
    values = {}
    for line in (folder / "any.cex").read_text().splitlines():
        found = re.match(r"(\S+)@0=([01])$", line)
        if found:
            values[found.group(1)] = int(found.group(2))
    if set(values) != set(circuit.inputs):
        return "ERROR", "sat", f"the counterexample in {folder}/any.cex names other inputs", size
    result = circuit.evaluate(values, cone.good_points + cone.faulty_points)
    points = [index for index, (good_bit, faulty_bit) in enumerate(zip(cone.good_points, cone.faulty_points))
              if result[good_bit] != result[faulty_bit]]
    if not points:
        return "ERROR", "sat", "the counterexample shows no difference when simulated", size
    if not cone.unknown:
        more = f" and {len(points) - 1} more" if len(points) > 1 else ""
        return "SAT", "sat", f"detected at {cone.observed[points[0]][0]}{more}", size

    # X values of their own in each design, solved as a QBF
    circuit, output = miter(design, library, cone, fault, exact=True)
    (folder / "exact.blif").write_text(circuit.blif(output))
    parameters = sum(1 for name in circuit.inputs if name.startswith("p_"))
    log = abc(folder, "exact", f"read {folder}/exact.blif; strash; qbf -P {parameters} -I 5000", left())
    if log is None:
        return "TIMEOUT", "qbf", f"QBF over {timeout:.0f} s", size
    if "Implementation does not exist" in log:
        return "UNSAT", "qbf", "", size
    found = re.search(r"Parameters:\s*([01]+)", log)
    if not found or len(found.group(1)) != parameters:
        return "UNKNOWN", "qbf", f"no QBF verdict in {folder}/exact.log", size

    # The witness must detect the fault for every X value
    chosen = dict(zip(circuit.inputs, map(int, found.group(1))))
    check = Circuit()
    check.inputs = circuit.inputs[parameters:]
    for name, value in chosen.items():
        check.gate("buf", ["one" if value else "zero"], name)
    check.gates += circuit.gates
    check.gates.append(("missed", "not", (output,)))
    (folder / "witness.blif").write_text(check.blif("missed"))
    if solve(folder, "witness", left) != "UNSAT":
        return "ERROR", "qbf", f"the QBF witness fails its own check, see {folder}/witness_dsat.log", size
    selected = sum(value << position for position, value in
                   enumerate(chosen[name] for name in circuit.inputs if name.startswith("p_sel")))
    where = cone.observed[selected][0] if selected < len(cone.observed) else "an observed point"
    return "SAT", "qbf", f"detected at {where} for every X value", size


# ======================================================================
# Run
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Proves sampled UT and AU claims on the capture model")
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, top first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--faults", help="faults.txt of the ATPG")
    parser.add_argument("--case", action="append", default=[], help="claims proved in addition to the sample")
    parser.add_argument("--cell-lib", action="append", default=[])
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--test-ports", default="", help="ports that are not functional, comma-separated")
    parser.add_argument("--base", default="", help="constraints of every claim")
    parser.add_argument("--step", action="append", default=[],
                        help="CAUSE=CONSTRAINTS, in order; a claim takes those of its cause and every step before")
    parser.add_argument("--sample", type=int, default=40)
    parser.add_argument("--seed", type=int, default=13)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=60, help="seconds per claim")
    parser.add_argument("--budget", type=float, default=300, help="seconds for the whole set")
    parser.add_argument("--name", default="proofs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    begin = time.monotonic()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Model and claims
    base = Constraints(filter(None, args.test_ports.split(","))).changed(args.base)
    models, constraints = {}, base
    for step in args.step:
        cause, _, spec = step.partition("=")
        constraints = constraints.changed(spec)
        models[cause] = constraints
    claims, counts = [], {}
    if args.faults:
        if not Path(args.faults).is_file():
            fail(f"no faults file {args.faults}")
        faults = read_faults(args.faults, ("UT", "AU"))
        claims, counts = draw_sample(faults, args.sample, args.seed)
        if not claims:
            fail(f"{args.faults} holds no UT or AU claim to prove")
    for path in args.case:
        claims += read_faults(path)
    if not claims:
        fail("no claims to prove")
    library = build_library(args.cell_lib, args.macro_lib, out.parent / "library")
    design = load_design(args.netlist, args.top, library, out.parent / "cache")
    with open(out / "sample.txt", "w") as handle:
        for name, count in sorted(counts.items()):
            handle.write(f"# {name}: {count} claims\n")
        handle.writelines(claim.line + "\n" for claim in claims)

    # Proofs, two at a time
    def run(numbered):
        number, claim = numbered
        constraints = models.get(claim.cause) if claim.fault_class == "AU" else base
        folder = out / "claims" / f"{number:03d}"
        started = time.monotonic()
        if constraints is None:
            return claim, base, ("ERROR", "-", f"no constraint step for cause {claim.cause}", "-"), 0.0
        if started - begin > args.budget:
            return claim, constraints, ("TIMEOUT", "-", "set budget spent", "-"), 0.0
        try:
            verdict = prove(design, library, constraints, claim, folder, args.timeout)
        except SiteError as error:
            verdict = ("ERROR", "-", str(error), "-")
        return claim, constraints, verdict, time.monotonic() - started

    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(run, enumerate(claims)))

    # Report
    tally = defaultdict(lambda: defaultdict(int))
    report = []
    for number, (claim, constraints, (verdict, method, detail, size), seconds) in enumerate(results):
        tally[f"{claim.fault_class} {claim.cause}"][verdict] += 1
        report.append(f"{number:03d}  {verdict:<7} {method:<4} {seconds:6.1f} s  {claim.site} {claim.value} "
                      f"{claim.fault_class} {claim.cause}  [{size}] [{constraints.describe()}] {detail}".rstrip())
    elapsed = time.monotonic() - begin
    proved = sum(verdicts["UNSAT"] for verdicts in tally.values())
    passed = proved == len(results)
    causes = ", ".join(f"{name} {verdicts['UNSAT']}/{sum(verdicts.values())}"
                       for name, verdicts in sorted(tally.items()))
    summary = (f"{args.name}: {'PASS' if passed else 'FAIL'} {proved} of {len(results)} claims proved "
               f"({causes}) in {elapsed:.0f} s")
    (out / "results.txt").write_text("\n".join(report) + "\n" + summary + "\n")
    for line in report:
        if not line[5:].startswith("UNSAT"):
            print(line)
    print(summary)
    (out / "verdict.txt").write_text(summary + "\n")
    if passed:
        return 0
    only_sat = all(verdict[0] in ("UNSAT", "SAT") for _, _, verdict, _ in results)
    return 1 if only_sat else 2


if __name__ == "__main__":
    sys.exit(main())
