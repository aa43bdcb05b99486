#!/usr/bin/env python3
# ======================================================================
# stil.py  STIL form of a pattern set, written and read back
# ======================================================================

import argparse
import json
import re
import sys
import time
from pathlib import Path

import numpy

PERIOD_NS = 10
INPUT_NS = 0
STROBE_NS = 3
RISE_NS = 4
FALL_NS = 9
CLOCKS = ("clk_core", "clk_reg")
LOAD_CHARS = str.maketrans("01X", "01N")
UNLOAD_CHARS = str.maketrans("01X", "LHX")
PI_BACK = str.maketrans("01N", "01X")
PO_BACK = str.maketrans("LHX", "01X")
ZERO = ord("0")


def fail(message):
    sys.exit(f"stil: {message}")


def quoted(name):
    return f'"{name}"'


# ======================================================================
# Pattern file
# ======================================================================

def read_header(path):
    with open(path) as patterns:
        return json.loads(patterns.readline())


def read_patterns(path):
    with open(path) as patterns:
        patterns.readline()
        for line in patterns:
            if line.strip():
                yield json.loads(line)


class Chains:
    """Scan cells of each chain in shift order, with their parities."""

    def __init__(self, header):
        cells = header["scan_cells"]
        self.chains = sorted(header["chains"], key=lambda chain: chain["index"])
        count = len(cells)
        members = {chain["index"]: [None] * chain["length"] for chain in self.chains}
        for index, cell in enumerate(cells):
            row = members.get(cell["chain"])
            if row is None or not 0 <= cell["position"] < len(row) or row[cell["position"]] is not None:
                fail(f"scan cell {cell['inst']} has a bad chain or position")
            row[cell["position"]] = index
        for chain in self.chains:
            if None in members[chain["index"]]:
                fail(f"chain {chain['index']} has a position without a cell")
        self.members = members
        # Shift order: the first character goes to the cell nearest
        # scan_out, which is also the first to come out.
        self.order = {chain["index"]: numpy.array(members[chain["index"]][::-1], dtype=numpy.int64)
                      for chain in self.chains}
        self.invert_in = numpy.array([cell["invert_in"] for cell in cells], dtype=numpy.uint8)
        self.invert_out = numpy.array([cell["invert_out"] for cell in cells], dtype=numpy.uint8)
        self.count = count
        for chain in self.chains:
            row = members[chain["index"]]
            totals = {cells[cell]["invert_in"] ^ cells[cell]["invert_out"] for cell in row}
            if len(totals) != 1:
                fail(f"chain {chain['index']}: the header's parities do not add up along the chain")

    def to_pins(self, states, parities):
        """Pin data of every chain from cell states ('0', '1', 'X')."""
        codes = numpy.frombuffer(states.encode(), dtype=numpy.uint8).copy()
        known = codes != ord("X")
        codes ^= (parities & known).astype(numpy.uint8)
        return {index: codes[order].tobytes().decode() for index, order in self.order.items()}

    def to_states(self, pins, parities):
        """Cell states from the pin data of every chain."""
        codes = numpy.full(self.count, ord("X"), dtype=numpy.uint8)
        for index, order in self.order.items():
            codes[order] = numpy.frombuffer(pins[index].encode(), dtype=numpy.uint8)
        known = codes != ord("X")
        codes ^= (parities & known).astype(numpy.uint8)
        return codes.tobytes().decode()


# ======================================================================
# Writer
# ======================================================================

def capture_name(pattern):
    name = f"capture_{pattern['clock']}"
    if pattern.get("test_mode") == 0:
        name += "_tm0"
    if pattern["pulses"] > 1:
        name += f"_pulses{pattern['pulses']}"
    return name


