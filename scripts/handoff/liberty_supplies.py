#!/usr/bin/env python3
# ============================================================================
# liberty_supplies.py : supply pins on a block's timing model
# ============================================================================
"""Adds the block's supplies to a timing model of one cell: a voltage map and
a pg_pin group for each supply, and related_power_pin and related_ground_pin
on every signal pin. Without --ports every pin relates to the first power and
ground named; with it, each port takes the supply of the cells on its net,
and a port whose net has no cell takes the first ones. Exits 1 on a port
that reaches two supplies, names an unknown one or is missing."""

import argparse
import csv
import re
import sys
from collections import Counter


# ----------------------------------------------------------------------------
# Port supplies
# ----------------------------------------------------------------------------
def read_ports(path, powers, grounds):
    supplies = {}
    faults = []
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            power = row["power"].split() or [powers[0]]
            ground = row["ground"].split() or [grounds[0]]
            if len(power) > 1 or len(ground) > 1:
                faults.append(f"{row['port']} reaches {' '.join(power + ground)}")
            elif power[0] not in powers or ground[0] not in grounds:
                faults.append(f"{row['port']} is on {power[0]} and {ground[0]}, not a supply of the model")
            supplies[row["port"]] = (power[0], ground[0], int(row["cells"]))
    return supplies, faults


# ----------------------------------------------------------------------------
# Library edits
# ----------------------------------------------------------------------------
def add_voltage_maps(text, powers, grounds):
    nominal = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
    if nominal is None:
        sys.exit("liberty_supplies: the library has no nom_voltage")
    present = set(re.findall(r'voltage_map\s*\(\s*"?(\w+)"?', text))
    lines = [f'  voltage_map("{name}", {nominal.group(1)});\n' for name in powers if name not in present]
    lines += [f'  voltage_map("{name}", 0.00);\n' for name in grounds if name not in present]
    anchor = list(re.finditer(r"^\s*voltage_map\s*\(.*\n", text, re.M)) or [re.search(r"^.*nom_voltage.*\n", text, re.M)]
    end = anchor[-1].end()
    return text[:end] + "".join(lines) + text[end:], nominal.group(1)


def add_pg_pins(cell, powers, grounds):
    present = set(re.findall(r'pg_pin\s*\(\s*"?(\w+)"?', cell))
    groups = []
    for name, kind in [(name, "primary_power") for name in powers] + [(name, "primary_ground") for name in grounds]:
        if name in present:
            continue
        groups.append(f'    pg_pin("{name}") {{\n      pg_type : {kind};\n      voltage_name : "{name}";\n    }}\n')
    pins = list(re.finditer(r"^    pg_pin\s*\(.*?^    \}\n", cell, re.M | re.S))
    if pins:
        end = pins[-1].end()
    else:
        end = re.search(r"^  cell\s*\(.*\n(?:^    \w+ : .*;\n)*", cell, re.M).end()
    return cell[:end] + "".join(groups) + cell[end:]


def relate_pins(cell, lookup, faults):
    """Puts the two attributes first in every pin group."""
    seen = Counter()

    def relate(match):
        name = match.group(2)
        supply = lookup(name)
        if supply is None:
            faults.append(f"pin {name} is not a port of the layout")
            return match.group(0)
        seen[supply] += 1
        power, ground = supply
        indent = match.group(1) + "  "
        return (match.group(0) + f'{indent}related_power_pin : "{power}";\n'
                f'{indent}related_ground_pin : "{ground}";\n')

    cell = re.sub(r'^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\n', relate, cell, flags=re.M)
    return cell, seen


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--power", nargs="+", required=True)
    parser.add_argument("--ground", nargs="+", required=True)
    parser.add_argument("--ports")
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lib) as file:
        text = file.read()
    if "related_power_pin" in text:
        sys.exit("liberty_supplies: the model already relates its pins to supplies")
    cells = list(re.finditer(r"^  cell\s*\(", text, re.M))
    if len(cells) != 1:
        sys.exit(f"liberty_supplies: {len(cells)} cells in {args.lib}, expected one")

    faults = []
    unwired = []
    if args.ports:
        supplies, faults = read_ports(args.ports, args.power, args.ground)
        unwired = sorted(port for port, (_, _, cells_on_net) in supplies.items() if cells_on_net == 0)

        def lookup(name):
            supply = supplies.get(name)
            return None if supply is None else supply[:2]
    else:
        def lookup(name):
            return (args.power[0], args.ground[0])

    text, volts = add_voltage_maps(text, args.power, args.ground)
    start = re.search(r"^  cell\s*\(", text, re.M).start()
    cell = add_pg_pins(text[start:], args.power, args.ground)
    cell, seen = relate_pins(cell, lookup, faults)
    text = text[:start] + cell

    pins = len(re.findall(r'^\s*pin\s*\(', cell, re.M))
    related = cell.count("related_power_pin")
    if related != pins:
        faults.append(f"{pins - related} of {pins} pins without a supply")

    with open(args.report, "w") as report:
        report.write(f"{args.lib}: {pins} pins, supplies at {volts} V\n\n")
        report.write(f"{'power':<10}{'ground':<10}{'pins':>6}\n")
        for (power, ground), count in sorted(seen.items()):
            report.write(f"{power:<10}{ground:<10}{count:>6}\n")
        if unwired:
            report.write(f"\n{len(unwired)} ports reach no cell and take {args.power[0]} and {args.ground[0]}: "
                         f"{' '.join(unwired)}\n")
        report.write(f"\n{len(faults)} faults\n")
        for fault in faults:
            report.write(f"  {fault}\n")

    if faults:
        for fault in faults[:20]:
            print(f"liberty_supplies: {fault}")
        sys.exit(1)
    with open(args.out, "w") as file:
        file.write(text)
    summary = ", ".join(f"{count} on {power}/{ground}" for (power, ground), count in sorted(seen.items()))
    print(f"liberty_supplies: {args.out}: {pins} pins, {summary}")


if __name__ == "__main__":
    main()
