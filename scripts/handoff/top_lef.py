#!/usr/bin/env python3
# ============================================================================
# top_lef.py : supply pins and keep-out in the top's abstract
# ============================================================================
"""Rewrites the layout tool's abstract of the top for the chip: supply pins
are the straps on M8 and M9, obstructions stop at M7 and clear the keep-out,
and every bump must land on a strap of its own net. Writes the pins by side
and layer to a report, and exits 1 on any fault."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

SUPPLIES = {"VDD": "POWER", "VDD_P23": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ["M8", "M9"]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
BUMP_LAYER = "M9"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_rows(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file))


def read_boxes(path):
    boxes = {}
    for row in read_rows(path):
        boxes[row["name"]] = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
    return boxes


def read_straps(path):
    straps = defaultdict(list)
    for row in read_rows(path):
        box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        straps[(row["net"], row["layer"])].append(box)
    return straps


def split_macro(text):
    """Header, pin blocks by name, OBS block and tail of the one macro."""
    pins = {}
    order = []
    for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S):
        pins[match.group(1)] = match.group(0)
        order.append(match.group(1))
    first = re.search(r"^  PIN ", text, re.M).start()
    obs = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    if obs is None:
        sys.exit("top_lef: the abstract has no OBS block")
    return text[:first], order, pins, obs.group(0), text[obs.end():]


def pin_shapes(block):
    shapes = []
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    return shapes


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------
def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rect(box, indent):
    return f"{indent}RECT  {' '.join(number(value) for value in box)} ;\n"


def supply_pin(net, straps):
    lines = [f"  PIN {net}\n", "    DIRECTION INOUT ;\n", f"    USE {SUPPLIES[net]} ;\n", "    PORT\n"]
    for layer in SUPPLY_LAYERS:
        boxes = straps.get((net, layer), [])
        if not boxes:
            continue
        lines.append(f"      LAYER {layer} ;\n")
        lines.extend(rect(box, "        ") for box in sorted(boxes))
    lines += ["    END\n", f"  END {net}\n"]
    return "".join(lines)


def obstructions(obs, die, keepout):
    """Each layer's blockage up to M7, clipped to the die and with the
    keep-out cut out; nothing on the supply layers above."""
    x0, y0, x1, y1 = die
    kx0, ky0, kx1, ky1 = keepout
    if (kx1, ky0) != (x1, y0):
        sys.exit("top_lef: the keep-out is not at the die's south-east corner")
    open_boxes = [(x0, y0, kx0, y1), (kx0, ky1, x1, y1)]
    lines = ["  OBS\n"]
    kept = []
    for match in re.finditer(r"^    LAYER (\S+) ;\n((?:^     *RECT .*\n)+)", obs, re.M):
        layer = match.group(1)
        if layer in SUPPLY_LAYERS:
            continue
        if layer[0] == "M" and layer not in ROUTING_LAYERS:
            sys.exit(f"top_lef: unexpected blockage on {layer}")
        lines.append(f"    LAYER {layer} ;\n")
        lines.extend(rect(box, "     ") for box in open_boxes)
        kept.append(layer)
    missing = [layer for layer in ROUTING_LAYERS if layer not in kept]
    if missing:
        sys.exit(f"top_lef: the abstract blocks no {' '.join(missing)}")
    lines.append("  END\n")
    return "".join(lines), kept


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def side_of(box, die):
    x0, y0, x1, y1 = die
    if box[0] <= x0:
        return "west"
    if box[2] >= x1:
        return "east"
    if box[1] <= y0:
        return "south"
    if box[3] >= y1:
        return "north"
    return None


def inside(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def check_bumps(bumps, straps):
    faults = []
    for bump in bumps:
        x, y, pad = float(bump["x_um"]), float(bump["y_um"]), float(bump["pad_um"])
        area = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
        if not any(inside(box, area) for box in straps.get((bump["net"], BUMP_LAYER), [])):
            faults.append(f"bump {bump['net']} at ({x}, {y}) lands on no {bump['net']} strap")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--straps", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.abstract) as file:
        text = file.read()
    outline = read_boxes(args.outline)
    die, keepout = outline["die"], outline["keepout"]
    straps = read_straps(args.straps)
    ports = {row["port"] for row in read_rows(args.ports)}
    head, order, pins, obs, tail = split_macro(text)

    faults = []
    for net in SUPPLIES:
        if net not in pins:
            faults.append(f"no supply pin {net} in the abstract")
        for layer in SUPPLY_LAYERS:
            if not straps.get((net, layer)):
                faults.append(f"no {net} strap on {layer}")
    signals = [name for name in order if name not in SUPPLIES]
    if set(signals) != ports:
        faults.append(f"pins and ports differ: {sorted(set(signals) ^ ports)[:10]}")

    # Signal pins by side and layer
    sides = Counter()
    for name in signals:
        shapes = pin_shapes(pins[name])
        if len(shapes) != 1:
            faults.append(f"pin {name} has {len(shapes)} shapes")
            continue
        layer, box = shapes[0]
        side = side_of(box, die)
        if side is None:
            faults.append(f"pin {name} is not on an edge")
        elif inside(box, keepout):
            faults.append(f"pin {name} is in the keep-out")
        sides[(side, layer)] += 1

    dropped = Counter()
    for net in SUPPLIES:
        for layer, _ in pin_shapes(pins.get(net, "")):
            if layer not in SUPPLY_LAYERS:
                dropped[(net, layer)] += 1

    faults += check_bumps(read_rows(args.bumps), straps)
    blockage, blocked = obstructions(obs, die, keepout)

    with open(args.report, "w") as report:
        report.write("Signal pins by side and layer\n\n")
        report.write(f"{'side':<8}{'layer':<8}{'pins':>6}\n")
        for (side, layer), count in sorted(sides.items(), key=lambda item: (str(item[0][0]), item[0][1])):
            report.write(f"{str(side):<8}{layer:<8}{count:>6}\n")
        report.write("\nSupply pins\n\n")
        report.write(f"{'net':<10}{'layer':<8}{'straps':>7}\n")
        for net in SUPPLIES:
            for layer in SUPPLY_LAYERS:
                report.write(f"{net:<10}{layer:<8}{len(straps.get((net, layer), [])):>7}\n")
        report.write("\nEdge stubs of the supplies below M8, left out of the pins\n\n")
        for (net, layer), count in sorted(dropped.items()):
            report.write(f"{net:<10}{layer:<8}{count:>7}\n")
        report.write(f"\nBlocked layers, all but the keep-out: {' '.join(blocked)}\n")
        report.write("Keep-out: {:.3f} {:.3f} {:.3f} {:.3f} um, open on every layer\n".format(*keepout))
        report.write(f"\n{len(faults)} faults\n")
        for fault in faults:
            report.write(f"  {fault}\n")

    if faults:
        for fault in faults[:20]:
            print(f"top_lef: {fault}")
        sys.exit(1)

    body = "".join(pins[name] for name in signals)
    body += "".join(supply_pin(net, straps) for net in SUPPLIES)
    with open(args.out, "w") as file:
        file.write(head + body + blockage + tail)
    print(f"top_lef: {len(signals)} signal pins, supply pins on {' '.join(SUPPLY_LAYERS)}, "
          f"blockages on {len(blocked)} layers")


if __name__ == "__main__":
    main()
