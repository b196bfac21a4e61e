#!/usr/bin/env python3
# ============================================================================
# check_upf.py : power intent of the top against its layout
# ============================================================================
"""Checks that the top's UPF holds what chip integration reads from it: both
domains, the supplies and their states, the isolation of slices 2 and 3 on
their clamps, and one supply for every port, the one that the layout's cells
on the port's net are on. Exits 1 on any fault."""

import argparse
import csv
import re
import shlex
import sys
from collections import defaultdict

REQUIRED = [
    ("create_power_domain", "PD_TOP"),
    ("create_power_domain", "PD_P23"),
    ("create_supply_port", "VDD"),
    ("create_supply_port", "VDD_P23"),
    ("create_supply_port", "VSS"),
    ("add_port_state", "VDD"),
    ("add_port_state", "VDD_P23"),
    ("add_port_state", "VSS"),
    ("create_pst", "cfe_pst"),
    ("add_pst_state", "ALL_ON"),
    ("add_pst_state", "P23_OFF"),
    ("set_isolation", "ISO_P23"),
    ("use_interface_cell", "ISO_P23_CLAMPS"),
]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def commands(path):
    """Each command as a list of words, with braced lists kept whole."""
    with open(path) as file:
        text = re.sub(r"\\\n", " ", file.read())
    found = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = shlex.split(line.replace("{", '"').replace("}", '"'))
        found.append(words)
    return found


def options(words):
    values = {}
    for index, word in enumerate(words):
        if word.startswith("-") and index + 1 < len(words) and not words[index + 1].startswith("-"):
            values.setdefault(word, []).append(words[index + 1])
    return values


def read_ports(path):
    ports = defaultdict(set)
    directions = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            base = re.sub(r"\[\d+\]$", "", row["port"])
            ports[base].update(row["power"].split() or ["VDD"])
            directions[base] = row["direction"]
    return ports, directions


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    upf = commands(args.upf)
    ports, directions = read_ports(args.ports)
    faults = []

    # Domains, supplies, states and isolation
    named = {(words[0], words[1]) for words in upf if len(words) > 1}
    for command, name in REQUIRED:
        if (command, name) not in named:
            faults.append(f"no {command} {name}")

    supply_sets = {}
    for words in upf:
        if words[0] == "create_supply_set":
            functions = dict(item.split() for item in options(words).get("-function", []))
            supply_sets[words[1]] = functions.get("power")

    for words in upf:
        values = options(words)
        if words[0] == "create_power_domain" and words[1] == "PD_P23":
            if sorted(values.get("-elements", [""])[0].split()) != ["u_slice2", "u_slice3"]:
                faults.append("PD_P23 does not hold exactly u_slice2 and u_slice3")
        if words[0] == "set_isolation":
            wanted = {"-domain": "PD_P23", "-clamp_value": "0", "-isolation_supply_set": "SS_TOP",
                      "-location": "parent", "-applies_to": "outputs"}
            for option, value in wanted.items():
                if values.get(option, [None])[0] != value:
                    faults.append(f"set_isolation {option} is not {value}")
            if not values.get("-isolation_signal"):
                faults.append("set_isolation names no isolation signal")

    # Port supplies
    given = defaultdict(list)
    for words in upf:
        if words[0] != "set_port_attributes":
            continue
        values = options(words)
        supply = (values.get("-driver_supply") or values.get("-receiver_supply") or [None])[0]
        side = "input" if "-driver_supply" in values else "output"
        for port in values.get("-ports", [""])[0].split():
            given[port].append((side, supply))

    rows = []
    for port in sorted(ports):
        powers = ports[port]
        entries = given.get(port, [])
        direction = directions[port]
        if len(entries) != 1:
            faults.append(f"port {port} has {len(entries)} supply statements")
            rows.append((port, direction, " ".join(sorted(powers)), "-"))
            continue
        side, supply = entries[0]
        power = supply_sets.get(supply)
        if side != direction:
            faults.append(f"port {port} is an {direction}, with a supply for an {side}")
        if len(powers) != 1 or power not in powers:
            faults.append(f"port {port} is on {' '.join(sorted(powers))}, the UPF gives {supply} ({power})")
        rows.append((port, direction, " ".join(sorted(powers)), f"{supply} ({power})"))
    for port in sorted(set(given) - set(ports)):
        faults.append(f"the UPF names port {port}, which the layout lacks")

    with open(args.report, "w") as report:
        report.write(f"{'port':<18}{'direction':<11}{'layout':<10}UPF\n")
        for row in rows:
            report.write(f"{row[0]:<18}{row[1]:<11}{row[2]:<10}{row[3]}\n")
        report.write(f"\n{len(faults)} faults\n")
        for fault in faults:
            report.write(f"  {fault}\n")

    if faults:
        for fault in faults[:20]:
            print(f"check_upf: {fault}")
        sys.exit(1)
    print(f"check_upf: {len(rows)} ports, each with its supply")


if __name__ == "__main__":
    main()
