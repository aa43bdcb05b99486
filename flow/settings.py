# ======================================================================
# settings.py  Reads a level's settings.tcl for the Python scripts
# ======================================================================

import re

LINE = re.compile(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)")


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = LINE.match(line)
            if not match:
                continue
            name, text = match.groups()
            if text.startswith("{"):
                values[name] = text[1:-1].split()
                continue
            try:
                values[name] = float(text)
            except ValueError:
                values[name] = text
    return values
