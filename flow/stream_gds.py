#!/usr/bin/env python3
# ======================================================================
# stream_gds.py  Streams a routed DEF with its cell layouts
# ======================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="platform .lyt")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--cells", nargs="+", required=True, help="cell GDS files")
    parser.add_argument("--allow-empty", default="", help="regular expression")
    args = parser.parse_args()

    # ------------------------------------------------------------------
    # Run-time copy of the technology
    # ------------------------------------------------------------------

    # The platform's .lyt names its LEF relative to the DEF's folder, and
    # a DEF read from elsewhere then loses its vias with only a warning.
    # The copy beside the GDS names every LEF by its full path.
    with open(args.tech) as handle:
        text = handle.read()
    lef_paths = "".join(
        "<lef-files>%s</lef-files>" % os.path.abspath(path) for path in args.lef
    )
    text = re.sub(r"<lef-files>.*?</lef-files>", lambda match: lef_paths, text, count=1)
    text = re.sub(r"<base-path>.*?</base-path>", "<base-path/>", text, count=1)
    tech_copy = os.path.join(os.path.dirname(os.path.abspath(args.gds_file)),
                             os.path.basename(args.tech))
    with open(tech_copy, "w") as handle:
        handle.write(text)

    tech = db.Technology()
    tech.load(tech_copy)
    options = tech.load_layout_options

    # ------------------------------------------------------------------
    # DEF, then the cells' own layouts in place of their abstracts
    # ------------------------------------------------------------------

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("stream_gds: no cell %s in %s" % (args.top, args.def_file))

    # Only LEF macros are cleared, so via cells keep their shapes.
    macros = set()
    for path in args.lef:
        with open(path) as handle:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()

    for path in args.cells:
        layout.read(path)

    # ------------------------------------------------------------------
    # Top cell alone, and cells without a layout
    # ------------------------------------------------------------------

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(
        cell.name for cell in result.each_cell()
        if cell.is_empty() and cell.name != args.top
    )
    refused = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        print("stream_gds: %s has no layout%s" % (name, "" if name in refused else " (allowed)"))
    if refused:
        sys.exit("stream_gds: %d cells have no layout" % len(refused))

    result.write(args.gds_file)
    print("stream_gds: wrote %s, %d cells" % (args.gds_file, result.cells()))


if __name__ == "__main__":
    main()
