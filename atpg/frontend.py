#!/usr/bin/env python3
# ======================================================================
# frontend.py  Flat gate model, scan chains and fault list
# ======================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "scripts"))

import liberty  # noqa: E402
from gate_netlist import parse_netlist  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
CLOCK_PORTS = ("clk_core", "clk_reg")
RESET_PORTS = ("rst_core_n", "rst_reg_n")

# Node operations shared with the kernel
PI, STATE, MOUT, C0, C1, XSRC, BUF, NOT, AND, OR, XOR, CLK, KEEP = range(13)
CLOCK_FLAG, TIE_FLAG, ENABLE_FLAG = 1, 2, 4

# Constraints in the order the proofs add them
CONSTRAINTS = ["scan_en held 0", "single clock", "non-scan flop", "sram black box",
               "reset held", "input unknown", "output unobserved"]


def fail(message):
    sys.exit(f"atpg: {message}")


def clean(name):
    return name[1:] if name.startswith("\\") else name


# ======================================================================
# Flattening
# ======================================================================

class Flat:
    def __init__(self):
        self.net_names = []
        self.instances = []
        self.const_nets = {}

    def new_net(self, name):
        self.net_names.append(name)
        return len(self.net_names) - 1

    def const_net(self, value):
        if value not in self.const_nets:
            self.const_nets[value] = self.new_net(f"1'b{value}")
        return self.const_nets[value]


def flatten(modules, top_name):
    flat = Flat()
    top = modules[top_name]

    def walk(module, prefix, port_nets):
        nets = dict(port_nets)

        def net(bit):
            if bit.startswith("1'b"):
                if bit[3] not in "01":
                    fail(f"{module.name}: constant {bit} is not 0 or 1")
                return flat.const_net(int(bit[3]))
            if bit not in nets:
                nets[bit] = flat.new_net(prefix + clean(bit))
            return nets[bit]

        for name, (cell, pins) in module.instances.items():
            path = prefix + clean(name)
            if cell in modules:
                inner = modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    formal = inner.bits(pin)
                    if len(formal) != len(bits):
                        fail(f"{path}: port {pin} has {len(bits)} bits, {cell} expects {len(formal)}")
                    for formal_bit, bit in zip(formal, bits):
                        mapping[formal_bit] = net(bit)
                walk(inner, path + "/", mapping)
                continue
            if not pins:
                if PHYSICAL.match(cell):
                    continue
                fail(f"{path}: cell {cell} has no pins and is not a fill or tap cell")
            flat.instances.append((path, cell, {pin: [net(bit) for bit in bits] for pin, bits in pins.items()}))

    ports = {}
    for port in top.ports:
        for bit in top.bits(port):
            ports[bit] = flat.new_net(bit)
    walk(top, "", ports)
    return flat, top, ports


# ======================================================================
# Model
# ======================================================================

class Model:
    def __init__(self):
        self.ops = []
        self.flags = []
        self.fanins = []

    def add(self, op, fanins=(), flags=0):
        self.ops.append(op)
        self.flags.append(flags)
        self.fanins.append(tuple(fanins))
        return len(self.ops) - 1


