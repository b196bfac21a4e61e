#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : pictures of a metal-only ECO from its DEF
# ============================================================================
"""Draws the changed region of a layout and the whole die beside it: cells in
grey, macros outlined, the ECO's rerouted nets in colour and the spares it
used in red. The router's own picture cannot highlight without a display."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import MissingInput, read_lef_sizes  # noqa: E402

LAYER_COLOURS = {
    "M1": (150, 150, 150), "M2": (30, 110, 220), "M3": (220, 60, 60), "M4": (30, 160, 60),
    "M5": (200, 120, 20), "M6": (140, 60, 200), "M7": (20, 170, 170),
}
WHITE, CELL, MACRO, SPARE, USED, BOX = (255, 255, 255), (215, 215, 215), (90, 90, 90), (120, 120, 200), (230, 20, 20), (230, 20, 20)


class Canvas:
    def __init__(self, width, height, window):
        self.width, self.height = width, height
        self.window = window
        self.pixels = bytearray(WHITE * (width * height))

    def point(self, x, y):
        x0, y0, x1, y1 = self.window
        return (int((x - x0) / (x1 - x0) * (self.width - 1)),
                int((y1 - y) / (y1 - y0) * (self.height - 1)))

    def fill(self, box, colour):
        ax, ay = self.point(box[0], box[3])
        bx, by = self.point(box[2], box[1])
        for row in range(max(ay, 0), min(by, self.height - 1) + 1):
            start = max(ax, 0)
            end = min(bx, self.width - 1)
            if end >= start:
                self.pixels[3 * (row * self.width + start):3 * (row * self.width + end + 1)] = bytes(colour) * (end - start + 1)

    def outline(self, box, colour, thick=1):
        x0, y0, x1, y1 = box
        step_x = (self.window[2] - self.window[0]) / self.width * thick
        step_y = (self.window[3] - self.window[1]) / self.height * thick
        for edge in ((x0, y0, x1, y0 + step_y), (x0, y1 - step_y, x1, y1),
                     (x0, y0, x0 + step_x, y1), (x1 - step_x, y0, x1, y1)):
            self.fill(edge, colour)

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * row * self.width:3 * (row + 1) * self.width])
                        for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def read_layout(path, wanted):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    components = re.findall(r"^\s*- (\S+) (\S+).*?\( (-?\d+) (-?\d+) \) (\w+)",
                            text[start:text.index("END COMPONENTS", start)], re.M)
    placed = [(name, master, int(x) / units, int(y) / units, orient) for name, master, x, y, orient in components]

    # Wires of the wanted nets: each ROUTED or NEW part is a layer and points
    wires = {}
    start = text.index("\nNETS")
    for entry in text[start:text.index("END NETS", start)].split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in wanted:
            continue
        segments = []
        for part in re.split(r"\+ ROUTED|NEW", entry)[1:]:
            layer = part.split()[0]
            last = None
            for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                x = last[0] if point.group(1) == "*" else int(point.group(1)) / units
                y = last[1] if point.group(2) == "*" else int(point.group(2)) / units
                if last is not None:
                    segments.append((layer, last[0], last[1], x, y))
                last = (x, y)
        wires[match.group(1).replace("\\", "")] = segments
    return die, placed, wires


def draw(canvas, placed, sizes, wires, used, spare_prefix, width_um):
    for name, master, x, y, orient in placed:
        if master not in sizes:
            continue
        w, h, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (x, y, x + w, y + h)
        if kind.startswith("BLOCK"):
            canvas.outline(box, MACRO, 2)
        elif name in used:
            canvas.fill(box, USED)
        elif name.startswith(spare_prefix):
            canvas.fill(box, SPARE)
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            canvas.fill(box, CELL)
    for segments in wires.values():
        for layer, x0, y0, x1, y1 in segments:
            half = width_um / 2
            canvas.fill((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half),
                        LAYER_COLOURS.get(layer, (0, 0, 0)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--record", required=True, help="spares used, tab-separated with a spare column")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--region", required=True, help="PNG of the area")
    parser.add_argument("--whole", required=True, help="PNG of the die")
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    try:
        nets = {line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()}
        lines = Path(args.record).read_text().splitlines()
        column = lines[0].split("\t").index("spare")
        used = {line.split("\t")[column] for line in lines[1:]}
        sizes = read_lef_sizes(args.lef)
        die, placed, wires = read_layout(args.def_path, nets)
    except (OSError, ValueError, AttributeError, MissingInput) as error:
        print(f"eco_picture: {error}")
        return 2
    missing = sorted(nets - set(wires))
    if missing or not used:
        print(f"eco_picture: {len(missing)} changed nets without wire in the DEF, first {missing[:1]}; {len(used)} spares")
        return 1

    x0, y0, x1, y1 = args.area
    region = Canvas(1200, int(1200 * (y1 - y0) / (x1 - x0)), args.area)
    draw(region, placed, sizes, wires, used, args.spare_prefix, 0.15)
    region.write(args.region)

    whole = Canvas(560, int(560 * (die[3] - die[1]) / (die[2] - die[0])), die)
    draw(whole, placed, sizes, wires, used, args.spare_prefix, 0.8)
    whole.outline(args.area, BOX, 2)
    whole.write(args.whole)
    print(f"eco_picture: {len(wires)} nets and {len(used)} spares drawn in {args.region} and {args.whole}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
