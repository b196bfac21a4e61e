#!/usr/bin/env python3
# ============================================================================
# report_ir.py : drop feed points, drop report and maps of each rail
# ============================================================================
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_png import Canvas, text_width  # noqa: E402

NETS = ["VDD", "VDD_P23", "VSS"]
SCALE = 1.25
PIXELS_PER_UM = 2
COLOURS = [(0.00, (40, 30, 110)), (0.25, (40, 120, 240)), (0.50, (40, 200, 120)),
           (0.75, (245, 205, 40)), (1.00, (215, 35, 35))]


def settings(path):
    values = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(\S+)", Path(path).read_text(), re.M):
        values[name] = value
    return values


def read_bumps(path):
    with open(path, newline="") as file:
        return [(row["net"], float(row["x_um"]), float(row["y_um"]), float(row["pad_um"]))
                for row in csv.DictReader(file)]


# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# The sign-off configuration's sources, each checked to lie on a pad of its
# own net, are written as the analysis's source files.
def write_sources(args):
    config = tomllib.loads(Path(args.config).read_text())
    sources = config.get("power", {}).get("sources", {})
    values = settings(args.settings)
    supply = float(values["supply_voltage"])
    size = float(values["m9_width"])
    bumps = read_bumps(args.bumps)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    faults = []
    for net in NETS:
        points = sources.get(net, [])
        if not points:
            faults.append(f"{args.config} has no sources for {net}")
        lines = []
        for layer, x, y in points:
            pads = [bump for bump in bumps if bump[0] == net
                    and abs(x - bump[1]) <= bump[3] / 2 and abs(y - bump[2]) <= bump[3] / 2]
            if not pads:
                faults.append(f"{net} source ({x}, {y}) lies on no {net} pad of {args.bumps}")
            lines.append(f"{x:.3f},{y:.3f},{size:.3f},{0.0 if net == 'VSS' else supply:.3f}")
        (out / f"sources_{net}.vsrc").write_text("\n".join(lines) + "\n")
    for fault in faults[:10]:
        print(f"ir: {fault}")
    print(f"ir: {'FAIL' if faults else 'PASS'}, feed points "
          + ", ".join(f"{net} {len(sources.get(net, []))}" for net in NETS))
    return 1 if faults else 0


# ----------------------------------------------------------------------------
# Drop of each rail
# ----------------------------------------------------------------------------
def read_voltages(path):
    """Instance, x, y, volts of every pin on the rail, and the lines not read."""
    rows = []
    unread = []
    with open(path, newline="") as file:
        reader = csv.reader(file)
        next(reader, None)
        for fields in reader:
            try:
                rows.append((fields[0], float(fields[-3]), float(fields[-2]), float(fields[-1])))
            except (ValueError, IndexError):
                unread.append(reader.line_num)
    return rows, unread


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    for (low, first), (high, second) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(first, second))
    return COLOURS[-1][1]


def draw_map(path, net, pins, blocks, die, bumps, top_mv, title, note, source):
    x0, y0, x1, y1 = die
    width = int((x1 - x0) * PIXELS_PER_UM)
    height = int((y1 - y0) * PIXELS_PER_UM)
    left, top, legend = 12, 70, 150
    canvas = Canvas(width + left + legend, height + top + 40)

    def px(x):
        return left + (x - x0) * PIXELS_PER_UM

    def py(y):
        return top + (y1 - y) * PIXELS_PER_UM

    canvas.fill(px(x0), py(y1), px(x1), py(y0), (60, 60, 60))

    # Blocks on the rail are filled with their drop, the others outlined
    by_instance = {}
    for name, _, _, drop in pins:
        by_instance[name] = max(drop, by_instance.get(name, 0.0))
    for name, box in blocks.items():
        bx0, by0, bx1, by1 = box
        if name in by_instance:
            canvas.fill(px(bx0), py(by1), px(bx1), py(by0), colour(by_instance[name] / top_mv))
        canvas.outline(px(bx0), py(by1), px(bx1), py(by0), (200, 200, 200))

    # Cells, the highest drop drawn last
    for name, x, y, drop in sorted(pins, key=lambda pin: pin[3]):
        if name in blocks:
            continue
        canvas.fill(px(x) - 1, py(y) - 1, px(x) + 1, py(y) + 1, colour(drop / top_mv))

    for bump_net, bx, by, pad in bumps:
        if bump_net == net:
            canvas.outline(px(bx - pad / 2), py(by + pad / 2), px(bx + pad / 2), py(by - pad / 2),
                           (255, 255, 255))

    # Title and colour scale in mV
    canvas.text(left, 8, title, scale=2)
    canvas.text(left, 32, note, scale=1)
    canvas.text(left, 44, "Colour: drop in mV at 1.25 x peak. White squares: this rail's bumps.", scale=1)
    canvas.text(left, 56, source[:130], scale=1)
    bar_x = left + width + 20
    bar_top, bar_bottom = top, top + height
    steps = np.linspace(1.0, 0.0, bar_bottom - bar_top)
    for row, fraction in enumerate(steps):
        canvas.fill(bar_x, bar_top + row, bar_x + 24, bar_top + row + 1, colour(fraction))
    canvas.outline(bar_x, bar_top, bar_x + 24, bar_bottom, (0, 0, 0))
    for fraction in (1.0, 0.75, 0.5, 0.25, 0.0):
        row = bar_top + (1.0 - fraction) * (bar_bottom - bar_top - 1)
        label = f"{fraction * top_mv:.1f}"
        canvas.fill(bar_x + 24, row, bar_x + 30, row + 1, (0, 0, 0))
        canvas.text(bar_x + 34, row - 7, label, scale=2)
    canvas.text(bar_x, bar_bottom + 10, "mV", scale=2)
    canvas.text(left, top + height + 10, f"Die {x1 - x0:.1f} x {y1 - y0:.1f} um", scale=2)
    canvas.write(path)


