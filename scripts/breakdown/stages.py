#!/usr/bin/env python3
# ============================================================================
# stages.py : cells each layout stage adds, by role and cause
# ============================================================================
"""Exits 2 when a stage database dump or the netlist is missing or unreadable."""

import argparse
import re
import statistics
from collections import Counter, defaultdict
from pathlib import Path

from common import BadInput, Netlist, PHYSICAL, ROLES, assign_roles, fail, is_buffer, name_role, \
    read_stage, read_synth, table

LARGE = 100
TRACED = ("repair buffers", "repair logic", "hold buffers", "clock tree", "port buffers")


def role_without_nets(name, master, synth):
    role = name_role(name, master)
    if role:
        return role
    if name in synth:
        return "data logic"
    return "repair buffers" if is_buffer(master) else "repair logic"


def prefix(name):
    found = re.match(r"^([A-Za-z_]+?)_?\d", name)
    if name.startswith("_"):
        return "(synthesis name)"
    return found.group(1) if found else name.split(".")[0]


def kind(netlist, roles, inst, pin):
    if inst == "PORT":
        return "port"
    role = roles.get(inst, "")
    if role == "registers":
        return "register SI/SE" if pin in ("SI", "SE") else "register"
    if role == "hardened slices":
        return "slice pin"
    if role == "SRAMs":
        return "SRAM"
    if role == "clock gates":
        return "clock gate"
    if role == "clock tree":
        return "clock buffer"
    if role in ("port buffers", "scan port buffers"):
        return "port buffer"
    if role == "isolation clamps":
        return "clamp"
    return "logic"


class Tracer:
    def __init__(self, netlist, roles, synth):
        self.netlist = netlist
        self.roles = roles
        self.added = {name for name, (master, _, _) in netlist.cells.items()
                      if name not in synth and is_buffer(master) and roles[name] in
                      ("repair buffers", "hold buffers", "repair logic")}

    def through(self, inst):
        return inst in self.added

    def root(self, inst):
        seen = set()
        while inst not in seen:
            seen.add(inst)
            inputs = self.netlist.inputs(inst)
            if len(inputs) != 1:
                break
            driver = self.netlist.driver.get(inputs[0])
            if driver is None:
                return ("UNDRIVEN", inputs[0]), inputs[0]
            if not self.through(driver[0]):
                return driver, inputs[0]
            inst = driver[0]
        return (inst, "?"), None

    def leaves(self, net):
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.netlist.sinks(current):
                if inst != "PORT" and self.through(inst):
                    stack.extend(self.netlist.outputs(inst))
                else:
                    found.append((inst, pin))
        return found


def span(netlist, points):
    places = [netlist.cells[inst][1:] for inst, _ in points if inst in netlist.cells]
    if len(places) < 2:
        return 0.0
    xs, ys = [p[0] for p in places], [p[1] for p in places]
    return max(xs) - min(xs) + max(ys) - min(ys)


