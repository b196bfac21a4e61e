#!/usr/bin/env python3
# ============================================================================
# utilization.py : utilization of a level at floorplan and placement
# ============================================================================
"""Utilization is a level's own standard-cell and SRAM area over its own
area: the slice's core, and for the top the die less the slice footprints
and the keep-out. Taps and fill are left out of the cell area, and spares
are counted apart from the other cells. The figure at floorplan takes the
cells of the synthesized netlist, the one after placement those of the
placed DEF. Exits 2 when an input is missing or unreadable."""

import argparse
import re
import sys
from pathlib import Path

SLICE_MASTER = "cfe_slice"
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


class MissingInput(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise MissingInput(f"{path}: {error.strerror}")


def read_settings(paths):
    values = {}
    for path in paths:
        for line in read_text(path).splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size and kind:
                sizes[match.group(1)] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
    if not sizes:
        raise MissingInput("no LEF macro read")
    return sizes


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not units or not die or not components:
        raise MissingInput(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    instances = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M)
    return (x1 - x0) * (y1 - y0), instances


def read_netlist(path):
    text = read_text(path)
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    if not instances:
        raise MissingInput(f"{path}: no instance read")
    return [(name, master) for master, name in instances if master not in ("module", "input", "output", "wire")]


def own_area(instances, sizes, spare_prefix):
    cells = srams = 0.0
    count = spares = 0
    for name, master in instances:
        if master == SLICE_MASTER or master.startswith(SKIPPED):
            continue
        if master not in sizes:
            raise MissingInput(f"no LEF view of {master}")
        area, kind = sizes[master]
        if kind == "BLOCK":
            srams += area
            continue
        cells += area
        if spare_prefix and name.lstrip("\\").startswith(spare_prefix):
            spares += 1
        else:
            count += 1
    return cells, srams, count, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--routed", help="routed DEF, for a third figure")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef)
        die_area, placed = read_def(args.placed)
        if args.level == "slice":
            text = read_text(args.placed)
            die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
            x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
            margin = float(settings["core_margin"])
            area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
            basis = "core"
        else:
            slices = sum(sizes[SLICE_MASTER][0] for _, master in placed if master == SLICE_MASTER)
            if not slices:
                raise MissingInput("placed DEF holds no slice")
            area = die_area - slices - float(settings["keepout_size"]) ** 2
            basis = "die less slices and keep-out"
        prefix = settings.get("spare_prefix", "")
        rows = []
        stages = [("floorplan", read_netlist(args.synth)), ("placement", placed)]
        if args.routed:
            stages.append(("routed", read_def(args.routed)[1]))
        for stage, instances in stages:
            cells, srams, count, spares = own_area(instances, sizes, prefix)
            rows.append((stage, cells, srams, (cells + srams) / area, count, spares))
    except (MissingInput, KeyError, AttributeError, ValueError) as error:
        print(f"utilization: FAIL, cannot read: {error}")
        return 2

    print(f"utilization of {args.level}, own cells and SRAMs over {area:.1f} um2 ({basis})")
    for stage, cells, srams, ratio, count, spares in rows:
        print(f"  {stage:<10} {cells:10.1f} cells + {srams:8.1f} SRAM = {100 * ratio:5.1f}%, "
              f"{count} cells and {spares} spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
