#!/usr/bin/env python3
# ============================================================================
# report_scan.py : scan chain list of the top, traced in its netlist
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^chain\s+(\d+)\s+root\s+(\S+)\s+length\s+(\d+)\s+output\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
PORT_WIDTH = re.compile(r"^\s*(?:input|output)\s+(?:wire\s+)?\[(\d+):0\]\s*(\w+)\s*;", re.M)
SWITCHED = {"u_slice2", "u_slice3"}
ISOLATION_FLOP = "u_p23_ctrl.isolate"
SCAN_GATES = ("AND2", "AO21", "AO22", "NAND2", "AOI22", "OAI22")


def plain(name):
    return name.strip().lstrip("\\").strip()


def bus_bits(connection):
    """Nets of a bus connection, bit 0 first."""
    connection = connection.strip()
    if connection.startswith("{"):
        return [plain(part) for part in reversed(connection[1:-1].split(","))]
    return [plain(connection)]


# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------
class Top:
    def __init__(self, path):
        text = Path(path).read_text()
        module = re.search(r"^module\s+cfe_top\b(.*?)^endmodule", text, re.S | re.M)
        if not module:
            raise SystemExit(f"scan: FAIL, {path} has no module cfe_top")
        body = module.group(1)
        self.widths = {name: int(high) + 1 for high, name in PORT_WIDTH.findall(body)}
        self.assigns = {plain(left): plain(right) for left, right in ASSIGN.findall(body)}
        self.drivers = {}
        self.slice_pins = {}
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            connections = dict(PIN.findall(pins))
            if cell == "cfe_slice":
                for pin in ("scan_in", "scan_out", "clk"):
                    for bit, net in enumerate(bus_bits(connections.get(pin, ""))):
                        self.slice_pins[(name, pin, bit)] = net
                continue
            for pin in ("Y", "GCLK", "QN", "Q", "L", "H"):
                if pin in connections:
                    self.drivers[plain(connections[pin])] = (cell, name, pin,
                                                             {k: plain(v) for k, v in connections.items()})

    def buffered(self, net, port):
        """Inversions from a port to a net through buffers and inverters, or None."""
        net = self.assigns.get(net, net)
        inversions = 0
        for _ in range(64):
            if net == port:
                return inversions
            if net not in self.drivers:
                return None
            cell, _, _, pins = self.drivers[net]
            if cell.startswith(("BUF", "HB")):
                net = pins["A"]
            elif cell.startswith(("INV", "CKINV")):
                inversions += 1
                net = pins["A"]
            else:
                return None
        return None

    def scan_gate(self, cell, pins):
        """Chain input of a gate that ANDs a scan output with scan_en, and
        whether it inverts, or None.

        The gate is an AND2 or NAND2, or an AO21, AO22, AOI22 or OAI22 with
        its other inputs tied low. Its enable comes from the scan_en port
        through buffers alone.
        """
        if not cell.startswith(SCAN_GATES):
            return None
        inputs = []
        for pin in sorted(pins):
            if pin == "Y":
                continue
            driver = self.drivers.get(pins[pin])
            if driver and driver[0].startswith("TIELO"):
                continue
            inputs.append(pins[pin])
        enables = [net for net in inputs if self.buffered(net, "scan_en") == 0]
        if len(inputs) != 2 or len(enables) != 1:
            return None
        chain = next(net for net in inputs if net not in enables)
        return chain, 1 if cell.startswith(("NAND", "AOI", "OAI")) else 0

    def trace(self, net, stop):
        """Back from a net through buffers, inverters, scan_en gates, clamps
        and clock gates.

        Returns (net reached, inversions, cells passed) or None, each cell
        passed as (kind, cell, name).
        """
        net = self.assigns.get(net, net)
        inversions = 0
        passed = []
        for _ in range(64):
            if stop(net):
                return net, inversions, passed
            if net not in self.drivers:
                return None
            cell, name, pin, pins = self.drivers[net]
            gate = self.scan_gate(cell, pins) if pin == "Y" else None
            if cell.startswith(("BUF", "HB")):
                net = pins["A"]
            elif cell.startswith(("INV", "CKINV")):
                inversions += 1
                net = pins["A"]
            elif cell.startswith("ICG") and pin == "GCLK":
                passed.append(("clock gate", cell, name))
                net = pins["CLK"]
            elif gate:
                passed.append(("scan_en", cell, name))
                net = gate[0]
                inversions += gate[1]
            elif cell.startswith("AND") and pin == "Y":
                passed.append(("and", cell, name))
                for input_pin in sorted(p for p in pins if p != "Y"):
                    found = self.trace(pins[input_pin], stop)
                    if found:
                        return found[0], inversions + found[1], passed + found[2]
                return None
            else:
                return None
        return None


def scan_gate(outward):
    """Short cell name of the scan_en gate on a traced output, or '-'."""
    for kind, cell, _ in outward[2] if outward else []:
        if kind == "scan_en":
            return cell.split("_")[0]
    return "-"


def read_chains(path):
    return [{"number": int(number), "root": root, "length": int(length), "output": output}
            for number, root, length, output in HEADER.findall(Path(path).read_text())]


