#!/usr/bin/env python3
# ============================================================================
# crossings.py : nets crossing a vertical cut of a routed layout
# ============================================================================
"""Count the routed nets whose horizontal wires cross x = CUT between two
heights, by layer, and group them by the units of the registers, ports and
macros at their two ends. Buffers and logic between are traced through.
With --horizontal the cut is y = CUT, the range is in x, and the vertical
wires that cross it are counted."""

import argparse
import collections
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\S+\s+)?\(\s*(\S+)\s+(\S+)\s*(?:\S+)?\s*\)\s*\(\s*(\S+)\s+(\S+)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
STOPS = ("DFF", "SDF", "ASYNC", "fakeram", "cfe_slice", "ICG", "DLL", "DHL")
UNIT = re.compile(r"(u_slice\d|u_[a-z_]+\d?(?:\.gen_[a-z_]+\[\d\])?|gen_[a-z_]+\[\d\])")


def crossing_nets(def_path, cut, low, high, horizontal=False):
    nets = collections.defaultdict(set)
    inside = False
    name = None
    with open(def_path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                continue
            found = SEGMENT.search(text)
            if not found:
                continue
            layer, x1, y1, x2, y2 = found.groups()
            x1, y1 = float(x1), float(y1)
            x2 = x1 if x2 == "*" else float(x2)
            y2 = y1 if y2 == "*" else float(y2)
            if horizontal:
                if x1 == x2 and low <= x1 <= high and min(y1, y2) < cut < max(y1, y2):
                    nets[name].add(layer)
            elif y1 == y2 and low <= y1 <= high and min(x1, x2) < cut < max(x1, x2):
                nets[name].add(layer)
    return nets


def read_netlist(verilog_path, block_outputs):
    text = open(verilog_path).read()
    drivers, loads, cells = {}, collections.defaultdict(list), {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = cell
        for pin, net in PIN.findall(body):
            net = net.strip()
            output = pin in OUTPUT_PINS or pin.startswith("rd_out") or (cell == "cfe_slice" and pin in block_outputs)
            if output:
                drivers[net] = name
            else:
                loads[net].append(name)
    return drivers, loads, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the same layout")
    parser.add_argument("--block-lef", required=True, help="LEF of the hardened slice")
    parser.add_argument("--cut", type=float, required=True, help="x of the cut (y with --horizontal), um")
    parser.add_argument("--low", type=float, required=True, help="lowest y (x with --horizontal), um")
    parser.add_argument("--high", type=float, required=True, help="highest y (x with --horizontal), um")
    parser.add_argument("--horizontal", action="store_true", help="cut along x at y = CUT")
    parser.add_argument("--groups", type=int, default=20)
    args = parser.parse_args()

    block_outputs, pin = set(), None
    for line in open(args.block_lef):
        found = re.match(r"\s*PIN\s+(\S+)", line)
        if found:
            pin = found.group(1)
        if "DIRECTION OUTPUT" in line and pin:
            block_outputs.add(re.sub(r"\[\d+\]", "", pin))
    if not block_outputs:
        sys.exit("crossings: no output pin in the block LEF")

    nets = crossing_nets(args.def_path, args.cut * 1000, args.low * 1000, args.high * 1000, args.horizontal)
    if not nets:
        sys.exit("crossings: no routed wire crosses the cut; is the DEF routed?")
    drivers, loads, cells = read_netlist(args.netlist, block_outputs)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, names in loads.items():
        for name in names:
            inputs[name].append(net)
    for net, name in drivers.items():
        outputs[name].append(net)

    def stop(name):
        return cells.get(name, "").startswith(STOPS)

    def unit(name):
        found = UNIT.match(name.lstrip("\\"))
        return found.group(1) if found else "other"

    def sources(net, depth=0):
        name = drivers.get(net)
        if name is None:
            return {"port " + re.sub(r"\[\d+\]", "", net)}
        if stop(name) or depth > 40:
            return {unit(name)}
        return set().union(*[sources(n, depth + 1) for n in inputs[name]] or [set()])

    def sinks(net, depth=0):
        found = set() if loads.get(net) else {"port"}
        for name in loads.get(net, []):
            if stop(name) or depth > 40:
                found.add(unit(name))
            else:
                for n in outputs[name]:
                    found |= sinks(n, depth + 1)
        return found

    layers = collections.Counter(layer for used in nets.values() for layer in used)
    along, across = ("y", "x") if args.horizontal else ("x", "y")
    print(f"cut {along} = {args.cut} um, {across} = {args.low} to {args.high} um: {len(nets)} nets")
    print("by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    groups = collections.Counter()
    unknown = 0
    for net in nets:
        if net not in drivers and net not in loads:
            unknown += 1
            continue
        groups[", ".join(sorted(sources(net))) + " -> " + ", ".join(sorted(sinks(net)))] += 1
    if unknown:
        sys.exit(f"crossings: {unknown} nets of the DEF are not in the netlist")
    for key, count in groups.most_common(args.groups):
        print(f"{count:6d}  {key}")


if __name__ == "__main__":
    main()
