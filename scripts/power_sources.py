#!/usr/bin/env python3
# ============================================================================
# power_sources.py : sign-off feed points from the top's bump map
# ============================================================================
"""Writes the [power] sources of the top's sign-off configuration from the
bump map and the M9 straps of the layout, or with --check exits 1 where the
configuration no longer matches them."""

import argparse
import csv
import re
import sys
from pathlib import Path

NETS = ["VDD", "VDD_P23", "VSS"]
FEED_LAYER = "M9"
FEED_HEIGHTS = 3

STRIPE = re.compile(
    r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE "
    r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)"
)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_bumps(path):
    with open(path, newline="") as file:
        return [
            (row["net"], float(row["x_um"]), float(row["y_um"]), float(row["pad_um"]))
            for row in csv.DictReader(file)
        ]


def read_straps(path):
    """Upright straps on the feed layer: net -> [(x, half width, y low, y high)] in um."""
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {net: [] for net in NETS}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for layer, width, x0, y0, x1, y1 in STRIPE.findall(block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if layer != FEED_LAYER or x0 != x1:
                continue
            low, high = sorted((int(y0), int(y1)))
            straps[net].append((int(x0) / scale, int(width) / scale / 2, low / scale, high / scale))
    return straps


# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
def feed_points(bumps, straps):
    """Points on every strap of a pad's own net that lies wholly under the pad,
    at FEED_HEIGHTS heights across it."""
    points = {net: [] for net in NETS}
    for net, x, y, pad in bumps:
        step = pad / FEED_HEIGHTS
        heights = [y - pad / 2 + (j + 0.5) * step for j in range(FEED_HEIGHTS)]
        under = sorted(
            {sx for sx, half, low, high in straps[net]
             if sx - half >= x - pad / 2 - 1e-6 and sx + half <= x + pad / 2 + 1e-6
             and low <= heights[0] and high >= heights[-1]}
        )
        if not under:
            raise SystemExit(f"power_sources: no {net} strap under the bump at ({x}, {y})")
        points[net].extend((sx, sy) for sx in under for sy in heights)
    return points


def power_block(points):
    lines = []
    for net in NETS:
        lines.append(f"sources.{net} = [")
        row = [f'["{FEED_LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[net]]
        for start in range(0, len(row), FEED_HEIGHTS):
            lines.append("  " + ", ".join(row[start:start + FEED_HEIGHTS]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
SOURCES = re.compile(r"^sources\.(\w+) = \[\n.*?^\]\n", re.S | re.M)


def replace_sources(config, block):
    found = list(SOURCES.finditer(config))
    if [match.group(1) for match in found] != NETS:
        raise SystemExit("power_sources: the configuration must hold sources."
                         + ", sources.".join(NETS) + " in turn under [power]")
    return config[:found[0].start()] + block + config[found[-1].end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bumps", required=True, help="bump map, bumps.csv of the grid stage")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose straps are fed")
    parser.add_argument("--config", required=True, help="sign-off configuration to write")
    parser.add_argument("--check", action="store_true", help="only compare, exit 1 on a difference")
    args = parser.parse_args()

    block = power_block(feed_points(read_bumps(args.bumps), read_straps(args.def_file)))
    config = Path(args.config).read_text()
    updated = replace_sources(config, block)
    count = sum(line.count("[\"") for line in block.splitlines())
    if args.check:
        if updated != config:
            print(f"power_sources: {args.config} does not follow {args.bumps}; "
                  f"run make top-power-sources", file=sys.stderr)
            return 1
        print(f"power_sources: {count} feed points follow the bump map")
        return 0
    if updated != config:
        Path(args.config).write_text(updated)
        print(f"power_sources: wrote {count} feed points to {args.config}")
    else:
        print(f"power_sources: {args.config} already follows the bump map")
    return 0


if __name__ == "__main__":
    sys.exit(main())