def signoff_drops(path):
    """Drop of each rail in the sign-off report: percent, mV and place."""
    report = json.loads(Path(path).read_text())
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        found = re.match(r"\s*([0-9.]+) %.*?, ([0-9.]+) mV at (.*)$", item.get("text", ""))
        if match and found:
            drops[match.group(1)] = (float(found.group(1)), float(found.group(2)), found.group(3))
    return drops


def write_report(args):
    try:
        signed = signoff_drops(args.signoff)
    except (OSError, ValueError) as error:
        print(f"ir: FAIL, no sign-off report: {error}")
        return 1
    missing = [net for net in NETS if net not in signed]
    if missing:
        print(f"ir: FAIL, {args.signoff} has no drop of {', '.join(missing)}")
        return 1
    values = settings(args.settings)
    supply = float(values["supply_voltage"])
    limits = tomllib.loads(Path(args.limits).read_text())
    share_pct = float(limits["limits"]["ir_drop_pct"])
    scaled_share_pct = SCALE * share_pct
    folder = Path(args.ir)

    blocks = {}
    die = None
    with open(folder / "ir_blocks.csv", newline="") as file:
        for row in csv.DictReader(file):
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            if row["instance"] == "die":
                die = box
            else:
                blocks[row["instance"]] = box
    bumps = read_bumps(args.bumps)

    # Drops are kept at 1.25 x peak, as the maps show them
    results = {}
    for net in NETS:
        path = folder / f"ir_{net}.csv"
        try:
            rows, unread = read_voltages(path)
        except OSError as error:
            print(f"ir: FAIL, {error}")
            return 1
        if unread:
            print(f"ir: FAIL, {path} has {len(unread)} lines that are not a pin's voltage, first line {unread[0]}")
            return 1
        if not rows:
            print(f"ir: FAIL, {path} holds no voltage")
            return 1
        pins = []
        for name, x, y, volts in rows:
            drop = volts if net == "VSS" else supply - volts
            pins.append((name, x, y, 1000.0 * SCALE * drop))
        results[net] = pins
    top_mv = max(scaled_share_pct / 100 * supply * 1000,
                 max(pin[3] for pins in results.values() for pin in pins))

    lines = [
        "Hand-off static drop of cfe_top (ESTIMATE)",
        "",
        f"Source: {args.source}.",
        f"Activity: {args.power_source}.",
        "",
        "The load is the cells' power in the sustained workload (power.rpt) and each SRAM's specified",
        "power on top of its Liberty power, as sign-off counts them. A given load replaces a cell's",
        "Liberty power in the solver, so each slice is given the sum of its cells and SRAMs. An SRAM",
        "is given its specified power alone, because the solver draws the SRAM's Liberty power on top",
        "of a given load and leaves it out of its printed total. The printed total on each rail is",
        "checked within 1% against the load less the SRAMs' Liberty power (ir_loads.csv).",
        "The analysis runs at peak, and its drops are scaled by 1.25, which is exact",
        "for a resistive grid with fixed currents. The feed points are those of the sign-off",
        f"configuration, each checked to lie on a bump pad of its net in {args.bumps}.",
        "Each feed point is a square of the M9 strap's width (m9_width), as sign-off takes it.",
        "The analysis runs in the sign-off timer's grid solver, which matches the dump's ports and",
        "only a few inner pins, so the top's own cells draw about a tenth less than in power.rpt.",
        "The platform gives M8 and M9 no resistance, so they take ir_m8_m9_rc of flow/top/settings.tcl",
        "(0.4 ohm a square). Each slice is one load on its supply pins, as at sign-off, so the drop inside",
        "a slice's own grid (its own share of the budget) is not in these figures. The SRAMs have a",
        "typical view only.",
        "",
        "Release 1.4's hand-off gave each SRAM the sum, so the solver drew its Liberty power twice",
        "(3.3 mW more on each top SRAM, 10.0 mW on VDD). VDD then read 1.89% at peak at the MAC",
        "table's SRAM against sign-off's 1.42%, and 1.40% without it, so the cause is 0.49 points.",
        "It put 0.02 points on VSS as well, and none on VDD_P23, which feeds no SRAM. The worst point",
        "of VSS and VDD_P23 is at a slice.",
        "",
        f"The top's share of the limit is {share_pct:.1f}% at peak, which is {scaled_share_pct:.1f}% at 1.25 x peak,",
        "and the slice's share makes up 3% at 1.25 x peak. Each figure below is set against the share",
        "at its own load. The worst drop of each rail is given at peak and at 1.25 x peak, the mean",
        "at 1.25 x peak:",
        "",
        f"{'rail':<8} {'peak mV':>8} {'peak %':>7} {'share %':>8} {'1.25x mV':>9} {'1.25x %':>8} {'share %':>8} "
        f"{'verdict':<7} {'mean mV':>8}  where",
        "-" * 113,
    ]
    for net in NETS:
        pins = results[net]
        name, x, y, worst = max(pins, key=lambda pin: pin[3])
        pct = 100.0 * worst / 1000.0 / supply
        peak_pct = pct / SCALE
        verdict = "met" if peak_pct <= share_pct and pct <= scaled_share_pct else "MISSED"
        mean = sum(pin[3] for pin in pins) / len(pins)
        lines.append(f"{net:<8} {worst / SCALE:8.2f} {peak_pct:7.2f} {share_pct:8.2f} {worst:9.2f} {pct:8.2f} "
                     f"{scaled_share_pct:8.2f} {verdict:<7} {mean:8.2f}  {name} at ({x:.1f}, {y:.1f}) um")
        note = f"Worst {worst:.2f} mV ({pct:.2f}% of {supply:.2f} V) at {name.replace(chr(92), '')}"
        draw_map(Path(args.out).parent / f"ir_{net}.png", net, pins, blocks, die, bumps, top_mv,
                 f"cfe_top {net} static drop, 1.25 x peak (ESTIMATE)", note[:110], f"From {args.source}")
    lines += [
        "",
        f"The signed-off figures are those of the sign-off run ({args.signoff}). It loads each",
        "slice with the power of the slice's own sign-off run and each SRAM with its Liberty power",
        "plus its specified power, at peak. Its loads are not exactly the hand-off's, so the hand-off's",
        "peak is the figure to set beside it:",
        "",
        f"{'rail':<8} {'sign-off mV':>12} {'sign-off %':>11} {'hand-off peak %':>16} {'difference':>11}"
        "  where (sign-off)",
        "-" * 97,
    ]
    for net in NETS:
        pct, mv, where = signed[net]
        peak_pct = 100.0 * max(pin[3] for pin in results[net]) / 1000.0 / supply / SCALE
        lines.append(f"{net:<8} {mv:12.2f} {pct:11.2f} {peak_pct:16.2f} {peak_pct - pct:+11.2f}  {where}")
    lines += ["", "Maps: ir_VDD.png, ir_VDD_P23.png and ir_VSS.png, one colour scale for all three rails."]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.split(" ", 1)[0] in NETS))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["sources", "report"])
    parser.add_argument("--settings", required=True, help="the top's layout settings")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--config", help="sign-off configuration with [power] sources")
    parser.add_argument("--limits", help="limits file with ir_drop_pct")
    parser.add_argument("--ir", help="folder of the drop analysis")
    parser.add_argument("--source", default="", help="database, for the title")
    parser.add_argument("--power-source", default="", help="activity, for the title")
    parser.add_argument("--signoff", help="report.json of the sign-off run, for its drop figures")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    return write_sources(args) if args.step == "sources" else write_report(args)


if __name__ == "__main__":
    sys.exit(main())
