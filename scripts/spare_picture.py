#!/usr/bin/env python3
# ======================================================================
# spare_picture.py  Layout picture with the spare clusters marked
# ======================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PREFIX = "spare_"

# DEF orientation about the origin
ORIENTS = {
    "N":  db.DTrans.R0,  "W":  db.DTrans.R90,  "S":  db.DTrans.R180, "E":  db.DTrans.R270,
    "FN": db.DTrans.M90, "FW": db.DTrans.M135, "FS": db.DTrans.M0,   "FE": db.DTrans.M45,
}

# Marker layers and colours, one entry for each --spares
MARKERS = [
    (db.LayerInfo(1000, 0, "SPARES"),       0xffff00),
    (db.LayerInfo(1001, 0, "BLOCK_SPARES"), 0xff00ff),
]
BLACK_BOX     = (db.LayerInfo(1002, 0, "BLACK_BOX"), 0x34487a)
RING_DATATYPE = 1

# Metals, vias and die area
SHOWN          = set(range(18, 96)) | {235}
DIM_BRIGHTNESS = -170
BACKGROUND     = "#000000"
RING_PIXELS    = 4
WORKERS        = 4


class PictureError(Exception):
    pass


# ----------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise PictureError("no macro size in the LEF files")
    return sizes


def spare_boxes(path, sizes):
    """Box of every spare cell in um, grouped by cluster."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = text.find("\nEND COMPONENTS", start.end()) if start else -1
    if not units or end < 0:
        raise PictureError(f"{path}: no UNITS or COMPONENTS section")
    dbu = float(units.group(1))

    clusters = {}
    for item in text[start.end():end].split(";"):
        words = item.split()
        if len(words) < 3 or not words[1].startswith(PREFIX):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not place:
            raise PictureError(f"{path}: spare {words[1]} is not placed")
        if words[2] not in sizes:
            raise PictureError(f"{path}: no LEF size for {words[2]}")

        # DEF places the lower-left corner of the oriented outline
        width, height = sizes[words[2]]
        outline = db.DTrans(ORIENTS[place.group(3)], db.DVector()) * db.DBox(0, 0, width, height)
        corner = db.DPoint(int(place.group(1)) / dbu, int(place.group(2)) / dbu)
        box = outline.moved(corner - outline.p1)

        cluster = words[1][len(PREFIX):].split("_")[0]
        clusters.setdefault(cluster, []).append(box)
    if not clusters:
        raise PictureError(f"{path}: no instance named {PREFIX}*")
    return clusters


# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

def add_layer(view, index, layer, datatype, colour):
    """Solid layer at full brightness, drawn above those before it."""
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)


def main():
    parser = argparse.ArgumentParser(description="Draws a level's GDS dimmed, with its spare cells on top")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True, help="layer properties of the PDK")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs giving the cell and block sizes")
    parser.add_argument("--spares", nargs=2, action="append", required=True, metavar=("CELL", "DEF"),
                        help="mark the spares of DEF in GDS cell CELL (at most two)")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.spares) > len(MARKERS):
        parser.error(f"at most {len(MARKERS)} --spares")

    try:
        sizes = lef_sizes(args.lef)
        groups = [(cell, spare_boxes(path, sizes)) for cell, path in args.spares]
    except (OSError, PictureError) as error:
        sys.exit(f"spare_picture: {error}")

    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("drawing-workers", str(WORKERS))
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.load_layout(args.gds, False)
    view.max_hier()
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    die = top.dbbox()

    # Layout dimmed, metals and vias only
    view.load_layer_props(args.lyp)
    node = view.begin_layers()
    while not node.at_end():
        node.current().visible = node.current().source_layer in SHOWN
        node.current().fill_brightness = DIM_BRIGHTNESS
        node.current().frame_brightness = DIM_BRIGHTNESS
        node.next()

    # The memories are empty cells in the GDS, so their LEF outlines are
    # drawn instead.
    info, colour = BLACK_BOX
    outlines = layout.layer(info)
    for cell in layout.each_cell():
        if cell.is_empty() and cell.name in sizes:
            cell.shapes(outlines).insert(db.DBox(0, 0, *sizes[cell.name]))
    add_layer(view, index, info.layer, info.datatype, colour)

    # The ring keeps a cluster visible where its cells are a pixel wide.
    ring = RING_PIXELS * die.width() / args.width
    for (info, colour), (cell_name, clusters) in zip(MARKERS, groups):
        cell = layout.cell(cell_name)
        if cell is None:
            sys.exit(f"spare_picture: no cell {cell_name} in {args.gds}")
        marks = layout.layer(info)
        rings = layout.layer(db.LayerInfo(info.layer, RING_DATATYPE, info.name + "_RING"))
        for boxes in clusters.values():
            bound = db.DBox()
            for box in boxes:
                cell.shapes(marks).insert(box)
                bound += box
            outer = db.Region(bound.enlarged(2 * ring, 2 * ring).to_itype(layout.dbu))
            inner = db.Region(bound.enlarged(ring, ring).to_itype(layout.dbu))
            cell.shapes(rings).insert(outer - inner)
        count = sum(len(boxes) for boxes in clusters.values())
        print(f"{cell_name}: {count} spares in {len(clusters)} clusters")

        add_layer(view, index, info.layer, info.datatype, colour)
        add_layer(view, index, info.layer, RING_DATATYPE, colour)

    height = round(args.width * die.height() / die.width())
    view.zoom_box(die)
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