def write_command(arguments):
    began = time.time()
    header = read_header(arguments.patterns)
    chains = Chains(header)
    inputs = header["inputs"]
    outputs = header["outputs"]
    scan_ins = [chain["scan_in"] for chain in chains.chains]
    scan_outs = [chain["scan_out"] for chain in chains.chains]
    constraints = header.get("constraints", {})
    controls = [name for name in ("scan_en", "test_mode") if name in inputs or name in constraints]
    signals_in = list(dict.fromkeys(list(inputs) + list(header.get("clocks", [])) + controls + scan_ins))
    signals_out = list(dict.fromkeys(list(outputs) + scan_outs))
    clocks = [name for name in CLOCKS if name in signals_in]

    # Capture procedures needed by the set
    captures = {}
    for pattern in read_patterns(arguments.patterns):
        if pattern["pulses"]:
            captures.setdefault(capture_name(pattern), pattern)

    with open(arguments.out, "w") as stil:
        write = stil.write
        write("STIL 1.0;\n\n")
        write(f"Header {{\n  Title \"{header.get('top')} stuck-at patterns, set {header.get('set')}\";\n"
              f"  Source \"{Path(arguments.patterns).name}\";\n}}\n\n")

        # Signals
        write("Signals {\n")
        for name in signals_in:
            scan = " { ScanIn; }" if name in scan_ins else ";"
            write(f"  {quoted(name)} In{scan}\n")
        for name in signals_out:
            scan = " { ScanOut; }" if name in scan_outs else ";"
            write(f"  {quoted(name)} Out{scan}\n")
        write("}\n\n")

        write("SignalGroups {\n")
        for group, names, scan in (("_pi", inputs, ""), ("_po", outputs, ""),
                                   ("_si", scan_ins, " { ScanIn; }"), ("_so", scan_outs, " { ScanOut; }")):
            members = "\n    + ".join(quoted(name) for name in names) if names else ""
            write(f"  {quoted(group)} = '{members}'{scan if scan else ';'}\n")
        write("}\n\n")

        # Timing
        write("Timing {\n")
        for table in ("shift", "capture"):
            write(f"  WaveformTable {quoted(table)} {{\n    Period '{PERIOD_NS}ns';\n    Waveforms {{\n")
            for group in ("_pi", "_si"):
                write(f"      {quoted(group)} {{ 01N {{ '{INPUT_NS}ns' D/U/N; }} }}\n")
            for name in controls:
                write(f"      {quoted(name)} {{ 01 {{ '{INPUT_NS}ns' D/U; }} }}\n")
            for group in ("_po", "_so"):
                write(f"      {quoted(group)} {{ LHX {{ '{INPUT_NS}ns' X; '{STROBE_NS}ns' L/H/X; }} }}\n")
            for name in clocks:
                write(f"      {quoted(name)} {{ P {{ '{INPUT_NS}ns' D; '{RISE_NS}ns' U; '{FALL_NS}ns' D; }} }}\n")
            write("    }\n  }\n")
        write("}\n\n")

        # Chains
        write("ScanStructures {\n")
        for chain in chains.chains:
            index = chain["index"]
            members = chains.members[index]
            write(f"  ScanChain {quoted('chain_' + str(index))} {{\n")
            write(f"    ScanLength {chain['length']};\n")
            write("    ScanCells\n")
            previous = 0
            for cell in members:
                parity = int(chains.invert_in[cell])
                bang = "! " if parity != previous else ""
                write(f"      {bang}{quoted(header['scan_cells'][cell]['inst'])}\n")
                previous = parity
            write("      ! ;\n" if int(chains.invert_out[members[-1]]) else "      ;\n")
            write(f"    ScanIn {quoted(chain['scan_in'])};\n")
            write(f"    ScanOut {quoted(chain['scan_out'])};\n")
            if "scan_en" in controls:
                write(f"    ScanEnable {quoted('scan_en')};\n")
            if chain.get("clock"):
                write(f"    ScanMasterClock {quoted(chain['clock'])};\n")
            total = int(chains.invert_in[members[0]] ^ chains.invert_out[members[0]])
            write(f"    ScanInversion {total};\n")
            write("  }\n")
        write("}\n\n")

        write("PatternBurst \"burst\" {\n  PatList { \"patterns\"; }\n}\n\n")
        write("PatternExec {\n  PatternBurst \"burst\";\n}\n\n")

        # Procedures
        dead = " ".join(f"{quoted(name)}=0;" for name in clocks)
        write("Procedures {\n")
        write("  \"load_unload\" {\n    W \"shift\";\n")
        write("    Ann {* a chain shorter than the longest takes its data in the last shifts "
              "and gives its data in the first *}\n")
        mode = " ".join(f"{quoted(name)}=1;" for name in controls)
        write(f"    V {{ {mode} {dead} \"_so\"=\\r{len(scan_outs)} X; }}\n")
        pulses = " ".join(f"{quoted(name)}=P;" for name in clocks)
        write(f"    Shift {{ V {{ \"_si\"=\\r{len(scan_ins)} #; \"_so\"=\\r{len(scan_outs)} #; {pulses} }} }}\n")
        write("  }\n")
        if inputs:
            write("  \"hold_inputs\" {\n    W \"shift\";\n")
            write(f"    V {{ \"_pi\"=\\r{len(inputs)} #; {dead} }}\n  }}\n")
        for name, pattern in sorted(captures.items()):
            settings = []
            if "scan_en" in controls:
                settings.append("\"scan_en\"=0;")
            if "test_mode" in controls:
                settings.append(f"\"test_mode\"={0 if pattern.get('test_mode') == 0 else 1};")
            write(f"  {quoted(name)} {{\n    W \"capture\";\n")
            write(f"    V {{ {' '.join(settings)} {dead} \"_so\"=\\r{len(scan_outs)} X; }}\n")
            write(f"    V {{ \"_pi\"=\\r{len(inputs)} #; \"_po\"=\\r{len(outputs)} #; }}\n")
            for _ in range(pattern["pulses"]):
                write(f"    V {{ {quoted(pattern['clock'])}=P; \"_po\"=\\r{len(outputs)} X; }}\n")
            write("  }\n")
        write("}\n\n")

        write("MacroDefs {\n  \"test_setup\" {\n    W \"shift\";\n")
        fixed = " ".join(f"{quoted(name)}={constraints.get(name, 1 if name == 'test_mode' else 0)};"
                         for name in controls)
        write(f"    V {{ {dead} {fixed} \"_po\"=\\r{len(outputs)} X; \"_so\"=\\r{len(scan_outs)} X; }}\n")
        write("  }\n}\n\n")

        # Patterns
        write("Pattern \"patterns\" {\n  W \"shift\";\n  \"setup\": Macro \"test_setup\";\n")
        previous = None
        count = 0
        for pattern in read_patterns(arguments.patterns):
            label = f"\"pattern_{pattern['id']}\": "
            if not pattern["pulses"]:
                if set(pattern["po"]) != {"X"} and pattern["po"]:
                    fail(f"pattern {pattern['id']} measures outputs without a capture")
                if set(pattern["pi"]) != {"X"} and inputs:
                    write(f"  {label}Call \"hold_inputs\" {{ \"_pi\"={pattern['pi'].translate(LOAD_CHARS)}; }}\n")
                    label = ""
            write_load(write, label, chains, pattern["load"], previous)
            if pattern["pulses"]:
                write(f"  Call {quoted(capture_name(pattern))} {{ \"_pi\"={pattern['pi'].translate(LOAD_CHARS)}; "
                      f"\"_po\"={pattern['po'].translate(UNLOAD_CHARS)}; }}\n")
            previous = pattern["unload"]
            count += 1
        write_load(write, "\"unload\": ", chains, None, previous)
        write("}\n")
    print(f"stil: {count} patterns, {len(chains.chains)} chains, {len(captures)} capture procedures -> "
          f"{arguments.out} in {time.time() - began:.0f} s")


