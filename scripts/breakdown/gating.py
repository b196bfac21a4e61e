#!/usr/bin/env python3
# ============================================================================
# gating.py : clock gating and idle registers in the workload
# ============================================================================
"""Exits 2 when an input is missing or unreadable, or a register output has
no activity in sign-off's annotation."""

import argparse
import json
import re
import statistics
from collections import defaultdict
from pathlib import Path

from common import BadInput, Netlist, assign_roles, fail, plain, read_lines, read_stage, read_synth, \
    table, unit_of

IDLE = 0.05
SHOWN = 20


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("foreach") or not line.startswith("set "):
            continue
        found = pattern.match(line)
        if not found:
            raise BadInput(f"{path}:{number}: unparsed line {line!r}")
        activity[plain(found.group(1))] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise BadInput(f"{path}: no activity")
    return activity


def read_power(path):
    lines = read_lines(path)
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise BadInput(f"{path}:{number}: unparsed line {line!r}")
        power[plain(fields[0])] = float(fields[5]) * 1e3
    return power


def register_name(name):
    name = name.split("$_")[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        report = json.loads(Path(args.report).read_text()) if Path(args.report).is_file() else None
        if report is None or "period_ns" not in report.get("figures", {}):
            raise BadInput(f"{args.report}: missing, or without period_ns")
        period = float(report["figures"]["period_ns"]) * 1e-9
        activity = read_activity(args.activity)
        power = read_power(args.instances)
        netlist = Netlist(read_stage(args.cells), args.nets)
        synth = read_synth(args.synth)
    except BadInput as error:
        fail(error)

    roles = assign_roles(netlist, synth)
    _, gates, sink_gate, sink_root = netlist.clock_network()
    registers = [name for name, role in roles.items() if role == "registers"]

    def cycle(pin):
        root = sink_root.get(pin)
        if root is None or root not in activity or activity[root][0] <= 0:
            return period
        return 2.0 / activity[root][0]

    clocks = {root: 2e9 / activity[root][0] for root in set(sink_root.values()) if activity.get(root, (0,))[0] > 0}
    rates, missing = {}, []
    for name in registers:
        outputs = [pin for pin, net in netlist.pins[name].items() if netlist.direction[(name, pin)] == "OUTPUT"]
        toggles = [activity[f"{name}.{pin}"][0] * cycle((name, "CLK")) for pin in outputs
                   if f"{name}.{pin}" in activity]
        if not toggles:
            missing.append(name)
            continue
        rates[name] = max(toggles)
    if missing:
        fail(f"{len(missing)} registers have no output activity in {args.activity}, first {missing[0]}")

    units = defaultdict(lambda: defaultdict(float))
    names = defaultdict(lambda: {"unit": "", "bits": 0, "idle": 0, "rates": [], "mW": 0.0, "idle mW": 0.0,
                                 "gated": 0})
    for name in registers:
        unit = unit_of(name) or "(top level)"
        gate = sink_gate.get((name, "CLK"), "untraced")
        entry = units[unit]
        entry["registers"] += 1
        entry["gated" if gate not in (None, "untraced") else gate or "free"] += 1
        idle = rates[name] < IDLE
        mw = power.get(name, 0.0)
        entry["mW"] += mw
        group = names[register_name(name)]
        group["unit"] = unit
        group["bits"] += 1
        group["rates"].append(rates[name])
        group["mW"] += mw
        if gate not in (None, "untraced"):
            group["gated"] += 1
        if idle:
            entry["idle"] += 1
            entry["idle mW"] += mw
            group["idle"] += 1
            group["idle mW"] += mw
            if gate in (None, "untraced"):
                entry["idle free"] += 1

    text = [f"{args.level}: registers traced from their clock pins to the clock ports "
            + ", ".join(f"{root} ({value:.3f} ns)" for root, value in sorted(clocks.items()))
            + f". Toggle rates are per cycle of the register's own clock, from sign-off's workload annotation. "
            f"Idle means the output toggles in under {100 * IDLE:.0f}% of cycles.", ""]
    body = []
    totals = defaultdict(float)
    for unit in sorted(units, key=lambda key: -units[key]["registers"]):
        entry = units[unit]
        for key, value in entry.items():
            totals[key] += value
        body.append([unit, int(entry["registers"]), int(entry["gated"]), int(entry["free"]),
                     int(entry["untraced"]), int(entry["idle"]), int(entry["idle free"]),
                     f"{entry['mW']:.4f}", f"{entry['idle mW']:.4f}"])
    body.append(["total", int(totals["registers"]), int(totals["gated"]), int(totals["free"]),
                 int(totals["untraced"]), int(totals["idle"]), int(totals["idle free"]),
                 f"{totals['mW']:.4f}", f"{totals['idle mW']:.4f}"])
    text.append(table(["unit", "registers", "behind a gate", "from the root", "clock not traced",
                       "idle", "idle, ungated", "register mW", "idle register mW"], body,
                      f"{args.level}: clock gating and idle registers by unit"))

    body = []
    for gate in sorted(gates):
        enable = activity.get(f"{gate}.ENA")
        test = activity.get(f"{gate}.SE")
        if enable is None:
            fail(f"clock gate {gate} has no enable activity in {args.activity}")
        sinks = [key for key, value in sink_gate.items() if value == gate]
        kinds = defaultdict(int)
        for inst, pin in sinks:
            kinds[f"{roles.get(inst, 'port')} {pin}"] += 1
        body.append([gate, f"{100 * enable[1]:.2f}%", f"{enable[0] * cycle((gate, 'CLK')):.4f}",
                     f"{100 * test[1]:.2f}%" if test else "-", len(sinks),
                     ", ".join(f"{count} {key}" for key, count in sorted(kinds.items()))])
    if not body:
        body.append(["(none)", "-", "-", "-", 0, "the level has no clock gate"])
    text.append(table(["clock gate", "enable high", "enable toggles a cycle", "scan enable high",
                       "sinks", "what it clocks"], body, f"{args.level}: clock gates in the workload"))

    ordered = sorted(names.items(), key=lambda item: (-item[1]["idle mW"], item[0]))
    body = []
    for name, group in ordered:
        body.append([name, group["bits"], group["gated"], group["idle"],
                     f"{100 * statistics.median(group['rates']):.2f}%", f"{100 * max(group['rates']):.2f}%",
                     f"{group['mW']:.4f}", f"{group['idle mW']:.4f}"])
    headers = ["register", "bits", "gated", "idle bits", "median toggles", "max toggles", "mW", "idle mW"]
    full = table(headers, body, f"{args.level}: every register by RTL name, most idle power first")
    text.append(table(headers, body[:SHOWN], f"{args.level}: the {SHOWN} registers with most idle power"))

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text + [full]))
    print("\n".join(text[:4]))


if __name__ == "__main__":
    main()
