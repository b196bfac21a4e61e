#!/usr/bin/env python3
# ============================================================================
# power.py : sign-off power summed by unit and role
# ============================================================================
"""Exits 1 when the instance rows do not add up to sign-off's totals within
the tolerance, and 2 when an input is missing or unreadable."""

import argparse
import json
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from common import BadInput, Netlist, ROLES, assign_roles, assign_units, fail, read_lines, \
    read_stage, read_synth, plain, table

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.01


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise BadInput(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        figures = {name: float(report["figures"][name]) for name in FIGURES}
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise BadInput(f"{path}: no power section or figure ({error})")
    if power.get("status") != "pass":
        raise BadInput(f"{path}: the power check is {power.get('status')}")
    return figures


def read_stated(paths):
    stated = {}
    for path in paths:
        if not Path(path).is_file():
            raise BadInput(f"{path} is missing")
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
        for master, value in limits.get("power", {}).get("macro_mw", {}).items():
            stated[master] = float(value)
    return stated


def read_blocks(pairs):
    stated = {}
    for pair in pairs:
        master, _, path = pair.partition("=")
        if not path:
            raise BadInput(f"--blocks takes MASTER=REPORT, not {pair!r}")
        stated[master] = read_report(path)["power_mw"]
    return stated


def read_instances(path):
    lines = read_lines(path)
    if lines[0].split("\t") != COLUMNS:
        raise BadInput(f"{path}: header is {lines[0]!r}, not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise BadInput(f"{path}:{number}: unparsed line {line!r}")
        try:
            values = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            raise BadInput(f"{path}:{number}: unparsed line {line!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-3 * abs(values[3]):
            raise BadInput(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        rows[plain(fields[0])] = (fields[1], values)
    return rows


def compare(rows, stated, figures):
    sums = [sum(values[i] for _, values in rows.values()) for i in range(4)]
    added = sum(stated.get(master, 0.0) for master, _ in rows.values())
    pairs = [("internal", sums[0], figures["internal_power_mw"]),
             ("switching", sums[1], figures["switching_power_mw"]),
             ("leakage", sums[2], figures["leakage_power_mw"]),
             ("stated macro and block power", added, figures["power_mw"] - figures["internal_power_mw"]
              - figures["switching_power_mw"] - figures["leakage_power_mw"]),
             ("total", sums[3] + added, figures["power_mw"])]
    lines, bad = [], []
    for name, summed, reported in pairs:
        difference = summed - reported
        relative = abs(difference) / abs(reported) if reported else abs(difference)
        lines.append([name, f"{summed:.4f}", f"{reported:.4f}", f"{difference:+.5f}", f"{100 * relative:.3f}%"])
        if relative > TOLERANCE and abs(difference) > 1e-6:
            bad.append(name)
    return lines, bad


def grouped(rows, stated, keys):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, values) in rows.items():
        key = keys[name]
        entry = sums[key]
        entry[0] += 1
        for i in range(3):
            entry[i + 1] += values[i]
        entry[4] += stated.get(master, 0.0)
        entry[5] += values[3] + stated.get(master, 0.0)
    return sums


def power_table(sums, total, title, label, order=None):
    keys = [key for key in (order or []) if key in sums]
    keys += sorted((key for key in sums if key not in keys), key=lambda key: -sums[key][5])
    body = []
    for key in keys:
        cells, internal, switching, leakage, added, whole = sums[key]
        body.append([key, cells, f"{internal:.4f}", f"{switching:.4f}", f"{leakage:.5f}",
                     f"{added:.3f}", f"{whole:.4f}", f"{100 * whole / total:.2f}%"])
    counts = [sum(sums[key][i] for key in keys) for i in range(6)]
    body.append(["total", counts[0], f"{counts[1]:.4f}", f"{counts[2]:.4f}", f"{counts[3]:.5f}",
                 f"{counts[4]:.3f}", f"{counts[5]:.4f}", f"{100 * counts[5] / total:.2f}%"])
    headers = [label, "cells", "internal mW", "switching mW", "leakage mW", "stated mW", "total mW", "share"]
    return table(headers, body, title)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--limits", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--cells")
    parser.add_argument("--nets")
    parser.add_argument("--synth")
    parser.add_argument("--check-only", action="store_true")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        figures = read_report(args.report)
        stated = read_stated(args.limits)
        stated.update(read_blocks(args.blocks))
        rows = read_instances(args.instances)
    except BadInput as error:
        fail(error)

    checks, bad = compare(rows, stated, figures)
    text = [f"{args.level}: power of sign-off's instances against its totals. Stated power is what "
            f"sign-off adds for each instance of a master beside its table: "
            + (", ".join(f"{master} {value:.4f} mW" for master, value in sorted(stated.items())) or "none")
            + ".", ""]
    text.append(table(["figure", "summed mW", "sign-off mW", "difference mW", "relative"], checks,
                      f"{args.level}: sums against sign-off"))

    if not args.check_only:
        if not (args.cells and args.nets and args.synth):
            fail("--cells, --nets and --synth are needed unless --check-only")
        try:
            netlist = Netlist(read_stage(args.cells), args.nets)
            synth = read_synth(args.synth)
        except BadInput as error:
            fail(error)
        missing = [name for name in rows if name not in netlist.cells]
        if missing:
            fail(f"{len(missing)} instances of {args.instances} are not in {args.cells}, first {missing[0]}")
        roles = assign_roles(netlist, synth)
        units = assign_units(netlist, roles)
        total = figures["power_mw"]
        physical = {name: row for name, row in rows.items() if roles[name] == "physical"}
        active = {name: row for name, row in rows.items() if roles[name] != "physical"}
        text.append(power_table(grouped(active, stated, roles), total,
                                f"{args.level}: power by cell role", "role", ROLES))
        text.append(power_table(grouped(active, stated, units), total,
                                f"{args.level}: power by unit", "unit"))
        masters = {name: master.split("x")[0].split("_")[0] for name, (master, _) in physical.items()}
        text.append(power_table(grouped(physical, stated, masters), total,
                                f"{args.level}: fill, decap and tap cells (not counted above)", "master"))
        text.append(group_check(active, stated, roles, figures))
        silent = sorted({master for name, (master, values) in active.items()
                         if roles[name] in ("SRAMs", "hardened slices") and values[3] == 0.0
                         and master not in stated})
        for master in silent:
            count = sum(1 for master_of, _ in active.values() if master_of == master)
            text.append(f"Note that the {count} instances of {master} carry no power in sign-off's table "
                        f"and no stated power, so the level's figures leave out whatever is inside them.\n")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text))
    print("\n".join(text[:5]))
    if bad:
        print(f"breakdown: FAIL, {args.level} sums differ from sign-off by more than "
              f"{100 * TOLERANCE:.0f}%: {', '.join(bad)}", file=sys.stderr)
        sys.exit(1)


def group_check(rows, stated, roles, figures):
    groups = {"clock": ("clock tree", "clock gates"), "sequential": ("registers",),
              "macro": ("SRAMs", "hardened slices")}
    sums = defaultdict(float)
    for name, (master, values) in rows.items():
        group = next((key for key, members in groups.items() if roles[name] in members), "combinational")
        sums[group] += values[3] + stated.get(master, 0.0)
    body = []
    for group in ("clock", "sequential", "combinational", "macro"):
        reported = figures[f"{group}_power_mw"]
        body.append([group, " + ".join(groups.get(group, ("the other roles",))),
                     f"{sums[group]:.4f}", f"{reported:.4f}", f"{sums[group] - reported:+.4f}"])
    return table(["sign-off group", "roles summed", "roles mW", "sign-off mW", "difference mW"], body,
                 "sign-off's power groups beside the roles (a cross-check, not a gate)")


if __name__ == "__main__":
    main()
