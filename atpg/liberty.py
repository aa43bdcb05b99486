#!/usr/bin/env python3
# ======================================================================
# liberty.py  Cell functions read from Liberty files
# ======================================================================

import gzip
import re
import sys
from pathlib import Path

VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|R|SL)$")


def fail(message):
    sys.exit(f"atpg: {message}")


# ======================================================================
# Boolean expressions
# ======================================================================

EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    """Liberty function as nested tuples: var, const, not, and, or, xor."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPR_TOKEN.match(text, position)
        if not match:
            fail(f"cannot parse function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                fail(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            node = ("var", token)
        else:
            fail(f"unexpected '{token}' in function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = disjunction()
    if index != len(tokens):
        fail(f"trailing text in function '{text}'")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    if kind == "and":
        return int(all(evaluate(term, values) for term in node[1]))
    if kind == "or":
        return int(any(evaluate(term, values) for term in node[1]))
    return evaluate(node[1], values) ^ evaluate(node[2], values)


def variables(node, found=None):
    found = [] if found is None else found
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] in ("not",):
        variables(node[1], found)
    elif node[0] in ("and", "or"):
        for term in node[1]:
            variables(term, found)
    elif node[0] == "xor":
        variables(node[1], found)
        variables(node[2], found)
    return found


# ======================================================================
# Liberty groups
# ======================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.widths = {}
        self.ff = None
        self.latch = False
        self.statetable = False
        self.icg = None
        self.icg_pins = {}

    @property
    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    @property
    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]


def read_text(path):
    path = Path(path)
    if not path.exists():
        fail(f"Liberty file {path} is missing")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}\n]*?)\s*;?(?=\s)", re.S)


CELL_START = re.compile(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")


def read_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        bus_widths = {}
        for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
            if width:
                bus_widths[match.group(1)] = int(width.group(1))
        starts = list(CELL_START.finditer(text))
        chunks = []
        for number, start in enumerate(starts):
            if wanted is None or start.group(1) in wanted:
                end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
                chunks.append(text[start.start():end])
        for chunk in chunks:
            cells.update(read_cells(chunk, bus_widths))
    return cells


def read_cells(text, bus_widths):
    cells = {}
    stack = []
    cell = None
    if True:
        for match in GROUP.finditer(text):
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = Cell(name)
                elif cell is not None and kind == "ff":
                    cell.ff = {"state": name.split(",")[0].strip()}
                elif cell is not None and kind in ("latch", "latch_bank", "ff_bank"):
                    cell.latch = True
                elif cell is not None and kind == "statetable":
                    cell.statetable = True
                continue
            if match.group(0) == "}":
                if not stack:
                    continue
                kind, name = stack.pop()
                if kind == "cell":
                    cells[cell.name] = cell
                    cell = None
                continue
            if cell is None or not stack:
                continue
            key, value = match.group(3), match.group(4).strip().strip('"')
            kind, name = stack[-1]
            if kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                pin = name
                if key == "direction":
                    cell.directions[pin] = value
                elif key == "function":
                    cell.functions[pin] = value
                elif key == "clock" and value == "true":
                    cell.clock_pins.add(pin)
                elif key == "bus_type":
                    cell.widths[pin] = bus_widths.get(value, 1)
                elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                    cell.icg_pins[key] = pin
                elif key == "state_function":
                    cell.functions[pin] = value
            elif kind == "ff" and cell.ff is not None:
                cell.ff[key] = value
            elif kind == "cell" and key == "clock_gating_integrated_cell":
                cell.icg = value
    return cells


def base_name(cell):
    return VT_SUFFIX.sub("", cell)