def write_load(write, label, chains, load, unload):
    """One load_unload call, data at the pins in shift order."""
    write(f"  {label}Call \"load_unload\" {{\n")
    ins = chains.to_pins(load, chains.invert_in) if load else None
    outs = chains.to_pins(unload, chains.invert_out) if unload else None
    for chain in chains.chains:
        index = chain["index"]
        data = ins[index].translate(LOAD_CHARS) if ins else "N" * chain["length"]
        write(f"    {quoted(chain['scan_in'])}={data};\n")
    for chain in chains.chains:
        index = chain["index"]
        data = outs[index].translate(UNLOAD_CHARS) if outs else "X" * chain["length"]
        write(f"    {quoted(chain['scan_out'])}={data};\n")
    write("  }\n")


# ======================================================================
# Reader
# ======================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*)
  | (?P<ann>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expr>'[^']*')
  | (?P<punct>[{};=:!+])
  | (?P<word>[A-Za-z0-9_.#%\\/\[\]-]+)
  | (?P<bad>.)
""", re.X | re.S)


class Parser:
    """Recursive reader of the STIL subset that this project writes."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.tokens = self.scan()
        self.current = next(self.tokens, None)

    def scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment", "ann"):
                continue
            if kind == "bad":
                self.error(f"unreadable character {match.group()!r}", match.start())
            yield kind, match.group(), match.start()

    def error(self, message, position=None):
        if position is None:
            position = self.current[2] if self.current else len(self.text)
        line = self.text.count("\n", 0, position) + 1
        text = self.text[self.text.rfind("\n", 0, position) + 1:].split("\n", 1)[0]
        fail(f"{self.path}: line {line} unparsed, {message}: {text[:120]}")

    def peek(self):
        return self.current[1] if self.current else None

    def take(self, expected=None):
        if self.current is None:
            self.error(f"file ends, {expected or 'more'} expected")
        kind, value, _ = self.current
        if expected is not None and value != expected:
            self.error(f"'{expected}' expected, '{value[:40]}' found")
        self.current = next(self.tokens, None)
        return value

    def name(self):
        if self.current is None or self.current[0] not in ("string", "word"):
            self.error("a name expected")
        return self.take().strip('"')

    def number(self):
        value = self.take()
        if not value.isdigit():
            self.error(f"a number expected, '{value}' found")
        return int(value)

    def data(self):
        """WFC data up to the closing semicolon, with repeats expanded."""
        parts = []
        while self.peek() != ";":
            value = self.take()
            if self.current and value.startswith("\\r"):
                count = int(value[2:])
                parts.append(self.take() * count)
            else:
                parts.append(value)
        self.take(";")
        return "".join(parts)

    def signal_list(self, expression):
        names = re.findall(r'"([^"]*)"', expression)
        rest = re.sub(r'"[^"]*"|\+|\s', "", expression.strip("'"))
        if rest:
            self.error(f"signal expression holds '{rest[:20]}'")
        return names

    # ------------------------------------------------------------------
    # Blocks
    # ------------------------------------------------------------------

    def read(self):
        stil = {"signals": {}, "groups": {}, "tables": {}, "chains": {}, "procedures": {}, "macros": {},
                "patterns": None}
        self.take("STIL")
        self.take("1.0")
        self.take(";")
        while self.current:
            keyword = self.take()
            handler = {"Header": self.header, "Signals": self.signals, "SignalGroups": self.groups,
                       "Timing": self.timing, "ScanStructures": self.structures,
                       "PatternBurst": self.burst, "PatternExec": self.execution,
                       "Procedures": self.procedures, "MacroDefs": self.macros,
                       "Pattern": self.pattern}.get(keyword)
            if handler is None:
                self.error(f"unknown block {keyword}")
            handler(stil)
        return stil

    def header(self, stil):
        self.take("{")
        while self.peek() != "}":
            keyword = self.take()
            if keyword not in ("Title", "Date", "Source"):
                self.error(f"unknown header statement {keyword}")
            self.name()
            self.take(";")
        self.take("}")

    def signals(self, stil):
        self.take("{")
        while self.peek() != "}":
            name = self.name()
            way = self.take()
            if way not in ("In", "Out"):
                self.error(f"signal type {way}")
            scan = None
            if self.peek() == "{":
                self.take("{")
                scan = self.take()
                if scan not in ("ScanIn", "ScanOut"):
                    self.error(f"signal attribute {scan}")
                self.take(";")
                self.take("}")
            else:
                self.take(";")
            stil["signals"][name] = (way, scan)
        self.take("}")

    def groups(self, stil):
        self.take("{")
        while self.peek() != "}":
            name = self.name()
            self.take("=")
            expression = self.take()
            if not expression.startswith("'"):
                self.error("a signal expression expected")
            members = self.signal_list(expression)
            unknown = [member for member in members if member not in stil["signals"]]
            if unknown:
                self.error(f"group {name} names unknown signal {unknown[0]}")
            if self.peek() == "{":
                self.take("{")
                self.take()
                self.take(";")
                self.take("}")
            else:
                self.take(";")
            stil["groups"][name] = members
        self.take("}")

    def timing(self, stil):
        self.take("{")
        while self.peek() != "}":
            self.take("WaveformTable")
            table = self.name()
            self.take("{")
            self.take("Period")
            period = self.take()
            self.take(";")
            self.take("Waveforms")
            self.take("{")
            waves = {}
            while self.peek() != "}":
                target = self.name()
                self.take("{")
                characters = self.take()
                self.take("{")
                events = []
                while self.peek() != "}":
                    time = self.take()
                    if not time.startswith("'"):
                        self.error("an event time expected")
                    event = self.take()
                    self.take(";")
                    events.append((float(time.strip("'").replace("ns", "")), event.split("/")))
                self.take("}")
                self.take("}")
                for position, character in enumerate(characters):
                    waves.setdefault(target, {})[character] = [
                        (time, parts[position] if len(parts) > 1 else parts[0]) for time, parts in events]
            self.take("}")
            self.take("}")
            stil["tables"][table] = {"period": period, "waves": waves}
        self.take("}")

    def structures(self, stil):
        self.take("{")
        while self.peek() != "}":
            self.take("ScanChain")
            name = self.name()
            chain = {"cells": [], "bangs": []}
            self.take("{")
            while self.peek() != "}":
                keyword = self.take()
                if keyword == "ScanLength":
                    chain["length"] = self.number()
                elif keyword in ("ScanIn", "ScanOut", "ScanEnable", "ScanMasterClock"):
                    chain[keyword] = self.name()
                elif keyword == "ScanInversion":
                    chain["inversion"] = self.number()
                elif keyword == "ScanCells":
                    bang = 0
                    while self.peek() != ";":
                        if self.peek() == "!":
                            self.take("!")
                            bang ^= 1
                            continue
                        chain["cells"].append(self.name())
                        chain["bangs"].append(bang)
                        bang = 0
                    chain["tail"] = bang
                else:
                    self.error(f"unknown chain statement {keyword}")
                self.take(";")
            self.take("}")
            stil["chains"][name] = chain
        self.take("}")

    def burst(self, stil):
        self.name()
        self.take("{")
        self.take("PatList")
        self.take("{")
        while self.peek() != "}":
            self.name()
            self.take(";")
        self.take("}")
        self.take("}")

    def execution(self, stil):
        self.take("{")
        self.take("PatternBurst")
        self.name()
        self.take(";")
        self.take("}")

    def procedures(self, stil):
        self.take("{")
        while self.peek() != "}":
            name = self.name()
            self.take("{")
            stil["procedures"][name] = self.statements()
            self.take("}")
        self.take("}")

    def macros(self, stil):
        self.take("{")
        while self.peek() != "}":
            name = self.name()
            self.take("{")
            stil["macros"][name] = self.statements()
            self.take("}")
        self.take("}")

    def pattern(self, stil):
        self.name()
        self.take("{")
        stil["patterns"] = self.statements()
        self.take("}")

    # ------------------------------------------------------------------
    # Statements
    # ------------------------------------------------------------------

    def assignments(self):
        values = {}
        self.take("{")
        while self.peek() != "}":
            name = self.name()
            self.take("=")
            values[name] = self.data()
        self.take("}")
        return values

    def statements(self):
        body = []
        while self.peek() != "}":
            label = None
            if self.current[0] == "string":
                label = self.name()
                self.take(":")
            keyword = self.take()
            if keyword == "W":
                body.append(("W", label, self.name()))
                self.take(";")
            elif keyword in ("V", "C"):
                body.append((keyword, label, self.assignments()))
            elif keyword == "Shift":
                self.take("{")
                body.append(("Shift", label, self.statements()))
                self.take("}")
            elif keyword == "Loop":
                count = self.number()
                self.take("{")
                body.append(("Loop", label, (count, self.statements())))
                self.take("}")
            elif keyword in ("Call", "Macro"):
                name = self.name()
                values = self.assignments() if self.peek() == "{" else {}
                if self.peek() == ";":
                    self.take(";")
                body.append((keyword, label, (name, values)))
            else:
                self.error(f"unknown statement {keyword}")
        return body


# ======================================================================
# Check
# ======================================================================

def check_command(arguments):
    """Reads a STIL file back and compares it with the pattern file."""
    began = time.time()
    header = read_header(arguments.patterns)
    chains = Chains(header)
    try:
        stil = Parser(arguments.stil).read()
    except SystemExit as error:
        print(f"  {error}")
        print(f"{arguments.check}: FAIL, {arguments.stil} not read{arguments.note}")
        return 1
    problems = []

    # Chains
    by_pins = {(chain["ScanIn"], chain["ScanOut"]): chain for chain in stil["chains"].values()
               if "ScanIn" in chain and "ScanOut" in chain}
    if len(stil["chains"]) != len(chains.chains):
        problems.append(f"{len(stil['chains'])} chains, header {len(chains.chains)}")
    parities_in = numpy.zeros(chains.count, dtype=numpy.uint8)
    parities_out = numpy.zeros(chains.count, dtype=numpy.uint8)
    for chain in chains.chains:
        mine = by_pins.get((chain["scan_in"], chain["scan_out"]))
        if mine is None:
            problems.append(f"no chain from {chain['scan_in']} to {chain['scan_out']}")
            continue
        if mine.get("length") != chain["length"]:
            problems.append(f"chain {chain['scan_in']}: ScanLength {mine.get('length')}, header {chain['length']}")
        if len(mine["cells"]) != chain["length"]:
            problems.append(f"chain {chain['scan_in']}: {len(mine['cells'])} ScanCells, header {chain['length']}")
            continue
        names = [header["scan_cells"][cell]["inst"] for cell in chains.members[chain["index"]]]
        if mine["cells"] != names:
            problems.append(f"chain {chain['scan_in']}: ScanCells differ from the header's order")
        parity = 0
        total = sum(mine["bangs"]) + mine.get("tail", 0)
        for cell, bang in zip(chains.members[chain["index"]], mine["bangs"]):
            parity ^= bang
            parities_in[cell] = parity
            parities_out[cell] = (total ^ parity) & 1
        if mine.get("inversion", total & 1) != total & 1:
            problems.append(f"chain {chain['scan_in']}: ScanInversion {mine.get('inversion')} but "
                            f"{total} inversions in ScanCells")
    if not numpy.array_equal(parities_in, chains.invert_in) or not numpy.array_equal(parities_out, chains.invert_out):
        problems.append("inversions of ScanCells differ from the header's parities")

    # Patterns
    if stil["patterns"] is None:
        problems.append("no Pattern block")
        stil["patterns"] = []
    rebuilt = rebuild(stil, chains, header, parities_in, parities_out, problems)
    count = 0
    for expected, got in zip(read_patterns(arguments.patterns), rebuilt):
        count += 1
        for key in ("load", "unload", "pi", "po", "pulses", "clock"):
            if expected[key] != got[key]:
                problems.append(f"pattern {expected['id']}: {key} does not round-trip")
        if expected["pulses"] and expected.get("test_mode") != got["test_mode"]:
            problems.append(f"pattern {expected['id']}: test_mode does not round-trip")
        if str(expected["id"]) != got["id"]:
            problems.append(f"pattern {expected['id']} stands as {got['id']}")
    if count != len(rebuilt):
        problems.append(f"{len(rebuilt)} patterns in the STIL file, {count} in the pattern file")

    size = Path(arguments.stil).stat().st_size
    for problem in problems[:20]:
        print(f"  {problem}")
    figures = (f"{len(rebuilt)} patterns, {len(stil['chains'])} chains, {size / 1e6:.0f} MB read back in "
               f"{time.time() - began:.0f} s")
    verdict = "FAIL" if problems else "PASS"
    print(f"{arguments.check}: {verdict} {figures}" + (f", {len(problems)} problems" if problems else "")
          + arguments.note)
    return 1 if problems else 0


def procedure_shape(stil, name, header):
    """Clock, pulse count and test_mode of a capture procedure."""
    body = stil["procedures"].get(name)
    if body is None:
        return None
    clock = None
    pulses = 0
    test_mode = None
    for kind, _, value in body:
        if kind != "V":
            continue
        for signal, data in value.items():
            if signal in CLOCKS and data == "P":
                clock = signal
                pulses += 1
            if signal == "test_mode":
                test_mode = int(data)
    if "test_mode" not in header["inputs"] and "test_mode" not in header.get("constraints", {}):
        test_mode = None
    return clock, pulses, test_mode


def rebuild(stil, chains, header, parities_in, parities_out, problems):
    """Patterns as the STIL file gives them."""
    patterns = []
    current = None
    by_signal = {chain["scan_in"]: chain["index"] for chain in chains.chains}
    by_out = {chain["scan_out"]: chain["index"] for chain in chains.chains}
    held = None
    for kind, label, value in stil["patterns"]:
        if kind != "Call":
            continue
        name, data = value
        if name == "hold_inputs":
            held = (label, data.get("_pi", "").translate(PI_BACK))
            continue
        if name == "load_unload":
            ins = {by_signal[signal]: text.translate(PI_BACK) for signal, text in data.items() if signal in by_signal}
            outs = {by_out[signal]: text.translate(PO_BACK) for signal, text in data.items() if signal in by_out}
            if len(ins) != len(chains.chains) or len(outs) != len(chains.chains):
                problems.append(f"load_unload {label}: data for {len(ins)} inputs and {len(outs)} outputs")
                continue
            lengths = {chain["index"]: chain["length"] for chain in chains.chains}
            short = [index for index in lengths if len(ins[index]) != lengths[index] or
                     len(outs[index]) != lengths[index]]
            if short:
                problems.append(f"load_unload {label}: chain {short[0]} data of another length than the chain")
                continue
            if current is not None:
                current["unload"] = chains.to_states(outs, parities_out)
                patterns.append(current)
            if label == "unload":
                current = None
                continue
            identifier = held[0] if held else label
            if not identifier or not identifier.startswith("pattern_"):
                problems.append(f"load_unload without a pattern label ({label})")
                identifier = "pattern_?"
            current = {"id": identifier[len("pattern_"):], "load": chains.to_states(ins, parities_in),
                       "pi": held[1] if held else "X" * len(header["inputs"]), "po": "X" * len(header["outputs"]),
                       "pulses": 0, "clock": None, "test_mode": None}
            held = None
            continue
        shape = procedure_shape(stil, name, header)
        if shape is None or current is None:
            problems.append(f"call of {name} outside a pattern or to no procedure")
            continue
        current["clock"], current["pulses"], current["test_mode"] = shape
        current["pi"] = data.get("_pi", "").translate(PI_BACK)
        current["po"] = data.get("_po", "").translate(PO_BACK)
    if current is not None:
        problems.append(f"pattern {current['id']} is never unloaded")
    return patterns


# ======================================================================
# Cycles for the serial bench
# ======================================================================

class Player:
    """Expands the Pattern block into tester cycles."""

    def __init__(self, stil):
        self.stil = stil
        self.signals = stil["signals"]
        self.groups = stil["groups"]
        self.state = {name: ("N" if way == "In" else "X") for name, (way, _) in self.signals.items()}
        self.cycles = []
        self.calls = []
        self.table = None

    def members(self, name):
        return self.groups.get(name, [name])

    def play(self, body, parameters, context):
        for kind, label, value in body:
            if kind == "W":
                self.table = value
            elif kind in ("V", "C"):
                self.vector(value, parameters, kind == "V", context)
            elif kind == "Shift":
                self.shift(value, parameters, context)
            elif kind == "Loop":
                count, inner = value
                for _ in range(count):
                    self.play(inner, parameters, context)
            elif kind == "Call":
                name, data = value
                start = len(self.cycles)
                self.play(self.stil["procedures"][name], data, dict(context, call=name, label=label))
                self.calls.append((start, len(self.cycles), name, label or context.get("last")))
            elif kind == "Macro":
                name, data = value
                self.play(self.stil["macros"][name], data, context)
            if label:
                context["last"] = label

    def vector(self, values, parameters, emit, context, shift=None):
        outputs = {}
        assigned = set()
        for target, data in values.items():
            names = self.members(target)
            if "#" in data:
                if target in parameters:
                    text = parameters[target]
                    if len(text) != len(names):
                        fail(f"{target}: {len(text)} characters for {len(names)} signals")
                    chars = list(text)
                else:
                    chars = [self.shift_char(name, parameters, shift) for name in names]
            else:
                chars = list(data) if len(data) == len(names) else [data] * len(names)
            for name, char in zip(names, chars):
                self.state[name] = char
                assigned.add(name)
                if self.signals[name][0] == "Out":
                    outputs[name] = char
        if emit:
            cycle = dict(self.state)
            for name, (way, _) in self.signals.items():
                if way == "Out" and name not in outputs:
                    cycle[name] = "X"
            self.cycles.append((self.table, cycle, context.get("call"), assigned, context.get("last")))

    def shift_char(self, name, parameters, shift):
        """Character of a scan signal in a shift: shorter inputs come last, outputs first."""
        text = parameters.get(name)
        if text is None or shift is None:
            fail(f"no data for {name}")
        index, count = shift
        if self.signals[name][0] == "In":
            offset = index - (count - len(text))
            return text[offset] if offset >= 0 else "0"
        return text[index] if index < len(text) else "X"

    def shift(self, body, parameters, context):
        count = max((len(text) for text in parameters.values()), default=0)
        for index in range(count):
            for kind, _, value in body:
                if kind != "V":
                    fail("only vectors in a Shift block")
                self.vector(value, parameters, True, context, (index, count))


def timing_of(stil):
    """Drive, strobe and clock edge times of the two tables, in ps."""
    times = set()
    for table in stil["tables"].values():
        waves = table["waves"]
        period = float(table["period"].strip("'").replace("ns", ""))
        drive = waves["_pi"]["0"][0][0]
        strobe = [time for time, event in waves["_po"]["L"] if event == "L"][0]
        clock = [name for name in CLOCKS if name in waves][0]
        rise = [time for time, event in waves[clock]["P"] if event == "U"][0]
        fall = [time for time, event in waves[clock]["P"] if event == "D" and time > rise][0]
        times.add(tuple(int(round(value * 1000)) for value in (period, drive, strobe, rise, fall)))
    if len(times) != 1:
        fail("the waveform tables differ in timing")
    return times.pop()


def cycles(stil, chosen):
    """Cycles of the chosen patterns only, loads and unloads joined."""
    player = Player(stil)
    kept = []
    body = stil["patterns"]
    index = 0
    while index < len(body) and body[index][0] != "Call":
        kept.append(body[index])
        index += 1
    steps = []
    while index < len(body):
        kind, label, value = body[index]
        if kind == "Call" and label and (label.startswith("pattern_") or label == "unload"):
            steps.append([])
        if steps:
            steps[-1].append(body[index])
        index += 1
    patterns = {step[0][1]: step for step in steps}
    previous = None
    for label in [f"pattern_{identifier}" for identifier in chosen] + ["unload"]:
        step = patterns.get(label)
        if step is None:
            fail(f"{label} not in the STIL file")
        step = [list(statement) for statement in step]
        load = [statement for statement in step if statement[0] == "Call" and statement[2][0] == "load_unload"][0]
        name, data = load[2]
        data = dict(data)
        # The unload of the previous chosen pattern replaces the one
        # that the file places here.
        outs = {signal for signal, (way, _) in stil["signals"].items() if way == "Out"}
        for signal in list(data):
            if signal in outs:
                data[signal] = previous.get(signal, "X" * len(data[signal])) if previous else "X" * len(data[signal])
        load[2] = (name, data)
        previous = next_unload(patterns, body, label)
        kept += [tuple(statement) for statement in step]
    player.play(kept, {}, {})
    return player


def next_unload(patterns, body, label):
    """Output data of the load_unload call after the one of pattern label."""
    position = next(number for number, statement in enumerate(body) if statement[1] == label)
    loads = [value[1] for kind, _, value in body[position:] if kind == "Call" and value[0] == "load_unload"]
    return loads[1] if len(loads) > 1 else {}


# ======================================================================
# Command line
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="STIL form of a pattern set")
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write", help="patterns.jsonl to STIL")
    write.add_argument("patterns")
    write.add_argument("out")

    check = commands.add_parser("check", help="read a STIL file back against patterns.jsonl")
    check.add_argument("stil")
    check.add_argument("patterns")
    check.add_argument("--check", default="patterns-stil")
    check.add_argument("--note", default="")

    arguments = parser.parse_args()
    handler = {"write": write_command, "check": check_command}[arguments.command]
    sys.exit(handler(arguments) or 0)


if __name__ == "__main__":
    main()
