# ============================================================================
# common.py : netlist, roles, units and tables for the breakdown
# ============================================================================

import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class BadInput(Exception):
    pass


def fail(error):
    print(f"breakdown: FAIL, {error}", file=sys.stderr)
    sys.exit(2)


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        raise BadInput(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise BadInput(f"{path} is empty")
    return lines


def plain(name):
    return name.replace("\\", "")


# Masters and names
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
SRAM = re.compile(r"^fakeram")
BLOCK = re.compile(r"^cfe_slice$")

ROLES = [
    "clock tree", "clock gates", "registers", "SRAMs", "hardened slices",
    "data logic", "isolation clamps", "repair buffers", "repair logic",
    "hold buffers", "port buffers", "scan port buffers", "tie cells", "spares",
]


def is_buffer(master):
    return bool(BUFFER.match(master))


def name_role(name, master):
    """Role from the name and master alone, or None where it needs the nets."""
    if PHYSICAL.match(master):
        return "physical"
    if name.startswith("spare_"):
        return "spares"
    if SRAM.match(master):
        return "SRAMs"
    if BLOCK.match(master):
        return "hardened slices"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if REGISTER.match(master):
        return "registers"
    if TIE.match(master):
        return "tie cells"
    if re.match(r"^(input|output)\d|^port_buffer", name):
        return "port buffers"
    if re.match(r"^scan_(in_buffer|out_driver)", name):
        return "scan port buffers"
    if re.match(r"^(clkbuf|clkdelay|clktap|clkload|cts)", name):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if "u_clamp" in name or name.startswith("gen_isolation"):
        return "isolation clamps"
    return None


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    if "$_" in name:
        return "(top level)"
    return None


# Layout databases
def read_stage(path):
    cells = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise BadInput(f"{path}:{number}: unparsed line {line!r}")
        cells[plain(fields[0])] = (fields[1], float(fields[2]), float(fields[3]))
    return cells


def read_synth(path):
    names = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(\s*$")
    for line in read_lines(path):
        found = pattern.match(line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "inout"):
            names[plain(found.group(2))] = found.group(1)
    if not names:
        raise BadInput(f"{path}: no cell instances found")
    return names


class Netlist:
    def __init__(self, cells, nets_path):
        self.cells = cells
        self.pins = defaultdict(dict)
        self.nets = defaultdict(list)
        self.types = {}
        self.driver = {}
        self.direction = {}
        for number, line in enumerate(read_lines(nets_path), 1):
            fields = line.split("\t")
            if len(fields) != 5:
                raise BadInput(f"{nets_path}:{number}: unparsed line {line!r}")
            net, kind, inst, pin, direction = fields
            if kind in ("POWER", "GROUND"):
                continue
            net, inst = plain(net), plain(inst)
            self.types[net] = kind
            self.nets[net].append((inst, pin, direction))
            if inst != "PORT":
                self.pins[inst][pin] = net
                self.direction[(inst, pin)] = direction
            if (inst != "PORT" and direction == "OUTPUT") or (inst == "PORT" and direction == "INPUT"):
                self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.cells[inst][0] if inst in self.cells else "PORT"

    def inputs(self, inst):
        return [net for pin, net in self.pins[inst].items() if self.direction[(inst, pin)] == "INPUT"]

    def outputs(self, inst):
        return [net for pin, net in self.pins[inst].items() if self.driver.get(net) == (inst, pin)]

    def sinks(self, net):
        return [(i, p) for i, p, d in self.nets[net] if self.driver.get(net) != (i, p)]

    def clock_network(self):
        """Buffers, inverters and gates reached from clock ports, and each
        sink's gate and root port."""
        roots = [net for net, (inst, pin) in self.driver.items()
                 if inst == "PORT" and self.types.get(net) == "CLOCK"]
        tree, gates, sink_gate, sink_root = set(), set(), {}, {}
        stack = [(net, None, self.driver[net][1]) for net in roots]
        seen = set()
        while stack:
            net, gate, root = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.sinks(net):
                if inst == "PORT":
                    continue
                master = self.master(inst)
                if CLOCK_GATE.match(master) and pin == "CLK":
                    gates.add(inst)
                    sink_root[(inst, pin)] = root
                    for out in self.outputs(inst):
                        stack.append((out, inst, root))
                elif is_buffer(master) and not inst.startswith("spare_"):
                    tree.add(inst)
                    for out in self.outputs(inst):
                        stack.append((out, gate, root))
                else:
                    sink_gate[(inst, pin)] = gate
                    sink_root[(inst, pin)] = root
        return tree, gates, sink_gate, sink_root


def assign_roles(netlist, synth_names):
    tree, _, _, _ = netlist.clock_network()
    roles = {}
    for name, (master, _, _) in netlist.cells.items():
        role = name_role(name, master)
        if role is None:
            if name in tree:
                role = "clock tree"
            elif name in synth_names:
                role = "data logic"
            elif is_buffer(master):
                role = "repair buffers"
            else:
                role = "repair logic"
        roles[name] = role
    return roles


def assign_units(netlist, roles, fanout_limit=32):
    """Named cells keep their first level; the others take the majority of
    their neighbours through signal nets, repeated until nothing changes.
    Hardened blocks do not vote, so the top's cells at their pins stay top's."""
    units = {}
    for name in netlist.cells:
        role = roles[name]
        if role in ("physical",):
            continue
        if role in ("port buffers", "scan port buffers", "spares", "clock tree"):
            units[name] = f"({role})"
            continue
        if role == "hardened slices":
            units[name] = name
            continue
        unit = unit_of(name)
        if unit:
            units[name] = unit
    pending = [name for name in netlist.cells if name not in units and roles[name] != "physical"]
    while pending:
        changed, left = 0, []
        for name in pending:
            votes = Counter()
            for net in netlist.pins[name].values():
                if netlist.types.get(net) == "CLOCK" or len(netlist.nets[net]) > fanout_limit:
                    continue
                for inst, _, _ in netlist.nets[net]:
                    if inst in units and not units[inst].startswith("(") and roles[inst] != "hardened slices":
                        votes[units[inst]] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed += 1
            else:
                left.append(name)
        if not changed:
            for name in left:
                units[name] = "(unassigned)"
            break
        pending = left
    return units


# reStructuredText simple tables
def table(headers, rows, title=None):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max([len(h)] + [len(r[i]) for r in rows]) for i, h in enumerate(headers)]
    rule = "  ".join("=" * w for w in widths)

    def line(values):
        cells = []
        for i, value in enumerate(values):
            numeric = re.match(r"^[-+]?[\d.,%]+$", value) is not None
            cells.append(value.rjust(widths[i]) if numeric and i else value.ljust(widths[i]))
        return "  ".join(cells).rstrip()

    text = []
    if title:
        text += [title, "-" * len(title), ""]
    text += [rule, line(headers), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    return "\n".join(text)