def build(arguments):
    netlists = arguments.netlist
    modules = {}
    for path in netlists:
        for name, module in parse_netlist(path).items():
            modules[name] = module
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in the netlists")
    flat, top, ports = flatten(modules, arguments.top)
    print(f"atpg: {len(flat.instances)} cells in the flat {arguments.top}", flush=True)

    used = {cell for _, cell, _ in flat.instances}
    cells = liberty.read_liberty(arguments.liberty, used)
    missing = sorted(used - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")

    # Cell kinds
    kinds = {}
    for name in used:
        cell = cells[name]
        if cell.latch:
            fail(f"cell {name} is a latch")
        if cell.icg:
            if cell.icg != "latch_posedge_precontrol":
                fail(f"clock gate {name} is of kind {cell.icg}")
            kinds[name] = "icg"
        elif cell.ff:
            clocked = cell.ff.get("clocked_on", "")
            if clocked not in cell.clock_pins:
                fail(f"flop {name} is clocked on '{clocked}', not on a rising clock pin")
            if cell.outputs != ["QN"] or cell.functions.get("QN") != cell.ff["state"]:
                fail(f"flop {name} has outputs other than QN = {cell.ff['state']}")
            kinds[name] = "scan" if liberty.base_name(name).startswith("SDF") else "flop"
        elif cell.statetable:
            fail(f"cell {name} has a state table and is not a clock gate")
        elif cell.widths or name.startswith("fake"):
            pins = set(cell.directions)
            if pins == {"clk", "ce_in", "we_in", "addr_in", "wd_in", "rd_out"}:
                kinds[name] = "ram"
            elif pins == {"rclk", "wclk", "ren_in", "raddr_in", "rdata_out", "wen_in", "waddr_in",
                          "wdata_in", "wmask_in"}:
                kinds[name] = "regfile"
            else:
                fail(f"macro {name} has pins this model does not know")
        else:
            for pin in cell.outputs:
                if pin not in cell.functions:
                    fail(f"cell {name} output {pin} has no function")
            kinds[name] = "tie" if not cell.inputs else "comb"

    # Drivers and sinks
    net_count = len(flat.net_names)
    driver = [None] * net_count
    sinks = [[] for _ in range(net_count)]
    for bit, net in ports.items():
        name = bit.split("[")[0]
        if top.directions.get(name) == "input":
            driver[net] = ("port", bit)
        elif top.directions.get(name) == "output":
            sinks[net].append(("port", bit))
        else:
            fail(f"port {bit} is neither input nor output")
    for value, net in flat.const_nets.items():
        driver[net] = ("const", value)
    for index, (path, cell, pins) in enumerate(flat.instances):
        library = cells[cell]
        for pin, nets in pins.items():
            way = library.directions.get(pin)
            if way is None:
                fail(f"{path}: cell {cell} has no pin {pin}")
            for bit, net in enumerate(nets):
                if way == "output":
                    if driver[net] is not None:
                        fail(f"net {flat.net_names[net]} has two drivers")
                    driver[net] = ("cell", index, pin, bit)
                else:
                    sinks[net].append(("cell", index, pin, bit))

    # Clock network
    clock_net = {}
    clock_cells = set()
    pending = []
    for port in CLOCK_PORTS:
        if port in ports:
            clock_net[ports[port]] = 0
            pending.append(ports[port])
    while pending:
        net = pending.pop()
        parity = clock_net[net]
        for sink in sinks[net]:
            if sink[0] == "port":
                fail(f"clock net {flat.net_names[net]} reaches output {sink[1]}")
            _, index, pin, _ = sink
            path, cell, pins = flat.instances[index]
            kind = kinds[cell]
            library = cells[cell]
            if kind in ("scan", "flop", "ram", "regfile"):
                if pin not in library.clock_pins:
                    fail(f"clock net {flat.net_names[net]} reaches {path}/{pin} ({cell}), not a clock pin")
                if parity:
                    fail(f"{path}/{pin} sees an inverted clock")
                continue
            if kind == "icg":
                if pin != library.icg_pins.get("clock_gate_clock_pin"):
                    fail(f"clock net {flat.net_names[net]} reaches {path}/{pin} ({cell})")
                if parity:
                    fail(f"clock gate {path} sees an inverted clock")
                out = library.icg_pins["clock_gate_out_pin"]
            elif kind == "comb" and len(library.inputs) == 1 and len(library.outputs) == 1:
                out = library.outputs[0]
                function = liberty.parse_expression(library.functions[out])
                if function not in (("var", pin), ("not", ("var", pin))):
                    fail(f"clock net reaches {path} ({cell}) of function {library.functions[out]}")
            else:
                fail(f"clock net {flat.net_names[net]} reaches {path}/{pin} ({cell})")
            step = 0
            if kind == "comb":
                step = 1 if function[0] == "not" else 0
            clock_cells.add(index)
            for out_net in pins.get(out, []):
                if out_net in clock_net:
                    fail(f"clock net {flat.net_names[out_net]} is reached twice")
                clock_net[out_net] = clock_net[net] ^ step
                pending.append(out_net)
    for index, (path, cell, pins) in enumerate(flat.instances):
        library = cells[cell]
        for pin in library.clock_pins | ({library.icg_pins.get("clock_gate_clock_pin")} if kinds[cell] == "icg" else set()):
            for net in pins.get(pin, []):
                if net in clock_net:
                    continue
                # A spare clock gate with a tied clock and no load is plain logic.
                if kinds[cell] == "icg" and not any(sinks[out] for out in pins.get(library.icg_pins["clock_gate_out_pin"], [])):
                    continue
                fail(f"{path}/{pin} is not driven from a clock port")

    model = Model()
    net_node = [None] * net_count
    pin_node = {}
    sink_count = [len(item) for item in sinks]

    def node_of_pin(index, pin, bit):
        """Node for an input pin: the net itself or a branch of it."""
        key = (index, pin, bit)
        if key in pin_node:
            return pin_node[key]
        net = flat.instances[index][2][pin][bit]
        source = net_node[net]
        if source is None:
            fail(f"net {flat.net_names[net]} is used before it is driven")
        if sink_count[net] > 1:
            node = model.add(BUF, (source,), CLOCK_FLAG if net in clock_net else 0)
        else:
            node = source
        pin_node[key] = node
        return node

    # Sources
    inputs = []
    outputs = []
    for port in top.ports:
        for bit in top.bits(port):
            if top.directions[port] == "input":
                inputs.append(bit)
            else:
                outputs.append(bit)
    pi_node = {}
    for bit in inputs:
        net = ports[bit]
        if bit in CLOCK_PORTS:
            node = model.add(CLK, (CLOCK_PORTS.index(bit),), CLOCK_FLAG)
        else:
            node = model.add(PI, (inputs.index(bit),))
        pi_node[bit] = node
        net_node[net] = node
    for value, net in flat.const_nets.items():
        net_node[net] = model.add(C1 if value else C0, (), TIE_FLAG)
    for net in range(net_count):
        if driver[net] is None and sinks[net]:
            print(f"atpg: net {flat.net_names[net]} has no driver and is taken as unknown")
            net_node[net] = model.add(XSRC)

    flops = []
    macros = []
    state_node = {}
    for index, (path, cell, pins) in enumerate(flat.instances):
        kind = kinds[cell]
        if kind in ("scan", "flop"):
            state = model.add(STATE, (len(flops),))
            state_node[index] = state
            flops.append(index)
            for net in pins.get("QN", []):
                net_node[net] = model.add(BUF, (state,))
                pin_node[(index, "QN", 0)] = net_node[net]
            if "QN" not in pins or not pins["QN"]:
                pin_node[(index, "QN", 0)] = model.add(BUF, (state,))
        elif kind in ("ram", "regfile"):
            macros.append(index)
            library = cells[cell]
            for pin in library.outputs:
                nets = pins.get(pin, [])
                for bit, net in enumerate(nets):
                    node = model.add(MOUT, (len(macros) - 1, bit))
                    net_node[net] = node
                    pin_node[(index, pin, bit)] = node

    # Combinational order
    comb = [index for index, (_, cell, _) in enumerate(flat.instances)
            if kinds[cell] in ("comb", "tie", "icg")]
    waiting = {}
    users = {}
    for index in comb:
        _, cell, pins = flat.instances[index]
        library = cells[cell]
        count = 0
        for pin in library.inputs:
            for net in pins.get(pin, []):
                source = driver[net]
                if source and source[0] == "cell" and kinds[flat.instances[source[1]][1]] in ("comb", "tie", "icg"):
                    count += 1
                    users.setdefault(source[1], []).append(index)
        waiting[index] = count
    order = [index for index in comb if waiting[index] == 0]
    position = 0
    while position < len(order):
        for user in users.get(order[position], []):
            waiting[user] -= 1
            if waiting[user] == 0:
                order.append(user)
        position += 1
    if len(order) != len(comb):
        stuck = [flat.instances[index][0] for index in comb if waiting[index] > 0]
        fail(f"combinational loop through {len(stuck)} cells, first {stuck[0]}")

    def decompose(expression, pin_nodes):
        kind = expression[0]
        if kind == "var":
            return pin_nodes[expression[1]]
        if kind == "const":
            return model.add(C1 if expression[1] else C0, (), TIE_FLAG)
        if kind == "not":
            return model.add(NOT, (decompose(expression[1], pin_nodes),))
        if kind in ("and", "or"):
            terms = [decompose(term, pin_nodes) for term in expression[1]]
            return model.add(AND if kind == "and" else OR, terms)
        return model.add(XOR, (decompose(expression[1], pin_nodes),
                               decompose(expression[2], pin_nodes)))

    functions = {}
    for index in order:
        path, cell, pins = flat.instances[index]
        library = cells[cell]
        kind = kinds[cell]
        pin_nodes = {}
        for pin in library.inputs:
            if pin not in pins or not pins[pin]:
                fail(f"{path}: input {pin} is not connected")
            pin_nodes[pin] = node_of_pin(index, pin, 0)
        if kind == "icg":
            enable = model.add(OR, (pin_nodes[library.icg_pins["clock_gate_enable_pin"]],
                                    pin_nodes[library.icg_pins["clock_gate_test_pin"]]), ENABLE_FLAG)
            out_pin = library.icg_pins["clock_gate_out_pin"]
            node = model.add(AND, (pin_nodes[library.icg_pins["clock_gate_clock_pin"]], enable),
                             CLOCK_FLAG if index in clock_cells else 0)
            outs = {out_pin: node}
        elif index in clock_cells:
            out_pin = library.outputs[0]
            outs = {out_pin: model.add(BUF, (pin_nodes[library.inputs[0]],), CLOCK_FLAG)}
        else:
            outs = {}
            for out_pin in library.outputs:
                key = (cell, out_pin)
                if key not in functions:
                    functions[key] = liberty.parse_expression(library.functions[out_pin])
                expression = functions[key]
                if expression[0] == "var":
                    node = model.add(BUF, (pin_nodes[expression[1]],))
                elif expression[0] == "const":
                    node = model.add(C1 if expression[1] else C0, (), TIE_FLAG)
                else:
                    node = decompose(expression, pin_nodes)
                outs[out_pin] = node
        for out_pin, node in outs.items():
            pin_node[(index, out_pin, 0)] = node
            for net in pins.get(out_pin, []):
                net_node[net] = node

    # Flop and macro inputs
    flop_records = []
    for number, index in enumerate(flops):
        path, cell, pins = flat.instances[index]
        library = cells[cell]
        pin_nodes = {pin: node_of_pin(index, pin, 0) for pin in library.inputs}
        expression = liberty.parse_expression(cells[cell].ff["next_state"])
        following = decompose(expression, pin_nodes)
        clock = pin_nodes[cells[cell].ff["clocked_on"]]
        state = state_node[index]
        inverse = model.add(NOT, (clock,))
        new = model.add(OR, (model.add(AND, (clock, following)), model.add(AND, (inverse, state)),
                             model.add(AND, (following, state))))
        flop_records.append({"index": index, "state": state, "new": new, "pulse": clock,
                             "scan": kinds[cell] == "scan", "pins": pin_nodes})
    macro_records = []
    for index in macros:
        path, cell, pins = flat.instances[index]
        library = cells[cell]
        record = {"index": index, "kind": kinds[cell], "inputs": {}, "outputs": {}}
        for pin in library.inputs:
            width = library.widths.get(pin, 1)
            nets = pins.get(pin, [])
            if len(nets) != width:
                fail(f"{path}: pin {pin} has {len(nets)} of {width} bits connected")
            # Bus bits are listed most significant first.
            record["inputs"][pin] = [node_of_pin(index, pin, width - 1 - bit) for bit in range(width)]
        for pin in library.outputs:
            width = library.widths.get(pin, 1)
            nets = pins.get(pin, [])
            record["outputs"][pin] = [pin_node[(index, pin, width - 1 - bit)] for bit in range(width)]
        macro_records.append(record)
    po_node = {}
    for bit in outputs:
        net = ports[bit]
        if net_node[net] is None:
            fail(f"output {bit} has no driver")
        po_node[bit] = net_node[net]
    for net in range(net_count):
        if sinks[net] and net_node[net] is None:
            fail(f"net {flat.net_names[net]} is loaded but has no driver node")

    return {"flat": flat, "top": top, "ports": ports, "cells": cells, "kinds": kinds,
            "model": model, "pin_node": pin_node, "net_node": net_node, "driver": driver,
            "sinks": sinks, "clock_net": clock_net, "inputs": inputs, "outputs": outputs,
            "pi_node": pi_node, "po_node": po_node, "flops": flop_records, "macros": macro_records}


# ======================================================================
# Shift-mode values and chains
# ======================================================================

def shift_values(design):
    """Three-valued node values in shift with every state unknown."""
    model = design["model"]
    values = [2] * len(model.ops)
    constants = {"scan_en": 1, "test_mode": 1}
    for node, (op, fanins) in enumerate(zip(model.ops, model.fanins)):
        if op == PI:
            values[node] = constants.get(design["inputs"][fanins[0]], 2)
        elif op == CLK:
            values[node] = 1
        elif op in (C0, C1):
            values[node] = op - C0
        elif op in (STATE, MOUT, XSRC):
            values[node] = 2
        else:
            values[node] = gate(op, [values[item] for item in fanins])
    return values


def gate(op, inputs):
    if op == BUF:
        return inputs[0]
    if op == NOT:
        return 2 if inputs[0] == 2 else 1 - inputs[0]
    if op == AND:
        if 0 in inputs:
            return 0
        return 2 if 2 in inputs else 1
    if op == OR:
        if 1 in inputs:
            return 1
        return 2 if 2 in inputs else 0
    if op == XOR:
        if 2 in inputs:
            return 2
        return inputs[0] ^ inputs[1]
    fail(f"operation {op} in a cone")


def cone_value(model, node, fixed, base):
    """Value of node with some nodes fixed and the rest of the cone at base."""
    memo = {}
    stack = [node]
    while stack:
        item = stack[-1]
        if item in memo:
            stack.pop()
            continue
        if item in fixed:
            memo[item] = fixed[item]
            stack.pop()
            continue
        op = model.ops[item]
        if op in (PI, CLK, C0, C1, STATE, MOUT, XSRC):
            memo[item] = base[item]
            stack.pop()
            continue
        missing = [fanin for fanin in model.fanins[item] if fanin not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[item] = gate(op, [memo[fanin] for fanin in model.fanins[item]])
        stack.pop()
    return memo[node]


def trace_chains(design, values):
    flat = design["flat"]
    model = design["model"]
    driver = design["driver"]
    flops = design["flops"]
    by_index = {record["index"]: number for number, record in enumerate(flops)}
    scan_in = [bit for bit in design["inputs"] if bit.startswith("scan_in")]
    scan_out = [bit for bit in design["outputs"] if bit.startswith("scan_out")]
    if not scan_out or len(scan_in) != len(scan_out):
        fail("scan_in and scan_out ports do not match")

    def step_back(net):
        """Driver of a chain net, following single-path cells."""
        while True:
            source = driver[net]
            if source is None or source[0] == "const":
                fail(f"scan path net {flat.net_names[net]} has no driver")
            if source[0] == "port":
                return ("port", source[1])
            _, index, pin, _ = source
            path, cell, pins = flat.instances[index]
            kind = design["kinds"][cell]
            if index in by_index:
                return ("flop", index)
            if kind != "comb":
                fail(f"scan path through {path} ({cell})")
            library = design["cells"][cell]
            if len(library.inputs) == 1:
                net = pins[library.inputs[0]][0]
                continue
            chosen = [pin_name for pin_name in library.inputs if reaches_chain(pins[pin_name][0])]
            if len(chosen) != 1:
                fail(f"scan path meets {path} ({cell}) with no single chain input")
            net = pins[chosen[0]][0]

    def reaches_chain(net):
        while True:
            source = driver[net]
            if source is None or source[0] == "const":
                return False
            if source[0] == "port":
                return source[1].startswith("scan_in")
            _, index, _, _ = source
            path, cell, pins = flat.instances[index]
            if index in by_index:
                return design["kinds"][cell] == "scan"
            library = design["cells"][cell]
            if design["kinds"][cell] != "comb" or len(library.inputs) != 1:
                return False
            net = pins[library.inputs[0]][0]

    chains = []
    seen = {}
    for out_bit in scan_out:
        number = int(re.search(r"\[(\d+)\]", out_bit).group(1)) if "[" in out_bit else 0
        cells_in_order = []
        net = design["ports"][out_bit]
        while True:
            kind, item = step_back(net)
            if kind == "port":
                if item != (f"scan_in[{number}]" if "[" in out_bit else "scan_in"):
                    fail(f"{out_bit} traces back to {item}")
                break
            flop = by_index[item]
            if not flops[flop]["scan"]:
                fail(f"chain {out_bit} passes non-scan flop {flat.instances[item][0]}")
            if flop in seen:
                fail(f"flop {flat.instances[item][0]} is on two chains")
            seen[flop] = number
            cells_in_order.append(flop)
            net = flat.instances[item][2]["SI"][0]
        cells_in_order.reverse()
        chains.append({"index": number, "cells": cells_in_order})
    left = [flat.instances[record["index"]][0] for number, record in enumerate(flops)
            if record["scan"] and number not in seen]
    if left:
        fail(f"{len(left)} scan flops on no chain, first {left[0]}")

    # Segment functions in shift
    for chain in chains:
        segments = []
        previous = design["pi_node"][f"scan_in[{chain['index']}]" if len(scan_out) > 1 or "[" in scan_out[0] else "scan_in"]
        for flop in chain["cells"]:
            record = flops[flop]
            if values[record["pins"]["SE"]] != 1:
                fail(f"{flat.instances[record['index']][0]} SE is not 1 in shift")
            if values[record["pulse"]] != 1:
                fail(f"{flat.instances[record['index']][0]} gets no clock pulse in shift")
            segments.append(segment_parity(model, record["pins"]["SI"], previous, values,
                                           flat.instances[record["index"]][0]))
            previous = record["state"]
        out_node = design["po_node"][f"scan_out[{chain['index']}]" if "[" in scan_out[0] else "scan_out"]
        chain["out_parity"] = segment_parity(model, out_node, previous, values, "scan_out")
        chain["segments"] = segments
        clock_roots = {model.fanins[node][0] for node in clock_sources(model, flops[chain["cells"][0]]["pulse"])}
        chain["clock"] = CLOCK_PORTS[min(clock_roots)] if clock_roots else None
    return chains


def segment_parity(model, sink, source, values, name):
    """Parity from the source value (a state is IQN) to the sink in shift."""
    low = cone_value(model, sink, {source: 0}, values)
    high = cone_value(model, sink, {source: 1}, values)
    if (low, high) == (0, 1):
        return 0
    if (low, high) == (1, 0):
        return 1
    fail(f"scan path into {name} does not pass its source in shift")


def clock_sources(model, node):
    found = set()
    stack = [node]
    seen = set()
    while stack:
        item = stack.pop()
        if item in seen:
            continue
        seen.add(item)
        if model.ops[item] == CLK:
            found.add(item)
        elif model.flags[item] & CLOCK_FLAG:
            stack.extend(model.fanins[item][:1])
    return found


# ======================================================================
# Fault list
# ======================================================================

class Faults:
    def __init__(self):
        self.sites = []
        self.nodes = []
        self.parent = []

    def add(self, site, node):
        self.sites.append(site)
        self.nodes.append(node)
        self.parent.extend([len(self.parent), len(self.parent) + 1])
        return len(self.sites) - 1

    def find(self, fault):
        root = fault
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[fault] != root:
            self.parent[fault], fault = root, self.parent[fault]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            low, high = min(first, second), max(first, second)
            self.parent[high] = low


def fault_list(design):
    flat = design["flat"]
    cells = design["cells"]
    kinds = design["kinds"]
    pin_node = design["pin_node"]
    faults = Faults()
    pin_id = {}
    for index, (path, cell, pins) in enumerate(flat.instances):
        library = cells[cell]
        for pin, way in library.directions.items():
            if way not in ("input", "output"):
                continue
            width = library.widths.get(pin, 1)
            for bit in range(width):
                key = (index, pin, bit)
                if key not in pin_node:
                    fail(f"{path}/{pin} has no model node")
                site = f"{path}/{pin}" if pin not in library.widths else f"{path}/{pin}[{width - 1 - bit}]"
                pin_id[key] = faults.add(site, pin_node[key])

    # Equivalence: a net with a single sink
    for net, sinks in enumerate(design["sinks"]):
        source = design["driver"][net]
        if len(sinks) == 1 and sinks[0][0] == "cell" and source and source[0] == "cell":
            first = pin_id[(source[1], source[2], source[3])]
            second = pin_id[(sinks[0][1], sinks[0][2], sinks[0][3])]
            for value in (0, 1):
                faults.union(2 * first + value, 2 * second + value)

    # Equivalence: an input value that fixes the output
    fixing = {}
    for index, (path, cell, pins) in enumerate(flat.instances):
        library = cells[cell]
        if kinds[cell] != "comb" or len(library.outputs) != 1:
            continue
        if cell not in fixing:
            out = library.outputs[0]
            expression = liberty.parse_expression(library.functions[out])
            names = library.inputs
            found = []
            for pin in names:
                others = [name for name in names if name != pin]
                for value in (0, 1):
                    results = set()
                    for row in range(1 << len(others)):
                        values = {name: (row >> number) & 1 for number, name in enumerate(others)}
                        values[pin] = value
                        results.add(liberty.evaluate(expression, values))
                    if len(results) == 1:
                        found.append((pin, value, results.pop()))
            fixing[cell] = (out, found)
        out, found = fixing[cell]
        for pin, value, result in found:
            faults.union(2 * pin_id[(index, pin, 0)] + value, 2 * pin_id[(index, out, 0)] + result)

    # Tie values
    tied = [False] * (2 * len(faults.sites))
    for net, source in enumerate(design["driver"]):
        if source is None:
            continue
        constant = None
        if source[0] == "const":
            constant = source[1]
        elif source[0] == "cell":
            cell = flat.instances[source[1]][1]
            if kinds[cell] == "tie":
                constant = int(cells[cell].functions[source[2]])
                tied[2 * pin_id[(source[1], source[2], source[3])] + constant] = True
        if constant is None:
            continue
        for sink in design["sinks"][net]:
            if sink[0] == "cell":
                tied[2 * pin_id[(sink[1], sink[2], sink[3])] + constant] = True
    return faults, tied, pin_id


def observable(design):
    model = design["model"]
    reach = bytearray(len(model.ops))
    stack = [record["new"] for record in design["flops"]]
    stack += list(design["po_node"].values())
    for record in design["macros"]:
        for nodes in record["inputs"].values():
            stack.extend(nodes)
    while stack:
        node = stack.pop()
        if reach[node]:
            continue
        reach[node] = 1
        stack.extend(model.fanins[node] if model.ops[node] not in (PI, CLK, STATE, MOUT) else ())
    return reach


def shadows(design):
    """Macro owning each node: behind its read data or feeding only its inputs."""
    model = design["model"]
    count = len(model.ops)
    fanouts = [[] for _ in range(count)]
    for node, fanins in enumerate(model.fanins):
        if model.ops[node] in (PI, CLK, STATE, MOUT):
            continue
        for fanin in fanins:
            fanouts[fanin].append(node)
    owner = [-1] * count
    for number, record in enumerate(design["macros"]):
        stack = [node for nodes in record["outputs"].values() for node in nodes]
        while stack:
            node = stack.pop()
            if owner[node] != -1:
                continue
            owner[node] = number
            stack.extend(item for item in fanouts[node] if model.ops[item] != STATE)
    other = bytearray(count)
    stack = [record["new"] for record in design["flops"]] + list(design["po_node"].values())
    while stack:
        node = stack.pop()
        if other[node]:
            continue
        other[node] = 1
        if model.ops[node] not in (PI, CLK, STATE, MOUT):
            stack.extend(model.fanins[node])
    for number, record in enumerate(design["macros"]):
        stack = [node for nodes in record["inputs"].values() for node in nodes]
        seen = set()
        while stack:
            node = stack.pop()
            if node in seen or other[node]:
                continue
            seen.add(node)
            if owner[node] == -1:
                owner[node] = number
            if model.ops[node] not in (PI, CLK, STATE, MOUT):
                stack.extend(model.fanins[node])
    return owner


def clamp_faults(design, faults, pin_id):
    """Pins of each clamp enable path, from a clamp_near flop to its clamp gates."""
    flat = design["flat"]
    cells = design["cells"]
    driver = design["driver"]
    sinks = design["sinks"]

    def from_test_mode(net):
        while True:
            source = driver[net]
            if source is None or source[0] == "const":
                return False
            if source[0] == "port":
                return source[1] == "test_mode"
            _, index, _, _ = source
            path, cell, pins = flat.instances[index]
            library = cells[cell]
            if design["kinds"][cell] != "comb" or len(library.inputs) != 1:
                return False
            net = pins[library.inputs[0]][0]

    rows = {}
    for record in design["flops"]:
        path, cell, pins = flat.instances[record["index"]]
        if "clamp_near" not in path:
            continue
        found = set()
        pending = list(pins.get("QN", []))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink in sinks[net]:
                if sink[0] != "cell":
                    continue
                _, index, pin, bit = sink
                found.add(pin_id[(index, pin, bit)])
                sink_path, sink_cell, sink_pins = flat.instances[index]
                library = cells[sink_cell]
                if design["kinds"][sink_cell] != "comb" or len(library.outputs) != 1:
                    continue
                others = [name for name in library.inputs if name != pin]
                # Buffers, inverters and the gate with test_mode carry the enable on
                if not others or all(from_test_mode(sink_pins[name][0]) for name in others):
                    out = library.outputs[0]
                    found.add(pin_id[(index, out, 0)])
                    pending.extend(sink_pins.get(out, []))
        rows[path] = sorted(found)
    return rows


# ======================================================================
# Output
# ======================================================================

def input_role(bit, set_name):
    name = bit.split("[")[0]
    if name in CLOCK_PORTS:
        return "clock"
    if name in ("scan_en", "test_mode", "scan_in"):
        return name if name != "scan_in" else "free"
    if set_name == "top_unwrapped":
        return "reset" if name in RESET_PORTS else "unknown"
    return "free"


def output_role(bit, set_name):
    name = bit.split("[")[0]
    if name == "scan_out":
        return "observed"
    return "unobserved" if set_name == "top_unwrapped" else "observed"


def write_model(path, design, chains, faults, tied, set_name):
    model = design["model"]
    reach = observable(design)
    classes = {}
    rows = []
    for fault in range(2 * len(faults.sites)):
        root = faults.find(fault)
        if root not in classes:
            classes[root] = len(classes)
            rows.append([root, 0])
        if tied[fault]:
            rows[classes[root]][1] = 1
    for row in rows:
        node = faults.nodes[row[0] // 2]
        if row[1] == 0 and not reach[node]:
            row[1] = 2
    with open(path, "w") as out:
        out.write("ATPG 1\n")
        out.write(f"nodes {len(model.ops)}\n")
        for op, flags, fanins in zip(model.ops, model.flags, model.fanins):
            out.write(f"{op} {flags} {len(fanins)} {' '.join(map(str, fanins))}\n")
        out.write(f"inputs {len(design['inputs'])}\n")
        for bit in design["inputs"]:
            out.write(f"{design['pi_node'][bit]} {bit} {input_role(bit, set_name)}\n")
        out.write(f"outputs {len(design['outputs'])}\n")
        for bit in design["outputs"]:
            out.write(f"{design['po_node'][bit]} {bit} {output_role(bit, set_name)}\n")
        out.write(f"flops {len(design['flops'])}\n")
        for record in design["flops"]:
            pins = record["pins"]
            out.write(f"{record['state']} {record['new']} {record['pulse']} {pins.get('SI', -1)} "
                      f"{pins.get('SE', -1)} {int(record['scan'])}\n")
        out.write(f"macros {len(design['macros'])}\n")
        for record in design["macros"]:
            pins = record["inputs"]
            outs = record["outputs"]
            # Clocks, read enable, write enable and write qualifier, then the buses
            if record["kind"] == "ram":
                groups = [[pins["clk"][0], pins["clk"][0], pins["ce_in"][0], pins["ce_in"][0], pins["we_in"][0]],
                          pins["addr_in"], pins["addr_in"], pins["wd_in"],
                          [-1] * len(pins["wd_in"]), outs["rd_out"]]
            else:
                groups = [[pins["wclk"][0], pins["rclk"][0], pins["ren_in"][0], pins["wen_in"][0], -1],
                          pins["raddr_in"], pins["waddr_in"], pins["wdata_in"], pins["wmask_in"],
                          outs["rdata_out"]]
            text = " ".join(f"{len(group)} {' '.join(map(str, group))}" for group in groups)
            out.write(f"{record['kind']} {text}\n")
        out.write(f"chains {len(chains)}\n")
        for chain in chains:
            scan_in = design["pi_node"][f"scan_in[{chain['index']}]"] if "scan_in" not in design["pi_node"] else design["pi_node"]["scan_in"]
            scan_out = design["po_node"][f"scan_out[{chain['index']}]"] if "scan_out" not in design["po_node"] else design["po_node"]["scan_out"]
            out.write(f"{chain['index']} {len(chain['cells'])} {scan_in} {scan_out} "
                      f"{' '.join(map(str, chain['cells']))}\n")
        out.write(f"faults {len(rows)}\n")
        for root, pre in rows:
            out.write(f"{faults.nodes[root // 2]} {root % 2} {pre}\n")
        out.write("end\n")
    return classes, rows


def main():
    parser = argparse.ArgumentParser(description="ATPG front end")
    parser.add_argument("--set", required=True, choices=["part", "top", "top_unwrapped", "case"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    design = build(arguments)
    values = shift_values(design)
    chains = trace_chains(design, values)
    faults, tied, pin_id = fault_list(design)
    classes, rows = write_model(out / "model.txt", design, chains, faults, tied, arguments.set)
    owner = shadows(design)
    print(f"atpg: {len(design['model'].ops)} nodes, {len(design['flops'])} flops, {len(chains)} chains, "
          f"{2 * len(faults.sites)} faults in {len(rows)} classes", flush=True)

    flat = design["flat"]
    scan_cells = []
    position_of = {}
    for chain in chains:
        invert_in = []
        parity = 0
        for position, (flop, segment) in enumerate(zip(chain["cells"], chain["segments"])):
            parity = segment if position == 0 else parity ^ 1 ^ segment
            invert_in.append(parity)
        invert_out = [0] * len(chain["cells"])
        parity = 1 ^ chain["out_parity"]
        for position in range(len(chain["cells"]) - 1, -1, -1):
            invert_out[position] = parity
            parity ^= 1 ^ chain["segments"][position]
        for position, flop in enumerate(chain["cells"]):
            index = design["flops"][flop]["index"]
            position_of[flop] = len(scan_cells)
            scan_cells.append({"inst": flat.instances[index][0], "cell": flat.instances[index][1],
                               "chain": chain["index"], "position": position,
                               "invert_in": invert_in[position], "invert_out": invert_out[position]})
    header = {
        "set": arguments.set if arguments.set != "case" else "part",
        "top": arguments.top,
        "netlists": arguments.netlist,
        "netlist_md5": {path: hashlib.md5(Path(path).read_bytes()).hexdigest() for path in arguments.netlist},
        "inputs": design["inputs"],
        "outputs": design["outputs"],
        "clocks": [port for port in CLOCK_PORTS if port in design["inputs"]],
        "constraints": {"scan_en": 0},
        "scan_cells": scan_cells,
        "chains": [{"index": chain["index"], "scan_in": f"scan_in[{chain['index']}]",
                    "scan_out": f"scan_out[{chain['index']}]", "clock": chain["clock"],
                    "length": len(chain["cells"])} for chain in sorted(chains, key=lambda item: item["index"])],
        "non_scan_flops": [flat.instances[record["index"]][0] for record in design["flops"] if not record["scan"]],
        "macros": [{"inst": flat.instances[record["index"]][0], "cell": flat.instances[record["index"]][1]}
                   for record in design["macros"]],
        "pulse_period_ns": 10,
    }
    if arguments.set == "top_unwrapped":
        header["constraints"].update({port: 1 for port in RESET_PORTS if port in design["inputs"]})
    # Kernel order of scan cells: flop number to header position
    cell_order = [position_of.get(number, -1) for number in range(len(design["flops"]))]
    class_of = [0] * (2 * len(faults.sites))
    for fault in range(2 * len(faults.sites)):
        class_of[fault] = classes[faults.find(fault)]
    shadow = [owner[faults.nodes[root // 2]] for root, _ in rows]
    clamps = {path: [2 * pin + value for pin in pins for value in (0, 1)]
              for path, pins in clamp_faults(design, faults, pin_id).items()}
    side = {"header": header, "sites": faults.sites, "class_of": class_of, "clamps": clamps,
            "pre": [pre for _, pre in rows], "rep": [root for root, _ in rows],
            "shadow": shadow, "cell_order": cell_order, "constraints": CONSTRAINTS}
    with open(out / "design.json", "w") as handle:
        json.dump(side, handle, separators=(",", ":"))


if __name__ == "__main__":
    main()
