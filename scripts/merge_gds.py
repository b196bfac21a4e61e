#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : routed DEF and cell streams into one GDS
# ============================================================================
"""Streams a routed DEF and fills its cells from GDS, each cell defined once.
Exits 1 on any fault."""

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db

# The DEF reader makes these cells itself, the rest are LEF masters
DEF_CELL = re.compile(r"^VIA_|_DEF_FILL$")


def fail(message):
    sys.exit(f"merge_gds: {message}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_def(path, tech_file):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology's LEF paths count from the DEF's folder. The reader only
    # warns about a LEF that it cannot find and then drops the vias, so every
    # path is resolved and checked here.
    folder = os.path.dirname(os.path.abspath(path))
    lefs = [os.path.normpath(os.path.join(folder, lef)) for lef in config.lef_files]
    missing = [lef for lef in lefs if not os.path.isfile(lef)]
    if not lefs or missing:
        fail(f"LEF files not found from {folder}: {' '.join(missing) or 'none listed'}")
    config.lef_files = lefs
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(path, options)
    return layout


def read_gds(path, dbu):
    layout = db.Layout()
    layout.read(path)
    if abs(layout.dbu - dbu) > 1e-12:
        fail(f"{path} has a database unit of {layout.dbu} um, the DEF {dbu} um")
    return layout


# The DEF reader gives via shapes as polygons, the stream as boxes
def geometry(shape):
    if shape.is_text():
        key = str(shape.text)
    elif shape.is_path():
        key = str(shape.path)
    else:
        polygon = shape.polygon
        key = str(polygon.bbox()) if polygon.is_box() else str(polygon)
    return key, str(shape.properties()) if shape.has_prop_id() else ""


def content(layout, cell):
    found = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            found[(info.layer, info.datatype, geometry(shape))] += 1
    for inst in cell.each_inst():
        found[(inst.cell.name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))] += 1
    return found


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
class Merge:
    def __init__(self, layout, allow_empty, libraries):
        self.layout = layout
        self.allow_empty = allow_empty
        self.libraries = set(libraries)
        self.sources = {}
        self.renames = {}
        self.filled = set()
        self.origin = Counter()

    def add_library(self, path):
        library = read_gds(path, self.layout.dbu)
        for cell in library.each_cell():
            if cell.name in self.sources:
                fail(f"cell {cell.name} is defined in {self.sources[cell.name][2]} and {path}")
            self.sources[cell.name] = (library, cell, path)

    def add_block(self, path):
        block = read_gds(path, self.layout.dbu)
        tops = block.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells")
        own = tops[0]
        if own.name in self.sources:
            fail(f"block {own.name} of {path} is also defined in {self.sources[own.name][2]}")
        self.sources[own.name] = (block, own, path)

        renames = self.renames.setdefault(id(block), {})
        for index in own.called_cells():
            cell = block.cell(index)
            if cell.name in self.sources:
                other, known, where = self.sources[cell.name]
                if content(block, cell) == content(other, known):
                    continue
                if where in self.libraries:
                    fail(f"cell {cell.name} of {path} differs from {where}")
            else:
                existing = self.layout.cell(cell.name)
                if existing is None or not DEF_CELL.search(cell.name):
                    self.sources[cell.name] = (block, cell, path)
                    continue
                if content(block, cell) == content(self.layout, existing):
                    continue

            # Same name, other shapes: the block keeps its own copy under a
            # name of its own, so that neither side changes.
            name = f"{own.name}_{cell.name}"
            print(f"merge_gds: {cell.name} of {path} differs from the one already read, kept as {name}")
            renames[cell.name] = name
            self.sources[name] = (block, cell, path)

    def fill(self, name):
        target = self.layout.cell(name)
        if name in self.filled or (target is not None and DEF_CELL.search(name)):
            return target.cell_index()
        self.filled.add(name)
        if target is None:
            target = self.layout.create_cell(name)
        else:
            target.clear()
        index = target.cell_index()

        if name not in self.sources:
            if self.allow_empty and self.allow_empty.match(name):
                self.origin["empty"] += 1
                return index
            fail(f"cell {name} is in no GDS given")
        source, cell, path = self.sources[name]
        self.origin[path] += 1
        target.ghost_cell = False

        for layer in source.layer_indexes():
            shapes = cell.shapes(layer)
            if not shapes.is_empty():
                target.shapes(self.layout.layer(source.get_info(layer))).insert(shapes)

        renames = self.renames.get(id(source), {})
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = self.fill(renames.get(inst.cell.name, inst.cell.name))
            self.layout.cell(index).insert(array, inst.prop_id)
        return index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--design", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell library GDS")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS of hardened blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of cells without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.tech)
    top = layout.cell(args.design)
    if top is None:
        fail(f"no cell {args.design} in {args.def_file}")

    merge = Merge(layout, re.compile(args.allow_empty) if args.allow_empty else None, args.cells)
    for path in args.cells:
        merge.add_library(path)
    for path in args.blocks:
        merge.add_block(path)

    # Masters placed in the DEF hold their LEF view until filled
    masters = sorted(layout.cell(index).name for index in top.called_cells())
    for name in masters:
        merge.fill(name)

    # Drop what the DEF reader made but the design does not place
    used = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
    if unused:
        layout.delete_cells(unused)

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    for name in empty:
        if not (merge.allow_empty and merge.allow_empty.match(name)):
            fail(f"cell {name} is empty")
    if len(layout.top_cells()) != 1:
        fail(f"{len(layout.top_cells())} top cells")

    # The writer stamps the time of writing into the library and every cell
    # header. Zero dates are written instead, as the slice's stream has them,
    # so two builds of one commit give the same bytes.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)

    print(f"merge_gds: {args.out}: {layout.cells()} cells, top {args.design}")
    print(f"  {len([cell for cell in layout.each_cell() if DEF_CELL.search(cell.name)]):>5}  from the DEF")
    for origin, count in sorted(merge.origin.items()):
        print(f"  {count:>5}  {'empty, no layout' if origin == 'empty' else origin}")
    if unused:
        print(f"  {len(unused):>5}  dropped, not placed")


if __name__ == "__main__":
    main()
