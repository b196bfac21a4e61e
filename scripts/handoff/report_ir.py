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
# Loads
# ----------------------------------------------------------------------------
# Every instance draws the total of its row in a power table in the format
# of sign-off's instances.tsv. Each SRAM adds its specified power to that,
# and each slice draws its whole power from its own report instead of its
# row.
def read_instances(path):
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if not reader.fieldnames or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise ValueError(f"{path} has no instance, cell and total_w columns")
        return [(row["instance"], row["cell"], float(row["total_w"])) for row in reader]


def block_mw(path, signed, specified, macros):
    """Power of one slice: sign-off's figure, or the hand-off's with its SRAMs' specified power."""
    report = json.loads(Path(path).read_text())
    if signed:
        return float(report["figures"]["power_mw"])
    return 1000.0 * float(report["Total"]["total"]) + sum(specified[master] for _, master in macros)


def signoff_run(path):
    """The run of sign-off's power check, as its report names it."""
    report = json.loads(Path(path).read_text())
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        found = re.search(r"on the (run .*)$", item.get("text", ""))
        if item.get("name") == "total" and found:
            return found.group(1)
    raise ValueError(f"{path} names no run in its power check")


def write_loads(args):
    try:
        specified = tomllib.loads(Path(args.limits).read_text())["power"]["macro_mw"]
        rows = read_instances(args.instances)
        macros = []
        if args.block_macros:
            macros = [line.split() for line in Path(args.block_macros).read_text().splitlines() if line.strip()]
        blocks = {}
        for pair in args.block:
            name, path = pair.split("=", 1)
            blocks[name] = block_mw(path, bool(args.signoff_report), specified, macros)
        if args.signoff_report:
            run = f"sign-off's power check, {signoff_run(args.signoff_report)} ({args.signoff_report})"
        else:
            window = Path(args.activity).read_text().splitlines()[0].split(" ", 1)[1]
            run = f"the hand-off's power run, tb/cfe_top_tb.sv +test=workload, {window}"
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"ir: FAIL, loads: {error}")
        return 1

    unknown = sorted({master for _, master in macros if master not in specified})
    found = {name for name, _, _ in rows}
    absent = sorted(set(blocks) - found)
    if unknown or absent or not blocks:
        print(f"ir: FAIL, loads: SRAMs without a specified power {', '.join(unknown) or 'none'}, "
              f"slices not in {args.instances}: {', '.join(absent) or 'none'}, slices given {len(blocks)}")
        return 1

    lines = [f"# {args.instances}, {run}", "instance\tcell\tload_w"]
    counts = {"cells": 0, "SRAMs": 0, "slices": 0}
    sums = {"cells": 0.0, "SRAMs": 0.0, "slices": 0.0}
    for name, cell, watts in rows:
        if name in blocks:
            kind, watts = "slices", blocks[name] / 1000.0
        elif cell in specified:
            kind, watts = "SRAMs", watts + specified[cell] / 1000.0
        else:
            kind = "cells"
        if watts <= 0.0:
            continue
        counts[kind] += 1
        sums[kind] += 1000.0 * watts
        lines.append(f"{name}\t{cell}\t{watts:.6e}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("ir: loads " + ", ".join(f"{kind} {counts[kind]} {sums[kind]:.2f} mW" for kind in counts)
          + f", from {args.instances}")
    return 0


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


# ----------------------------------------------------------------------------
# Checks of one analysis
# ----------------------------------------------------------------------------
# The solver prints its total to three digits, so 1% is allowed.
TOTAL_TOLERANCE = 0.01


def worst_pct(path, net, supply):
    rows, unread = read_voltages(path)
    if unread or not rows:
        raise ValueError(f"{path} has {len(unread)} unread lines and {len(rows)} voltages")
    drops = [volts if net == "VSS" else supply - volts for _, _, _, volts in rows]
    return 100.0 * max(drops) / supply


