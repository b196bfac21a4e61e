#!/usr/bin/env python3
# ============================================================================
# check_stitch.py : scan output gates in the stitched top netlist
# ============================================================================
import argparse
import math
import re
import sys

GATE_CELL = "AND2x2_ASAP7_75t_R"
ENABLE = "scan_en"
OUTPUTS = "scan_out"
SLICES = 4
SLICE_CHAINS = 4
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return "\\" + text[1:].strip()
    return re.sub(r"\s+", "", text)


def expression(text):
    """Nets of a pin's connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [net_name(item) for item in IDENTIFIER.findall(text[1:text.rindex("}")])]
    return [net_name(text)] if text else []


def connections(text):
    """Pin name and connection text of each .PIN(...) of an instance."""
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        match = re.match(r"\.(\w+)\s*\(", text[start:])
        if not match:
            position = start + 1
            continue
        index = start + match.end()
        depth = 1
        while depth:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        pins[match.group(1)] = text[start + match.end():index - 1]
        position = index


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        self.cells = {}
        self.assigns = {}
        self.ports = {}
        self.terms = {}
        for statement in re.split(r";(?=\s)", text):
            statement = statement.strip().removeprefix("endmodule").strip()
            if not statement or statement.startswith(("module", "wire")):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                for name in match.group(4).split(","):
                    self.ports[net_name(name)] = (match.group(1), width)
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.assigns[net_name(left)] = net_name(right)
            else:
                match = re.match(r"(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    continue
                master, name = match.group(1), net_name(match.group(2))
                pins = {}
                for pin, connection in connections(match.group(3)).items():
                    nets = expression(connection)
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                self.cells[name] = (master, pins)
                for pin, net in pins.items():
                    self.terms.setdefault(net, []).append((name, pin))

    def port_net(self, port):
        return self.assigns.get(port, port)

    def driver(self, net):
        for name, pin in self.terms.get(net, []):
            if pin in OUTPUT_PINS or (self.cells[name][0] == "cfe_slice" and pin.startswith(OUTPUTS + "[")):
                return name, pin
        return None

    def loads(self, net):
        return [(name, pin) for name, pin in self.terms.get(net, []) if (name, pin) != self.driver(net)]

    def back_through_buffers(self, net):
        """First driver behind a run of buffers, with the cells passed."""
        passed = []
        while True:
            found = self.driver(net)
            if not found:
                return None, passed
            name, pin = found
            master, pins = self.cells[name]
            if master.startswith(("BUF", "HB")) and pin == "Y":
                passed.append(name)
                net = pins["A"]
                continue
            return found, passed


def read_chains(path):
    chains = {}
    for line in open(path):
        match = re.match(r"chain (\d+) root (\S+) length (\d+) output (\w+)", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(3)), match.group(4))
    return chains


def read_placement(path):
    """Gate locations and port pin locations of a DEF, in microns."""
    cells, pins = {}, {}
    units = 1000.0
    section = None
    port = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and words[1].startswith("scan_out_gate_"):
            if "PLACED" in words or "FIXED" in words:
                at = words.index("(")
                cells[words[1]] = (float(words[at + 1]) / units, float(words[at + 2]) / units)
        elif section == "PINS" and words[0] == "-":
            port = words[1].replace("\\", "") if words[1].replace("\\", "").startswith(OUTPUTS + "[") else None
        elif section == "PINS" and port and words[0] == "+" and words[1] in ("PLACED", "FIXED"):
            pins[port] = (float(words[3]) / units, float(words[4]) / units)
            port = None
    return cells, pins


def plain(name):
    return name.replace("\\", "")


def expected_source(chain):
    """Cell and pin that feed the gate of a chain that passes through the top."""
    slice_index, local = divmod(chain, SLICE_CHAINS)
    if slice_index < 2:
        return f"u_slice{slice_index}", f"{OUTPUTS}[{local}]"
    return f"\\gen_isolation[{slice_index}].gen_clamp[{local}].u_clamp.u_and", "Y"


def check_chain(netlist, chains, chain, enable):
    port = f"{OUTPUTS}[{chain}]"
    port_net = netlist.port_net(port)
    found = netlist.driver(port_net)
    if not found:
        return f"no cell drives {port_net}", None
    buffer, pin = found
    master, pins = netlist.cells[buffer]
    if not master.startswith("BUF") or pin != "Y":
        return f"driven by {buffer} ({master}), not by a port buffer", None
    if netlist.loads(port_net):
        return f"{port_net} also drives {netlist.loads(port_net)[0][0]}", None
    gated = pins.get("A", "")
    found = netlist.driver(gated)
    if not found:
        return f"no cell drives {gated}", None
    gate, pin = found
    master, pins = netlist.cells[gate]
    if master != GATE_CELL or pin != "Y":
        return f"driven by {gate} ({master}), not by {GATE_CELL}", None
    others = [load for load in netlist.loads(gated) if load != (buffer, "A")]
    if others:
        return f"{gated} also drives {others[0][0]}/{others[0][1]}", None
    inputs = sorted(pins.get(name, "") for name in ("A", "B"))
    if enable not in inputs or inputs.count(enable) != 1:
        return f"{gate} takes {' and '.join(inputs)}, not exactly one {enable} (buffered {ENABLE})", None
    chain_net = inputs[1 - inputs.index(enable)]

    if chain >= SLICES * SLICE_CHAINS:
        if chain not in chains:
            return f"chain {chain} is missing from the chain report", None
        found = netlist.driver(chain_net)
        if not found:
            return f"{chain_net} has no driver", None
        driver = found[0]
        kind = "inverter" if netlist.cells[driver][0].startswith("INV") else "buffer"
        if driver != f"scan_out_driver_{chain}" or kind != chains[chain][1]:
            return f"{gate} is fed by {driver} ({netlist.cells[driver][0]}), not by scan_out_driver_{chain} ({chains[chain][1]})", None
        return None, (gate, chain_net, f"{driver} {netlist.cells[driver][0]}")

    source, passed = netlist.back_through_buffers(chain_net)
    if source != expected_source(chain):
        name = plain(f"{source[0]}/{source[1]}") if source else "nothing"
        return f"{gate} is fed from {name}, not from {plain('/'.join(expected_source(chain)))}", None
    slice_index, local = divmod(chain, SLICE_CHAINS)
    if slice_index >= 2:
        clamp_input, _ = netlist.back_through_buffers(netlist.cells[source[0]][1].get("A", ""))
        if clamp_input != (f"u_slice{slice_index}", f"{OUTPUTS}[{local}]"):
            return f"{plain(source[0])} does not clamp u_slice{slice_index}/{OUTPUTS}[{local}]", None
    through = f" through {len(passed)} buffer{'s' if len(passed) != 1 else ''}" if passed else ""
    return None, (gate, chain_net, f"{plain(source[0])}/{source[1]}{through}")


def main():
    parser = argparse.ArgumentParser(description="Check the scan output gates of a stitched top netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def", dest="def_file")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = read_chains(args.chains)
    cells, pins = read_placement(args.def_file) if args.def_file else ({}, {})

    problems = []
    direction, width = netlist.ports.get(OUTPUTS, (None, 0))
    total = SLICES * SLICE_CHAINS + len([chain for chain in chains if chain >= SLICES * SLICE_CHAINS])
    if direction != "output" or width != total:
        problems.append(f"{OUTPUTS} is {direction or 'missing'} [{width}], {total} chains expected")
    if netlist.ports.get(ENABLE, (None,))[0] != "input":
        problems.append(f"no input port {ENABLE}")

    # The gates take scan_en after its port buffer, the port's only load
    enable = None
    enable_loads = netlist.loads(netlist.port_net(ENABLE))
    if len(enable_loads) == 1 and netlist.cells[enable_loads[0][0]][0].startswith("BUF"):
        enable = netlist.cells[enable_loads[0][0]][1].get("Y")
    if not enable:
        problems.append(f"{ENABLE} does not end on exactly one port buffer")

    for problem in problems:
        print(f"check_stitch: {problem}")
    print(f"{'port':<14}{'gate':<20}{'chain net':<28}{'from':<64}{'to port':>8}")
    for chain in range(max(width, total)):
        port = f"{OUTPUTS}[{chain}]"
        problem, found = check_chain(netlist, chains, chain, enable)
        if problem:
            problems.append(f"{port}: {problem}")
            print(f"{port:<14}FAIL {problem}")
            continue
        gate, chain_net, source = found
        distance = ""
        if args.def_file:
            if gate not in cells or port not in pins:
                problems.append(f"{port}: {gate} or the port is not placed")
                distance = "FAIL, not placed"
            else:
                distance = f"{math.dist(cells[gate], pins[port]):.1f} um"
        print(f"{port:<14}{gate:<20}{chain_net:<28}{source:<64}{distance:>8}")

    if problems:
        print(f"check_stitch: FAIL, {len(problems)} problem(s) in {args.netlist}")
        return 1
    print(f"check_stitch: PASS, {total} scan outputs each driven by {GATE_CELL} of its chain and {ENABLE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
