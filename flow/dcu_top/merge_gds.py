#!/usr/bin/env python3
# ======================================================================
# merge_gds.py  Partition layout into the streamed top GDS
# ======================================================================

import argparse
import sys

import klayout.db as db


def signature(layout, cell):
    """Shape counts and boxes by layer, and the instances, of one cell."""
    layers = []
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        layers.append((str(layout.get_info(index)), shapes.size(), str(cell.bbox_per_layer(index))))
    children = sorted((layout.cell(inst.cell_index).name, str(inst.trans))
                      for inst in cell.each_inst())
    return sorted(layers), children


class Merger:
    def __init__(self, top, part, block):
        self.top = top
        self.part = part
        self.block = block
        self.mapping = {}
        self.shared = []
        self.renamed = []

    def target_of(self, index):
        """Cell of the top that stands for a cell of the partition GDS."""
        if index in self.mapping:
            return self.mapping[index]
        cell = self.part.cell(index)
        name = cell.name
        existing = self.top.cell(name)
        if existing is not None:
            if signature(self.part, cell) == signature(self.top, existing):
                self.mapping[index] = existing.cell_index()
                self.shared.append(name)
                return existing.cell_index()
            name = "%s_%s" % (name, self.block)
            self.renamed.append(cell.name)
        new = self.top.create_cell(name)
        self.mapping[index] = new.cell_index()
        self.copy(cell, new)
        return new.cell_index()

    def copy(self, source, destination):
        for index in self.part.layer_indexes():
            shapes = source.shapes(index)
            if shapes.is_empty():
                continue
            destination.shapes(self.top.layer(self.part.get_info(index))).insert(shapes)
        for inst in source.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = self.target_of(inst.cell_index)
            destination.insert(array)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_gds", help="streamed top, partitions empty")
    parser.add_argument("part_gds", help="the partition's own GDS")
    parser.add_argument("out_gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--copies", type=int, required=True, help="instances expected")
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top_gds)
    part = db.Layout()
    part.read(args.part_gds)
    if abs(top.dbu - part.dbu) > 1e-12:
        sys.exit("merge_gds: database units differ, %g against %g" % (top.dbu, part.dbu))

    top_cell = top.cell(args.top)
    target = top.cell(args.block)
    source = part.cell(args.block)
    if top_cell is None or target is None:
        sys.exit("merge_gds: %s or %s missing in %s" % (args.top, args.block, args.top_gds))
    if source is None or source.is_empty():
        sys.exit("merge_gds: no layout of %s in %s" % (args.block, args.part_gds))
    if not target.is_empty():
        sys.exit("merge_gds: %s already has a layout in %s" % (args.block, args.top_gds))

    # ------------------------------------------------------------------
    # Placed copies
    # ------------------------------------------------------------------

    copies = [inst for inst in top_cell.each_inst() if inst.cell_index == target.cell_index()]
    mirrored = sum(1 for inst in copies if inst.trans.is_mirror())
    if len(copies) != args.copies:
        sys.exit("merge_gds: %d copies of %s, %d expected" % (len(copies), args.block, args.copies))

    # ------------------------------------------------------------------
    # Partition layout under the top's cell of the same name
    # ------------------------------------------------------------------

    # Cells that both files hold are shared only where their shapes
    # agree. A via cell of the same name but other shapes is renamed.
    merger = Merger(top, part, args.block)
    merger.mapping[source.cell_index()] = target.cell_index()
    merger.copy(source, target)

    if target.bbox() != source.bbox():
        sys.exit("merge_gds: %s box %s, %s in its own GDS" % (args.block, target.bbox(), source.bbox()))

    empty = sorted(cell.name for cell in top.each_cell()
                   if cell.is_empty() and cell.name != args.top)
    top.write(args.out_gds)
    print("merge_gds: %d copies of %s (%d mirrored), %d cells shared, %d renamed%s" % (
        len(copies), args.block, mirrored, len(merger.shared), len(merger.renamed),
        "".join(" " + name for name in merger.renamed)))
    print("merge_gds: cells without layout: %s" % (" ".join(empty) or "none"))
    print("merge_gds: wrote %s, %d cells" % (args.out_gds, top.cells()))


if __name__ == "__main__":
    main()