def check_rails(args):
    """Solver totals against the loads, attached instances and, if given, sign-off's drops."""
    folder = Path(args.ir)
    supply = float(settings(args.settings)["supply_voltage"])
    faults = []
    lines = []
    try:
        with open(folder / "ir_loads.csv", newline="") as file:
            loads = {row["rail"]: row for row in csv.DictReader(file)}
        signed = signoff_drops(args.signoff) if args.signoff else {}
    except (OSError, ValueError, KeyError) as error:
        print(f"ir: FAIL, {error}")
        return 1
    for net in NETS:
        if net not in loads:
            faults.append(f"{net} has no load in {folder / 'ir_loads.csv'}")
            continue
        load_mw = float(loads[net]["load_mw"])
        path = folder / f"ir_{net}.solver.txt"
        try:
            found = re.search(r"^Total power\s*:\s*(\S+)\s*W", path.read_text(), re.M)
            solver_mw = 1000.0 * float(found.group(1)) if found else None
        except (OSError, ValueError) as error:
            faults.append(f"{net} has no solver total ({error})")
            continue
        if solver_mw is None:
            faults.append(f"{net} has no solver total, no 'Total power' line in {path}")
            continue
        line = f"{net:<8} load {load_mw:9.3f} mW  solver {solver_mw:9.3f} mW"
        if abs(solver_mw - load_mw) > TOTAL_TOLERANCE * load_mw:
            faults.append(f"{net} solver total {solver_mw:.3f} mW against {load_mw:.3f} mW of loads")
        if int(loads[net]["unmatched"]):
            faults.append(f"{net} leaves out {loads[net]['unmatched']} loaded instances "
                          f"({loads[net]['unmatched_masters']})")
        if args.signoff:
            if net not in signed:
                faults.append(f"{args.signoff} has no drop of {net}")
                continue
            try:
                pct = worst_pct(folder / f"ir_{net}.csv", net, supply)
            except (OSError, ValueError) as error:
                faults.append(str(error))
                continue
            line += f"  drop {pct:.3f}%  sign-off {signed[net][0]:.3f}%  difference {pct - signed[net][0]:+.3f}"
            if abs(pct - signed[net][0]) > args.agree:
                faults.append(f"{net} drop {pct:.3f}% differs from sign-off's {signed[net][0]:.3f}% "
                              f"by more than {args.agree} points")
        lines.append(line)
    for line in lines:
        print(f"ir: {line}")
    for fault in faults:
        print(f"ir: FAIL, {fault}")
    if faults:
        return 1
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"ir: PASS, {folder}")
    return 0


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

    # The same solver at sign-off's loads, for the comparison
    try:
        at_signoff = {net: worst_pct(Path(args.signoff_ir) / f"ir_{net}.csv", net, supply) for net in NETS}
        peak_source = Path(args.loads).read_text().splitlines()[0].lstrip("# ")
        signoff_source = Path(args.signoff_loads).read_text().splitlines()[0].lstrip("# ")
    except (OSError, ValueError, IndexError) as error:
        print(f"ir: FAIL, {error}")
        return 1

    lines = [
        "Hand-off static drop of cfe_top (ESTIMATE)",
        "",
        f"Layout: {args.source}.",
        f"Loads at peak: {peak_source}.",
        f"Loads of the comparison: {signoff_source}.",
        "",
        "Every instance draws its own power from the table named above, as sign-off's drop check",
        "loads it: the top's cells their power at the activity of every net, each SRAM its Liberty",
        "power plus its specified power, and each slice its whole power. No Liberty is read in the",
        "solver's session, so it draws these loads and nothing else, and its printed total on each",
        f"rail is checked within {100 * TOTAL_TOLERANCE:.0f}% against the rail's loads (ir_loads.csv).",
        "The peak is the sustained workload, in which all four slices accept one event every two",
        "cycles, each event writing its record. The analysis runs at peak, and its drops are scaled",
        "by 1.25, which is exact for a resistive grid with fixed currents. The feed points are those",
        f"of the sign-off configuration, each checked to lie on a bump pad of its net in {args.bumps},",
        "and each is a square of the M9 strap's width (m9_width), as sign-off takes it. The analysis",
        "runs in the sign-off timer's grid solver. The platform gives M8 and M9 no resistance, so",
        "they take ir_m8_m9_rc of flow/top/settings.tcl (0.4 ohm a square). Each slice is one load on",
        "its supply pins, as at sign-off, so the drop inside a slice's own grid (its own share of the",
        "budget) is not in these figures. The SRAMs have a typical view only.",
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
        f"The signed-off figures are those of the sign-off run ({args.signoff}), at the power of its",
        "workload run. The same solver as above, given that run's loads, must read each rail within",
        f"{args.agree:.2f} points of sign-off. The hand-off's peak is given beside them:",
        "",
        f"{'rail':<8} {'sign-off mV':>12} {'sign-off %':>11} {'same loads %':>13} {'difference':>11} "
        f"{'agreement':<10} {'peak %':>7}  where (sign-off)",
        "-" * 104,
    ]
    for net in NETS:
        pct, mv, where = signed[net]
        peak_pct = 100.0 * max(pin[3] for pin in results[net]) / 1000.0 / supply / SCALE
        agreement = "within" if abs(at_signoff[net] - pct) <= args.agree else "OUTSIDE"
        lines.append(f"{net:<8} {mv:12.2f} {pct:11.2f} {at_signoff[net]:13.2f} {at_signoff[net] - pct:+11.3f} "
                     f"{agreement:<10} {peak_pct:7.2f}  {where}")
    lines += ["", "Maps: ir_VDD.png, ir_VDD_P23.png and ir_VSS.png, one colour scale for all three rails."]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.split(" ", 1)[0] in NETS))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["sources", "loads", "check", "report"])
    parser.add_argument("--settings", help="the top's layout settings")
    parser.add_argument("--bumps")
    parser.add_argument("--instances", help="power table of every instance, as sign-off's instances.tsv")
    parser.add_argument("--block", action="append", default=[], help="slice=power report of that slice")
    parser.add_argument("--block-macros", help="SRAMs of a slice, for the hand-off's slice reports")
    parser.add_argument("--activity", help="window line of the hand-off's activity run")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run of the instance table")
    parser.add_argument("--config", help="sign-off configuration with [power] sources")
    parser.add_argument("--limits", help="limits file with ir_drop_pct")
    parser.add_argument("--ir", help="folder of the drop analysis")
    parser.add_argument("--source", default="", help="layout, for the title")
    parser.add_argument("--loads", help="loads table at peak, whose first line names its source")
    parser.add_argument("--signoff-loads", help="loads table of the sign-off run")
    parser.add_argument("--signoff-ir", help="folder of the analysis at the sign-off run's loads")
    parser.add_argument("--signoff", help="report.json of the sign-off run, for its drop figures")
    parser.add_argument("--agree", type=float, default=0.05, help="points of drop allowed against sign-off")
    parser.add_argument("--out")
    args = parser.parse_args()
    steps = {"sources": write_sources, "loads": write_loads, "check": check_rails, "report": write_report}
    return steps[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
