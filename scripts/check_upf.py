#!/usr/bin/env python3
# ======================================================================
# check_upf.py  Power intent against the RTL clamps and layout
# ======================================================================

import argparse
import re
import sys

VALUELESS = {"-include_scope", "-no_shift", "-no_isolation", "-force_isolation", "-update"}


class Failure(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------
# UPF commands
# ----------------------------------------------------------------------

def split_words(command, where):
    """Tcl words of one command, with braces taken literally."""
    words = []
    index = 0
    while index < len(command):
        char = command[index]
        if char.isspace():
            index += 1
            continue
        if char == "{":
            depth = 0
            start = index
            while index < len(command):
                if command[index] == "{":
                    depth += 1
                elif command[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth:
                raise Failure(f"{where}: unbalanced braces")
            words.append(command[start + 1:index])
            index += 1
            continue
        start = index
        while index < len(command) and not command[index].isspace():
            index += 1
        word = command[start:index]
        if re.search(r"[\[\]$\"\\]", word):
            raise Failure(f"{where}: substitution in '{word}' is not read by this check")
        words.append(word)
    return words


def parse_upf(path):
    commands = []
    text = read(path).replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        where = f"{path}:{number}"
        words = split_words(line, where)
        name, options, positional = words[0], {}, []
        rest = iter(words[1:])
        for word in rest:
            if word in VALUELESS:
                options[word] = True
            elif word.startswith("-"):
                value = next(rest, None)
                if value is None:
                    raise Failure(f"{where}: {word} has no value")
                options.setdefault(word, []).append(value)
            else:
                positional.append(word)
        commands.append({"name": name, "options": options, "args": positional, "where": where})
    return commands


def option(command, name, default=None):
    values = command["options"].get(name)
    if values is None:
        return default
    if values is True or len(values) != 1:
        raise Failure(f"{command['where']}: {name} given {'without a value' if values is True else 'twice'}")
    return values[0]


def select(commands, name):
    return [command for command in commands if command["name"] == name]


def named(commands, name):
    table = {}
    for command in select(commands, name):
        if len(command["args"]) != 1:
            raise Failure(f"{command['where']}: {name} needs exactly one name")
        key = command["args"][0]
        if key in table:
            raise Failure(f"{command['where']}: {name} {key} given twice")
        table[key] = command
    return table


# ----------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------

def module_outputs(path, module):
    text = read(path)
    header = re.search(rf"\bmodule\s+{module}\b(.*?)^\s*\);", text, re.S | re.M)
    if not header:
        raise Failure(f"{path}: no port list of {module}")
    outputs = re.findall(r"^\s*output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)*(\w+)", header.group(1), re.M)
    if not outputs:
        raise Failure(f"{path}: {module} has no output")
    return outputs


def instances(path, module):
    text = re.sub(r"//[^\n]*", "", read(path))
    found = {}
    for match in re.finditer(rf"^\s*{module}\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(2)):
            pins[pin] = re.sub(r"\s+", "", net)
        found[match.group(1)] = pins
    return found


def clamp_values(path):
    """Clamp value of each partition-side input of the clamp module."""
    text = re.sub(r"//[^\n]*", "", read(path))
    if not re.search(r"assign\s+open\s*=\s*!\s*isolate\s*;", text):
        raise Failure(f"{path}: no 'open = !isolate', so the enable sense is unknown")
    values = {}
    for target, expression in re.findall(r"assign\s+(\w+)\s*=\s*([^;]*);", text):
        expression = re.sub(r"\s+", "", expression)
        if target == "open":
            continue
        low = re.fullmatch(r"(\w+)&(?:open|\{\w*\{open\}\})", expression)
        high = re.fullmatch(r"(\w+)\|isolate", expression)
        if low:
            port, value = low.group(1), "0"
        elif high:
            port, value = high.group(1), "1"
        else:
            raise Failure(f"{path}: clamp of {target} is neither an AND with open nor an OR with isolate")
        if port in values:
            raise Failure(f"{path}: {port} is clamped twice")
        values[port] = value
    return values


# ----------------------------------------------------------------------
# Layout settings
# ----------------------------------------------------------------------

def settings(path, names):
    text = read(path)
    found = {}
    for name in names:
        match = re.search(rf"^\s*set\s+{name}\s+(\S+)", text, re.M)
        if not match:
            raise Failure(f"{path}: no {name}")
        found[name] = match.group(1)
    return found


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def supply_of(commands, domain_name):
    """Power and ground nets of a domain's primary supply set."""
    domains = named(commands, "create_power_domain")
    sets = named(commands, "create_supply_set")
    if domain_name not in domains:
        raise Failure(f"no power domain {domain_name}")
    supply = option(domains[domain_name], "-supply")
    if not supply or supply.split()[0] != "primary" or len(supply.split()) != 2:
        raise Failure(f"{domains[domain_name]['where']}: {domain_name} has no primary supply set")
    return functions(sets, supply.split()[1])


def functions(sets, set_name):
    if set_name not in sets:
        raise Failure(f"no supply set {set_name}")
    table = {}
    for function in sets[set_name]["options"].get("-function", []):
        role, net = function.split()
        table[role] = net
    if set(table) != {"power", "ground"}:
        raise Failure(f"{sets[set_name]['where']}: {set_name} needs a power and a ground function")
    return table["power"], table["ground"]


def check_supplies(commands, expected):
    errors = []
    ports = named(commands, "create_supply_port")
    nets = named(commands, "create_supply_net")
    if set(ports) != expected or set(nets) != expected:
        errors.append(f"supply ports {sorted(ports)} and nets {sorted(nets)}, layout uses {sorted(expected)}")
    connected = {}
    for command in select(commands, "connect_supply_net"):
        for port in option(command, "-ports", "").split():
            connected[port] = command["args"][0]
    for net in expected:
        if connected.get(net) != net:
            errors.append(f"supply port {net} is not connected to net {net}")
    return errors


def states(commands):
    table = {}
    for command in select(commands, "add_port_state"):
        port = command["args"][0]
        for state in command["options"].get("-state", []):
            words = state.split()
            table.setdefault(port, {})[words[0]] = words[1:]
    return table


def check_top(upf, rtl, top_settings, part_settings, errors):
    commands = parse_upf(upf)
    always_on = top_settings["power_net"]
    switched = top_settings["part_power_net"]
    ground = top_settings["ground_net"]

    # Supplies against the layout
    if part_settings["power_net"] != switched or part_settings["ground_net"] != ground:
        errors.append(f"layout settings disagree: partition on {part_settings['power_net']}/"
                      f"{part_settings['ground_net']}, top gives {switched}/{ground}")
    errors += check_supplies(commands, {always_on, switched, ground})
    if supply_of(commands, "PD_TOP") != (always_on, ground):
        errors.append(f"PD_TOP is not on {always_on} and {ground}")
    if supply_of(commands, "PD_CL") != (switched, ground):
        errors.append(f"PD_CL is not on {switched} and {ground}")

    # Domain elements
    domains = named(commands, "create_power_domain")
    if domains["PD_TOP"]["options"].get("-include_scope") is not True:
        errors.append("PD_TOP does not include the top scope")
    parts = instances(rtl["top"], "dcu_part")
    clamps = instances(rtl["top"], "top_clamp")
    if not parts:
        raise Failure(f"{rtl['top']}: no dcu_part instance")
    elements = option(domains["PD_CL"], "-elements", "").split()
    for element in elements:
        if element not in parts:
            errors.append(f"PD_CL element {element} is no dcu_part instance of {rtl['top']}")
    for part in parts:
        if part not in elements:
            errors.append(f"dcu_part instance {part} is not in PD_CL")
    for name, command in domains.items():
        if name not in ("PD_TOP", "PD_CL"):
            errors.append(f"{command['where']}: unexpected domain {name}")

    # Supply states
    table = states(commands)
    if "OFF" in table.get(always_on, {}):
        errors.append(f"{always_on} has an OFF state but is always on")
    if "OFF" not in table.get(switched, {}):
        errors.append(f"{switched} has no OFF state")
    levels = {tuple(values) for port in (always_on, switched) for name, values in table.get(port, {}).items()
              if name != "OFF"}
    if len(levels) != 1:
        errors.append(f"the supplies differ in voltage {sorted(levels)}, so level shifters are needed")
    pst_rows = []
    for pst in select(commands, "create_pst"):
        order = option(pst, "-supplies", "").split()
        for row in select(commands, "add_pst_state"):
            if option(row, "-pst") == pst["args"][0]:
                pst_rows.append(dict(zip(order, option(row, "-state", "").split())))
    if not any(row.get(always_on) == "ON" and row.get(switched) == "ON" for row in pst_rows):
        errors.append("no power state with both supplies on")
    if not any(row.get(always_on) == "ON" and row.get(switched) == "OFF" for row in pst_rows):
        errors.append(f"no power state with {switched} off and {always_on} on")
    for row in pst_rows:
        if row.get(always_on) != "ON":
            errors.append(f"power state {row} turns {always_on} off")
    for command in select(commands, "set_level_shifter"):
        if command["options"].get("-no_shift") is not True:
            errors.append(f"{command['where']}: level shifter on a single-voltage design")

    # Isolation of every partition output
    outputs = module_outputs(rtl["part"], "dcu_part")
    values = clamp_values(rtl["clamp"])
    sets = named(commands, "create_supply_set")
    rules = [rule for rule in select(commands, "set_isolation")]
    for rule in rules:
        for element in option(rule, "-elements", "").split():
            instance, _, port = element.partition("/")
            if instance not in parts or (port and port not in outputs):
                errors.append(f"{rule['where']}: isolation element {element} does not exist")
    for part, pins in parts.items():
        clamp = next((name for name, clamp_pins in clamps.items()
                      if any(net == pins.get(port) for net in clamp_pins.values() for port in outputs)), None)
        if clamp is None:
            errors.append(f"no top_clamp instance takes the outputs of {part}")
            continue
        enable = clamps[clamp].get("isolate")
        for port in outputs:
            clamp_port = next((name for name, net in clamps[clamp].items() if net == pins.get(port)), None)
            if clamp_port not in values:
                errors.append(f"{part}/{port} reaches no clamp gate of {clamp}")
                continue
            expected = values[clamp_port]
            rule = applicable(rules, part, port)
            if rule is None:
                errors.append(f"{part}/{port} has no isolation rule")
                continue
            where = f"{rule['where']} ({rule['args'][0]})"
            if option(rule, "-domain") != "PD_CL":
                errors.append(f"{where}: {part}/{port} isolated outside PD_CL")
            if option(rule, "-clamp_value", "0") != expected:
                errors.append(f"{where}: {part}/{port} clamps to {option(rule, '-clamp_value', '0')}, "
                              f"{clamp} holds it at {expected}")
            if option(rule, "-location") != "parent":
                errors.append(f"{where}: {part}/{port} is not isolated in the parent")
            if option(rule, "-isolation_signal") != enable or option(rule, "-isolation_sense") != "high":
                errors.append(f"{where}: {part}/{port} enable is not {enable} active high")
            if functions(sets, option(rule, "-isolation_supply_set", "")) != (always_on, ground):
                errors.append(f"{where}: {part}/{port} isolation is not supplied by {always_on}")
    return commands


def applicable(rules, part, port):
    """The rule of a port: one naming the port wins over one naming its instance."""
    for level in (f"{part}/{port}", part):
        found = []
        for rule in rules:
            if level not in option(rule, "-elements", "").split():
                continue
            if level == part and option(rule, "-applies_to", "outputs") not in ("outputs", "both"):
                continue
            found.append(rule)
        if len(found) > 1:
            raise Failure(f"{part}/{port} has {len(found)} isolation rules at one level: "
                          + ", ".join(rule["args"][0] for rule in found))
        if found:
            return found[0]
    return None


def check_part(upf, part_settings, errors):
    commands = parse_upf(upf)
    power, ground = part_settings["power_net"], part_settings["ground_net"]
    errors += check_supplies(commands, {power, ground})
    domains = named(commands, "create_power_domain")
    if len(domains) != 1:
        errors.append(f"{upf}: one domain expected, found {sorted(domains)}")
    for name, command in domains.items():
        if command["options"].get("-include_scope") is not True:
            errors.append(f"{command['where']}: {name} does not include the partition scope")
        if supply_of(commands, name) != (power, ground):
            errors.append(f"{command['where']}: {name} is not on {power} and {ground}")
    if "OFF" not in states(commands).get(power, {}):
        errors.append(f"{upf}: {power} has no OFF state")
    if select(commands, "set_isolation"):
        errors.append(f"{upf}: the partition's outputs are isolated in the parent, not in the block")


def main():
    parser = argparse.ArgumentParser(description="Check the UPF against the RTL clamps and the layout supplies")
    parser.add_argument("--top-upf", default="upf/dcu_top.upf")
    parser.add_argument("--part-upf", default="upf/dcu_part.upf")
    parser.add_argument("--top-rtl", default="rtl/top/dcu_top.sv")
    parser.add_argument("--part-rtl", default="rtl/part/dcu_part.sv")
    parser.add_argument("--clamp-rtl", default="rtl/top/top_clamp.sv")
    parser.add_argument("--top-settings", default="flow/dcu_top/settings.tcl")
    parser.add_argument("--part-settings", default="flow/dcu_part/settings.tcl")
    args = parser.parse_args()

    errors = []
    try:
        top_settings = settings(args.top_settings, ("power_net", "part_power_net", "ground_net"))
        part_settings = settings(args.part_settings, ("power_net", "ground_net"))
        rtl = {"top": args.top_rtl, "part": args.part_rtl, "clamp": args.clamp_rtl}
        commands = check_top(args.top_upf, rtl, top_settings, part_settings, errors)
        check_part(args.part_upf, part_settings, errors)
    except Failure as failure:
        errors.append(str(failure))

    for error in errors:
        print(f"check_upf: {error}")
    if errors:
        print(f"check_upf: FAIL, {len(errors)} problems")
        return 1
    rules = len(select(commands, "set_isolation"))
    print(f"check_upf: PASS, {rules} isolation rules cover every partition output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
