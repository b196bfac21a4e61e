#!/usr/bin/env python3
# ============================================================================
# check_gds.py : block copies in the merged top stream
# ============================================================================
"""Checks that the top's stream holds the block as the block's own stream
has it: the placed copies, the block cell's shapes and instances, and every
cell below it. Counts the shapes that a cell of the top holds more often than
its source (the block or the cell library) and the cells that the stream
defines more than once, and checks that both streams carry the zero date in
every library and cell header. Exits 1 on any fault or a count above zero."""

import argparse
import struct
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


def read_records(path):
    """Counts the definitions of each cell name in the raw stream, since the
    reader merges a cell defined twice into one, and the headers by date."""
    with open(path, "rb") as file:
        data = file.read()
    defined, placed, dates = Counter(), set(), Counter()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            sys.exit(f"check_gds: {path}: broken record at byte {position}")
        if record in (0x06, 0x12):
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            if record == 0x06:
                defined[name] += 1
            else:
                placed.add(name)
        elif record in (0x01, 0x05):
            if length != 28:
                sys.exit(f"check_gds: {path}: header of {length} bytes at byte {position}")
            dates[struct.unpack_from(">12h", data, position + 4)] += 1
        elif record == 0x04:
            return defined, placed, dates
        position += length
    sys.exit(f"check_gds: {path}: stream ends without ENDLIB")


# BGNLIB and BGNSTR hold a modification and an access date of six fields
# each. Any date other than zero fails, because two builds of one commit must
# give the same bytes.
def stamped_headers(path, dates):
    stamped = {date: count for date, count in dates.items() if any(date)}
    if not stamped:
        return None
    year, month, day, hour, minute, second = min(stamped)[:6]
    # Older writers count the year from 1900
    if year < 1900:
        year += 1900
    return (f"{path}: {sum(stamped.values())} of {sum(dates.values())} headers carry a date, "
            f"the earliest {year:04d}-{month:02d}-{day:02d} {hour:02d}:{minute:02d}:{second:02d}")


def repeated_shapes(layout, cell, source):
    """Shapes of a cell held more often than in its source cell. Some library
    cells repeat shapes of their own (V0 cuts in ASAP7), which is no fault."""
    found = shapes_of(layout, cell)
    allowed = shapes_of(*source) if source else Counter()
    own = sum(min(count, allowed[key]) - 1 for key, count in found.items() if allowed[key] > 1)
    extra = sum(count - max(1, allowed[key]) for key, count in found.items() if count > max(1, allowed[key]))
    return extra, own


def children_of(cell):
    return Counter((inst.cell.name, str(inst.trans)) for inst in cell.each_inst())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--library", nargs="*", default=[], help="cell library GDS, the source of the standard cells")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # The reader refuses a stream that defines a cell twice, so that count
    # comes first and ends the check.
    defined, placed, top_dates = read_records(args.top)
    twice = {cell_name: count for cell_name, count in defined.items() if count > 1}
    if twice:
        with open(args.report, "w") as report:
            report.write(f"top {args.top}\n\ncells defined more than once: {len(twice)}\n")
            for cell_name, count in sorted(twice.items()):
                report.write(f"  {cell_name:<40} {count:>8}\n")
        sys.exit(f"check_gds: {len(twice)} cells defined more than once: {' '.join(sorted(twice))}")

    top = db.Layout()
    top.read(args.top)
    block = db.Layout()
    block.read(args.block)
    libraries = []
    for path in args.library:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    top_cell = single_top(top, args.top)
    block_cell = single_top(block, args.block)
    name = block_cell.name

    faults = []
    _, _, block_dates = read_records(args.block)
    for path, dates in ((args.top, top_dates), (args.block, block_dates)):
        stamped = stamped_headers(path, dates)
        if stamped:
            faults.append(stamped)
    if top_cell.name != Path(args.top).stem:
        faults.append(f"top cell is {top_cell.name}")
    if top.dbu != block.dbu:
        faults.append(f"database units differ: {top.dbu} and {block.dbu}")
    copy = top.cell(name)
    placed_copies = []
    if copy is None:
        faults.append(f"no cell {name} in the top")
    else:
        placed_copies = [str(inst.trans) for inst in top_cell.each_inst() if inst.cell.name == name]
        if len(placed_copies) != args.instances:
            faults.append(f"{len(placed_copies)} copies of {name} placed, expected {args.instances}")
        if copy.bbox() != block_cell.bbox():
            faults.append(f"{name} outline {copy.bbox()} in the top, {block_cell.bbox()} alone")
        if shapes_of(top, copy) != shapes_of(block, block_cell):
            faults.append(f"{name} has other shapes in the top")
        if children_of(copy) != children_of(block_cell):
            faults.append(f"{name} has other instances in the top")

    # Cells below the block, by their shapes. Cells that hold the same shapes
    # more often are counted with the repeated shapes below.
    for cell in block.each_cell():
        if cell.cell_index() == block_cell.cell_index():
            continue
        other = top.cell(cell.name)
        if other is None:
            faults.append(f"cell {cell.name} is missing from the top")
            continue
        if set(shapes_of(block, cell)) != set(shapes_of(top, other)):
            faults.append(f"cell {cell.name} has other shapes in the top")

    # Repeated shapes
    repeated, inherited = {}, Counter()
    for cell in top.each_cell():
        source = None
        for layout in [block] + libraries:
            if layout.cell(cell.name) is not None:
                source = (layout, layout.cell(cell.name))
                break
        extra, own = repeated_shapes(top, cell, source)
        if extra:
            repeated[cell.name] = extra
        if own:
            inherited[cell.name] = own
    undefined = sorted(placed - set(defined))
    if repeated:
        faults.append(f"{sum(repeated.values())} repeated shapes in {len(repeated)} cells")

    with open(args.report, "w") as report:
        report.write(f"top {args.top}: cell {top_cell.name}, outline {top_cell.dbbox()} um\n")
        report.write(f"block {args.block}: cell {name}, outline {block_cell.dbbox()} um\n")
        for inst in top_cell.each_inst():
            if inst.cell.name == name:
                report.write(f"  {name} at {inst.dcplx_trans}\n")

        report.write(f"\nrepeated shapes: {sum(repeated.values())} in {len(repeated)} cells\n")
        for cell_name, count in sorted(repeated.items(), key=lambda item: (-item[1], item[0])):
            report.write(f"  {cell_name:<40} {count:>8}\n")
        report.write("cells defined more than once: 0\n")
        for path, dates in ((args.top, top_dates), (args.block, block_dates)):
            dated = sum(count for date, count in dates.items() if any(date))
            report.write(f"headers with a date: {dated} of {sum(dates.values())} in {path}\n")
        if inherited:
            report.write(f"note: {sum(inherited.values())} shapes in {len(inherited)} cells are repeated "
                         f"in their source cell already, and not counted\n")
        if undefined:
            report.write(f"note: placed without layout: {' '.join(undefined)}\n")
        if not args.library:
            report.write("note: no cell library given, so cells outside the block count every repeat\n")

        report.write(f"\n{len(faults)} faults\n")
        for fault in faults:
            report.write(f"  {fault}\n")

    if faults:
        for fault in faults[:20]:
            print(f"check_gds: {fault}")
        sys.exit(1)
    print(f"check_gds: {len(placed_copies)} copies of {name} match {args.block}, no repeated shapes")


if __name__ == "__main__":
    main()