def causes(level, stage, role, members, netlist, roles, synth):
    tracer = Tracer(netlist, roles, synth)
    by_root = defaultdict(list)
    categories = defaultdict(lambda: [0, set(), [], []])
    kinds = defaultdict(Counter)
    untraced = 0
    for name in members:
        if name not in netlist.cells:
            untraced += 1
            continue
        outputs = netlist.outputs(name)
        if role == "clock tree" or not tracer.through(name):
            root = ((name, "out"), outputs[0] if outputs else None)
        else:
            root = tracer.root(name)
        own = [leaf for net in outputs for leaf in tracer.leaves(net)]
        by_root[root].append(name)
        driver = root[0]
        source = "clock buffer" if role == "clock tree" else \
            kind(netlist, roles, *driver) if driver[0] != "UNDRIVEN" else "undriven"
        sinks = Counter(kind(netlist, roles, inst, pin) for inst, pin in own)
        target = sinks.most_common(1)[0][0] if sinks else "none"
        entry = categories[f"{source} -> {target}"]
        entry[0] += 1
        entry[1].add(root)
        kinds[root][f"{source} -> {target}"] += 1

    spans, fanouts = {}, {}
    for root in by_root:
        driver, net = root
        leaves = tracer.leaves(net) if net in netlist.nets else []
        fanouts[root] = len(leaves)
        spans[root] = span(netlist, [driver] + leaves)
    for key, entry in categories.items():
        entry[2] = [fanouts[root] for root in entry[1]]
        entry[3] = [spans[root] for root in entry[1]]

    title = f"{level}: {stage} adds {len(members)} {role}, by the net they sit on"
    body = []
    for key, (cells, roots, fanout, reach) in sorted(categories.items(), key=lambda item: -item[1][0]):
        body.append([key, cells, len(roots), f"{statistics.median(fanout):.0f}", max(fanout),
                     f"{statistics.median(reach):.1f}", f"{max(reach):.1f}"])
    text = [table(["driver -> most of the cell's sinks", "cells", "nets", "median net fan-out",
                   "max net fan-out", "median net span um", "max net span um"], body, title)]
    if untraced:
        text.append(f"{untraced} of them are gone by the final database and are not traced.\n")
    body = []
    for root, names in sorted(by_root.items(), key=lambda item: -len(item[1]))[:8]:
        (inst, pin), net = root
        body.append([net, f"{inst}/{pin}", len(names), fanouts[root], f"{spans[root]:.1f}",
                     kinds[root].most_common(1)[0][0]])
    text.append(table(["net before repair" if role in ("repair buffers", "hold buffers") else "net", "driver", "cells", "net fan-out", "span um", "kind"], body,
                      f"{level}: {stage} {role}, the nets with most cells"))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        synth = read_synth(args.synth)
        stages = [(Path(path).name.split(".")[0], read_stage(path)) for path in args.stages]
        netlist = Netlist(stages[-1][1], args.nets)
    except BadInput as error:
        fail(error)
    roles = assign_roles(netlist, synth)

    def role(name, master):
        return roles[name] if name in roles and netlist.cells[name][0] == master \
            else role_without_nets(name, master, synth)

    previous = {name: (master, 0, 0) for name, master in synth.items()}
    summary, by_role, large = [], defaultdict(dict), []
    previous_physical = 0
    for stage, cells in stages:
        logic = {name: cell for name, cell in cells.items() if not PHYSICAL.match(cell[0])}
        physical = len(cells) - len(logic)
        added = [name for name in logic if name not in previous]
        removed = [name for name in previous if name not in logic]
        changed = [name for name in logic if name in previous and previous[name][0] != logic[name][0]]
        swapped = sum(1 for name in changed if re.sub(r"x\w+$", "", previous[name][0].split("_ASAP7")[0])
                      != re.sub(r"x\w+$", "", logic[name][0].split("_ASAP7")[0]))
        summary.append([stage, len(added), len(removed), len(changed) - swapped, swapped,
                        len(logic), physical - previous_physical])
        groups = defaultdict(list)
        for name in added:
            groups[role(name, logic[name][0])].append(name)
        gone = Counter(role(name, previous[name][0]) for name in removed)
        for key in set(groups) | set(gone):
            by_role[key][stage] = (len(groups.get(key, [])), gone.get(key, 0))
        for key, members in groups.items():
            if len(members) > LARGE and key in TRACED:
                large.append((stage, key, members))
        previous = logic
        previous_physical = physical

    text = [table(["stage", "added", "removed", "resized", "master changed", "cells after",
                   "fill, tap, decap added"], summary,
                  f"{args.level}: cells by stage after synthesis ({len(synth)} cells)")]
    names = [stage for stage, _ in stages]
    body = []
    for key in [key for key in ROLES if key in by_role]:
        body.append([key] + [(lambda a, r: f"+{a}/-{r}" if a or r else ".")(*by_role[key].get(stage, (0, 0)))
                             for stage in names])
    text.append(table(["role"] + names, body,
                      f"{args.level}: cells added and removed by stage and role (+added/-removed)"))

    for stage, key, members in large:
        names_seen = Counter(prefix(name) for name in members)
        text.append(f"{args.level}: {stage} {key}, by name: "
                    + ", ".join(f"{name} {count}" for name, count in names_seen.most_common()) + "\n")
        text.append(causes(args.level, stage, key, members, netlist, roles, synth))

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text))
    print(text[0])


if __name__ == "__main__":
    main()
