#!/usr/bin/env python3
# ============================================================================
# utilization.py : utilization of a level at floorplan, placement and route
# ============================================================================
"""Utilization of cfe_slice or cfe_top, judged at floorplan and reported
after placement and route. Exits 1 below the target at floorplan and 2 when
an input is missing or unreadable."""

import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

TARGET = 0.54
KEEPOUT = 30.0
SLICE_MASTER = "cfe_slice"
SLICE_COUNT = 4
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


class MissingInput(Exception):
    pass


@dataclass
class Figure:
    cells: float
    srams: float
    area: float
    basis: str
    count: int
    spares: int

    @property
    def ratio(self):
        return (self.cells + self.srams) / self.area

    @property
    def meets_target(self):
        return self.ratio >= TARGET

    def formula(self):
        return f"({self.cells:.1f} cells + {self.srams:.1f} SRAM) / {self.basis} = {100 * self.ratio:.2f}%"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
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
    """Die and every component, placed or not."""
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not units or not die or not components:
        raise MissingInput(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    instances = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M)
    return x1 - x0, y1 - y0, instances


# ----------------------------------------------------------------------------
# Own cells and area
# ----------------------------------------------------------------------------
def measure(level, path, sizes, settings):
    """Own cells and SRAMs of a level in one DEF over its own area."""
    width, height, instances = read_def(path)
    prefix = settings.get("spare_prefix", "")
    cells = srams = slices = 0.0
    count = spares = found = 0
    for name, master in instances:
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            raise MissingInput(f"no LEF view of {master}")
        area, kind = sizes[master]
        if master == SLICE_MASTER:
            found += 1
            slices += area
            continue
        if kind == "BLOCK":
            srams += area
            continue
        cells += area
        if prefix and name.lstrip("\\").startswith(prefix):
            spares += 1
        else:
            count += 1

    if level == "slice":
        if "core_margin" not in settings:
            raise MissingInput("settings: no core_margin")
        margin = float(settings["core_margin"])
        area = (width - 2 * margin) * (height - 2 * margin)
        basis = f"{area:.1f} core"
    else:
        if found != SLICE_COUNT:
            raise MissingInput(f"{path}: {found} slices, not {SLICE_COUNT}")
        area = width * height - slices - KEEPOUT * KEEPOUT
        basis = f"({width * height:.1f} die - {slices:.1f} slices - {KEEPOUT * KEEPOUT:.0f} keep-out)"
    return Figure(cells, srams, area, basis, count, spares)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan DEF")
    parser.add_argument("--placed", help="placed DEF with the spares")
    parser.add_argument("--routed", help="routed DEF")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef)
        # The floorplan stage reads the synthesized netlist and adds only
        # taps, so the floorplan DEF gives the synthesized cells and SRAMs.
        stages = [("floorplan", args.floorplan), ("placed", args.placed), ("routed", args.routed)]
        figures = [(stage, measure(args.level, path, sizes, settings)) for stage, path in stages if path]
    except (MissingInput, KeyError, ValueError) as error:
        print(f"utilization: FAIL, cannot read: {error}")
        return 2

    passed = figures[0][1].meets_target
    print(f"{args.level}: {args.floorplan}, at least {100 * TARGET:.0f}% at floorplan")
    for stage, figure in figures:
        verdict = ("PASS" if passed else "FAIL") if stage == "floorplan" else ""
        print(f"{verdict:<4}  {stage:<10} {figure.formula()}, {figure.count} cells and {figure.spares} spares")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