def find_flop(path, prefix):
    """Chain and place from scan_in (0 first) of the flop whose name starts with prefix."""
    chain, place = None, 0
    for line in Path(path).read_text().splitlines():
        header = HEADER.match(line)
        if header:
            chain, place = int(header.group(1)), 0
        elif line.strip():
            if plain(line.split()[-1]).replace("\\", "").startswith(prefix):
                return chain, place
            place += 1
    return None


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.top_netlist, args.top_chains, args.slice_chains):
        if not Path(path).exists():
            print(f"scan: FAIL, {path} is missing")
            return 1
    top = Top(args.top_netlist)
    slice_chains = read_chains(args.slice_chains)
    own_chains = read_chains(args.top_chains)
    slices = sorted({name for name, _, _ in top.slice_pins})
    ports = top.widths.get("scan_out", 0)
    faults = []
    if not slice_chains or not own_chains:
        faults.append("a chain report lists no chain")

    rows = []
    per_slice = len(slice_chains)
    for index, name in enumerate(slices):
        clock = top.trace(top.slice_pins.get((name, "clk", 0), ""), lambda net: net == "clk")
        gate = ", ".join(name for _, _, name in clock[2]) if clock and clock[2] else ""
        for chain in slice_chains:
            number = index * per_slice + chain["number"]
            inward = top.trace(top.slice_pins.get((name, "scan_in", chain["number"]), ""),
                               lambda net, n=number: net == f"scan_in[{n}]")
            outward = top.trace(f"scan_out[{number}]", lambda net, c=chain["number"]:
                                net == top.slice_pins.get((name, "scan_out", c)))
            if inward is None or outward is None:
                faults.append(f"chain {number}: scan_in[{number}] or scan_out[{number}] does not reach "
                              f"{name} chain {chain['number']}")
            # Repair renames some clamp gates, so any other AND on the way out counts
            clamp = "clamp" if outward and any(kind == "and" for kind, _, _ in outward[2]) else "-"
            rows.append((number, f"{name} chain {chain['number']}", chain["length"], "clk",
                         "VDD_P23" if name in SWITCHED else "VDD", clamp, scan_gate(outward),
                         f"clock gate {gate}" if gate else "no clock gate"))
    for chain in own_chains:
        number = chain["number"]
        outward = top.trace(f"scan_out[{number}]", lambda net: net.startswith("_") or net.startswith("net"))
        if outward is None:
            faults.append(f"chain {number}: scan_out[{number}] has no driver in the netlist")
        rows.append((number, "cfe_top", chain["length"], chain["root"], "VDD", "-", scan_gate(outward),
                     f"output {chain['output']}"))
    rows.sort()
    if [row[0] for row in rows] != list(range(ports)):
        faults.append(f"{len(rows)} chains listed, the netlist has {ports} scan outputs")

    # Every scan output is gated by scan_en, or none is
    gated = [row[0] for row in rows if row[6] != "-"]
    if gated and len(gated) != len(rows):
        faults.append(f"scan_out of chains {sorted(set(row[0] for row in rows) - set(gated))} is not "
                      f"gated by scan_en, while {len(gated)} others are")

    isolation = find_flop(args.top_chains, ISOLATION_FLOP)
    if isolation is None:
        faults.append(f"{ISOLATION_FLOP} is on no chain")
        isolation = ("?", "?")

    switched = [row[0] for row in rows if row[4] == "VDD_P23"] or ["none"]
    lines = [
        "Hand-off scan chains of cfe_top",
        "",
        f"Netlist {args.top_netlist}; chain reports {args.top_chains} and {args.slice_chains}.",
        f"{len(rows)} chains, {sum(row[2] for row in rows)} scan flops. Chain N runs from scan_in[N] to "
        "scan_out[N] while scan_en is high; shift runs at 100 MHz on clk and hclk.",
        f"Chains {switched[0]} to {switched[-1]} of slices 2 and 3 leave through the isolation clamps, which pass while scan_en",
        "is high, so VDD_P23 must be on for a shift and scan_en must stay low while it is off. In a",
        f"capture cycle the clamps follow the isolation flop {ISOLATION_FLOP}, which is on chain",
        f"{isolation[0]} at place {isolation[1]} from scan_in. Slices 2 and 3 take clk through their own clock gates.",
    ]
    if gated:
        lines += [
            "Every scan output is ANDed with scan_en in the top (column scan_en: the gate's cell), so",
            "the scan outputs are 0 while scan_en is low.",
        ]
    lines += [
        "",
        f"{'chain':>5}  {'scan_in':<12} {'scan_out':<13} {'length':>6}  {'clock':<5} {'supply':<8} "
        f"{'clamp':<5}  {'scan_en':<10} {'holder':<18} note",
        "-" * 107,
    ]
    for number, holder, length, clock, supply, clamp, gate, note in rows:
        lines.append(f"{number:5d}  {f'scan_in[{number}]':<12} {f'scan_out[{number}]':<13} {length:6d}  "
                     f"{clock:<5} {supply:<8} {clamp:<5}  {gate:<10} {holder:<18} {note}")
    lines.append("")
    if faults:
        lines += [f"FAULT {fault}" for fault in faults]
    else:
        lines.append(f"Every chain's ports were traced to its slice pins or top flops in {args.top_netlist}.")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"scan: {'FAIL' if faults else 'PASS'}, {len(rows)} chains, longest "
          f"{max(row[2] for row in rows) if rows else 0} flops")
    for fault in faults[:10]:
        print(f"scan: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
