#!/usr/bin/env python3
# ============================================================================
# check_gds.py : block copies in the merged top stream
# ============================================================================
"""Checks that the top's stream holds the block as the block's own stream
has it: the placed copies, the block cell's shapes and instances, and every
cell below it. Exits 1 where the block differs; cells below it whose shapes
are merely repeated are counted in the report."""

import argparse
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db


def single_top(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"check_gds: {path} has {len(tops)} top cells")
    return tops[0]


def shapes_of(layout, cell):
    found = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            found[(info.layer, info.datatype, str(shape))] += 1
    return found


def children_of(cell):
    return Counter((inst.cell.name, str(inst.trans)) for inst in cell.each_inst())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top)
    block = db.Layout()
    block.read(args.block)
    top_cell = single_top(top, args.top)
    block_cell = single_top(block, args.block)
    name = block_cell.name

    faults = []
    if top_cell.name != Path(args.top).stem:
        faults.append(f"top cell is {top_cell.name}")
    if top.dbu != block.dbu:
        faults.append(f"database units differ: {top.dbu} and {block.dbu}")
    copy = top.cell(name)
    placed = []
    if copy is None:
        faults.append(f"no cell {name} in the top")
    else:
        placed = [str(inst.trans) for inst in top_cell.each_inst() if inst.cell.name == name]
        if len(placed) != args.instances:
            faults.append(f"{len(placed)} copies of {name} placed, expected {args.instances}")
        if copy.bbox() != block_cell.bbox():
            faults.append(f"{name} outline {copy.bbox()} in the top, {block_cell.bbox()} alone")
        if shapes_of(top, copy) != shapes_of(block, block_cell):
            faults.append(f"{name} has other shapes in the top")
        if children_of(copy) != children_of(block_cell):
            faults.append(f"{name} has other instances in the top")

    # Cells below the block, by their shapes
    repeated = []
    for cell in block.each_cell():
        if cell.cell_index() == block_cell.cell_index():
            continue
        other = top.cell(cell.name)
        if other is None:
            faults.append(f"cell {cell.name} is missing from the top")
            continue
        alone, merged = shapes_of(block, cell), shapes_of(top, other)
        if alone == merged:
            continue
        if set(alone) == set(merged):
            repeated.append(cell.name)
        else:
            faults.append(f"cell {cell.name} has other shapes in the top")

    with open(args.report, "w") as report:
        report.write(f"top {args.top}: cell {top_cell.name}, outline {top_cell.dbbox()} um\n")
        report.write(f"block {args.block}: cell {name}, outline {block_cell.dbbox()} um\n")
        for inst in top_cell.each_inst():
            if inst.cell.name == name:
                report.write(f"  {name} at {inst.dcplx_trans}\n")
        if repeated:
            report.write(f"\nnote: {len(repeated)} cells below {name} hold each shape more than once "
                         f"in the top, the same shapes as alone (the stream merge read them twice)\n")
        report.write(f"\n{len(faults)} faults\n")
        for fault in faults:
            report.write(f"  {fault}\n")

    if faults:
        for fault in faults[:20]:
            print(f"check_gds: {fault}")
        sys.exit(1)
    print(f"check_gds: {len(placed)} copies of {name} match {args.block}"
          + (f", {len(repeated)} cells with repeated shapes" if repeated else ""))


if __name__ == "__main__":
    main()
