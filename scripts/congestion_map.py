#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : placed cells by unit and global-route overflow
# ============================================================================
"""Draw a placed or routed top DEF as a PNG: standard cells coloured by
their unit, macros grey, and the gcells of a global-route congestion report
in red. Written with the standard library alone, so it runs anywhere."""

import argparse
import re
import struct
import sys
import zlib

UNITS = (
    ("u_pkt_build", (0, 90, 255)),
    ("u_lookup", (0, 170, 0)),
    ("u_reg_fabric", (200, 120, 0)),
    ("u_fb_ingress", (150, 0, 200)),
    ("u_icrc", (0, 200, 200)),
    ("u_axis_out", (120, 60, 0)),
    ("gen_isolation", (255, 0, 255)),
    ("u_p23_ctrl", (255, 0, 0)),
    ("spare_", (0, 0, 0)),
)
OTHER = (160, 160, 160)
MACRO = (225, 225, 225)
CONGESTED = (255, 0, 0)
SKIPPED = ("TAP", "FILL", "DECAP")

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
GCELL = re.compile(r"congestion:\d+\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def colour(name, master, sizes):
    if master in sizes and sizes[master][1] > 1.0:
        return MACRO
    for prefix, value in UNITS:
        if name.lstrip("\\").startswith(prefix):
            return value
    return OTHER


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and slice LEFs")
    parser.add_argument("--congestion", help="congestion report of global routing")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_path).read()
    die = re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not die or not units or "END COMPONENTS" not in text:
        sys.exit("congestion_map: no die, units or components in the DEF")
    dbu = float(units.group(1))
    width = int(int(die.group(3)) / dbu * args.scale) + 1
    height = int(int(die.group(4)) / dbu * args.scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, value):
        for y in range(max(0, int(y0 * args.scale)), min(height, max(int(y0 * args.scale) + 1, int(y1 * args.scale)))):
            row = pixels[height - 1 - y]
            for x in range(max(0, int(x0 * args.scale)), min(width, max(int(x0 * args.scale) + 1, int(x1 * args.scale)))):
                row[x] = value

    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    drawn = 0
    for name, master, x, y in COMPONENT.findall(components):
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            sys.exit(f"congestion_map: no size for {master}")
        x, y = int(x) / dbu, int(y) / dbu
        fill(x, y, x + sizes[master][0], y + sizes[master][1], colour(name, master, sizes))
        drawn += 1
    if drawn == 0:
        sys.exit("congestion_map: no placed instance in the DEF")

    gcells = 0
    if args.congestion:
        for x0, y0, x1, y1 in GCELL.findall(open(args.congestion).read()):
            fill(float(x0), float(y0), float(x1), float(y1), CONGESTED)
            gcells += 1
    write_png(args.out, pixels, width, height)
    print(f"congestion_map: {drawn} instances, {gcells} congested gcells")


if __name__ == "__main__":
    main()
