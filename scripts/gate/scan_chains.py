#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : chain reports against netlists, shift bench set-up
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, escaped, kit_modules, VT_SUFFIX, write_filelist  # noqa: E402

HEADER = re.compile(r"^chain\s+(\d+)\s+root\s+(\S+)\s+length\s+(\d+)\s+output\s+(\w+)")
MEMBER = re.compile(r"^\s+(true|inverted)\s+(\S+)")
SLICE_CHAINS = 4
ISOLATION_FLOP = "u_p23_ctrl.isolate"


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------
def read_report(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        header = HEADER.match(line)
        member = MEMBER.match(line)
        if header:
            number, root, length, output = header.groups()
            chains.append({"number": int(number), "root": root, "length": int(length),
                           "output": output, "flops": [], "marks": []})
        elif member:
            mark, name = member.groups()
            chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", name))
            chains[-1]["marks"].append(mark == "inverted")
    for chain in chains:
        # Each flop gives QN; an output inverter restores an odd count
        chain["inversions"] = chain["length"] + (chain["output"] == "inverter")
    return chains


# ----------------------------------------------------------------------------
# Chains as wired in a netlist
# ----------------------------------------------------------------------------
def bus_bits(connection):
    """Nets of a bus connection, least significant bit first."""
    connection = connection.strip()
    if connection.startswith("{"):
        return [part.strip().lstrip("\\") for part in reversed(connection[1:-1].split(","))]
    match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", connection)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        return [f"{name}[{bit}]" for bit in range(low, high + 1)]
    return [connection]


GATES = ("AND2", "AO21", "AO22", "NAND2", "AOI22", "OAI22")


class Wiring:
    def __init__(self, netlist, module):
        kit = kit_modules()
        self.cells = {}
        self.drivers = {}
        self.macro_pins = {}
        for cell, name, pins in netlist.instances(module):
            self.cells[name] = (cell, pins)
            model = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
            if model in kit:
                directions = dict(kit[model][1])
                for pin, net in pins.items():
                    if directions.get(pin) == "output":
                        self.drivers[net] = (name, pin)
            elif cell == "cfe_slice":
                for pin in ("scan_in", "scan_out"):
                    for bit, net in enumerate(bus_bits(pins.get(pin, ""))):
                        self.macro_pins[net] = (name, pin, bit)
        self.assigns = netlist.assigns(module)

    def back(self, net, stop, depth=0):
        """Path back from a net to the first net that stop() accepts.

        Buffers and inverters are followed; an AND gate (an isolation clamp)
        is followed through whichever input leads to the stop.
        """
        inversions = 0
        while not stop(net):
            if net not in self.drivers or depth > 64:
                return None
            name, pin = self.drivers[net]
            cell, pins = self.cells[name]
            if cell.startswith(("BUF", "HB")):
                net = pins["A"]
            elif cell.startswith(("INV", "CKINV")):
                inversions += 1
                net = pins["A"]
            elif self.gated_input(cell, pins)[0] and not self.gated_input(cell, pins)[1] and cell.startswith("AO2"):
                net = self.gated_input(cell, pins)[0]
            elif cell.startswith(("NAND", "AOI", "OAI")) and self.gated_input(cell, pins)[0]:
                inversions += 1
                net = self.gated_input(cell, pins)[0]
            elif cell.startswith("AND") and pin == "Y":
                for input_pin in sorted(pins):
                    if input_pin == "Y":
                        continue
                    found = self.back(pins[input_pin], stop, depth + 1)
                    if found:
                        return found[0], found[1] + inversions
                return None
            else:
                return None
            depth += 1
        return net, inversions

    def tied(self, net):
        driver = self.drivers.get(net)
        return driver is not None and self.cells[driver[0]][0].startswith("TIE")

    def gated_input(self, cell, pins):
        """Chain input of a scan output gate, and whether the gate inverts.

        The gate ANDs the chain with scan_en: AND2, AO21 or AO22 with the OR
        inputs tied low, or NAND2 or AOI22 before an inverter. The input that
        does not come from the scan_en port through buffers is the chain's.
        """
        if not cell.startswith(GATES):
            return None, 0
        inputs = [pins[pin] for pin in sorted(pins) if pin != "Y" and not self.tied(pins[pin])]
        chain = [net for net in inputs if self.back(net, lambda net: net == "scan_en") is None]
        if len(inputs) != 2 or len(chain) != 1:
            return None, 0
        return chain[0], 1 if cell.startswith(("NAND", "AOI", "OAI")) else 0

    def chain(self, out_net, in_net):
        """Flops from in_net to out_net, each with the polarity it holds."""
        net = self.assigns.get(out_net, out_net)
        flops = []
        parity = []
        inversions = 0
        while net != in_net:
            if net not in self.drivers:
                return {"problem": f"net {net or '(unconnected)'} has no cell driver"}
            name, pin = self.drivers[net]
            cell, pins = self.cells[name]
            if cell.startswith(("BUF", "HB")):
                net = pins["A"]
            elif cell.startswith(("INV", "CKINV")):
                inversions += 1
                net = pins["A"]
            elif cell.startswith("SDFH") and pin == "QN":
                inversions += 1
                flops.append(name)
                parity.append(inversions)
                net = pins["SI"]
            elif self.gated_input(cell, pins)[0]:
                chain_net, inverts = self.gated_input(cell, pins)
                inversions += inverts
                net = chain_net
            else:
                return {"problem": f"net {net} is driven by {cell} {name}"}
            if len(flops) > 100000:
                return {"problem": "chain closes on itself"}
        flops.reverse()
        marks = [(inversions - count) % 2 == 1 for count in reversed(parity)]
        return {"flops": flops, "marks": marks, "inversions": inversions, "problem": None}


def compare(chain, wired, faults):
    number = chain["number"]
    if wired["problem"]:
        faults.append(f"chain {number}: {wired['problem']}")
        return
    if len(chain["flops"]) != chain["length"]:
        faults.append(f"chain {number}: report header says {chain['length']}, "
                      f"lists {len(chain['flops'])}")
    if len(wired["flops"]) != chain["length"]:
        faults.append(f"chain {number}: netlist has {len(wired['flops'])} flops, "
                      f"report {chain['length']}")
    for position, (listed, found) in enumerate(zip(chain["flops"], wired["flops"])):
        if listed != found:
            faults.append(f"chain {number} position {position}: report {listed}, netlist {found}")
            break
    for position, (listed, found) in enumerate(zip(chain["marks"], wired["marks"])):
        if listed != found:
            faults.append(f"chain {number} position {position}: report marks it "
                          f"{'inverted' if listed else 'true'}, netlist holds it "
                          f"{'inverted' if found else 'true'}")
            break
    if chain["inversions"] % 2 != wired["inversions"] % 2:
        faults.append(f"chain {number}: report predicts {chain['inversions']} inversions, "
                      f"netlist has {wired['inversions']}")


def port_count(netlist, module):
    header = re.search(r"output\s*\[(\d+):0\]\s*scan_out", netlist.modules[module])
    return int(header.group(1)) + 1 if header else 0


# ----------------------------------------------------------------------------
# Slice: its own chains
# ----------------------------------------------------------------------------
def slice_chains(netlist, report, faults):
    wiring = Wiring(netlist, "cfe_slice")
    ports = port_count(netlist, "cfe_slice")
    if len(report) != ports:
        faults.append(f"report lists {len(report)} chains, netlist has {ports} scan outputs")
    chains = []
    for index, chain in enumerate(report):
        wired = wiring.chain(f"scan_out[{index}]", f"scan_in[{index}]")
        compare(chain, wired, faults)
        chains.append(dict(chain, scope="dut", traced=len(wired.get("flops", []))))
    return chains


# ----------------------------------------------------------------------------
# Top: slice chains through the top's wiring, then its own
# ----------------------------------------------------------------------------
def top_chains(top, top_report, slice_netlist, slice_report, faults):
    wiring = Wiring(top, "cfe_top")
    slice_wiring = Wiring(slice_netlist, "cfe_slice")
    slice_numbers = {name: int(name[-1]) for name in
                     {name for name, _, _ in wiring.macro_pins.values()}}
    chains = []
    for number in range(len(slice_numbers) * SLICE_CHAINS):
        slice_index, local = divmod(number, SLICE_CHAINS)
        instance = next((name for name, index in slice_numbers.items() if index == slice_index), None)
        inner = slice_report[local]
        chain = dict(inner, number=number, scope=f"dut.{instance}")

        # Wiring in the top on both sides of the slice
        def at_slice(pin):
            return lambda net: wiring.macro_pins.get(net) == (instance, pin, local)
        out_net = wiring.assigns.get(f"scan_out[{number}]", f"scan_out[{number}]")
        outside_out = wiring.back(out_net, at_slice("scan_out"))
        slice_in = next((net for net, value in wiring.macro_pins.items()
                         if value == (instance, "scan_in", local)), None)
        outside_in = wiring.back(slice_in, lambda net: net == f"scan_in[{number}]") if slice_in else None
        if outside_out is None or outside_in is None:
            faults.append(f"chain {number}: top scan ports do not reach {instance} chain {local}")
            chain["traced"] = 0
            chains.append(chain)
            continue
        before = outside_in[1]
        after = outside_out[1]
        wired = slice_wiring.chain(f"scan_out[{local}]", f"scan_in[{local}]")
        compare(inner, wired, faults)
        chain["inversions"] = inner["inversions"] + before + after
        chain["marks"] = [mark ^ (before % 2 == 1) for mark in inner["marks"]]
        chain["traced"] = len(wired.get("flops", []))
        chains.append(chain)

    ports = port_count(top, "cfe_top")
    if len(chains) + len(top_report) != ports:
        faults.append(f"{len(chains)} slice chains and {len(top_report)} top chains, "
                      f"top has {ports} scan outputs")
    for chain in top_report:
        number = chain["number"]
        wired = wiring.chain(f"scan_out[{number}]", f"scan_in[{number}]")
        compare(chain, wired, faults)
        chains.append(dict(chain, scope="dut", traced=len(wired.get("flops", []))))
    return chains


# ----------------------------------------------------------------------------
# Bench set-up
# ----------------------------------------------------------------------------
def write_bench_data(chains, out_dir, top, flop_cells):
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    longest = max(chain["length"] for chain in chains)
    lines = ["`define SCAN_TOP"] if top else []
    lines += [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        "localparam int NUMBER [CHAINS] = '{" + ", ".join(str(c["number"]) for c in chains) + "};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "localparam bit INVERTS [CHAINS] = '{"
        + ", ".join(str(c["inversions"] % 2) for c in chains) + "};",
    ]
    for index, chain in enumerate(chains):
        marks = "".join("1" if mark else "0" for mark in reversed(chain["marks"]))
        lines.append(f"localparam bit [LONGEST-1:0] MARKS_{index} = {longest}'b{marks or '0'};")
    lines.append("localparam bit [LONGEST-1:0] MARKS [CHAINS] = '{"
                 + ", ".join(f"MARKS_{index}" for index in range(len(chains))) + "};")

    # The isolation register of slices 2 and 3, where a chain passes through it
    isolation = [name for chain in chains if chain["scope"] == "dut"
                 for name in chain["flops"] if name.startswith(ISOLATION_FLOP + "$")]
    lines.append(f"localparam bit ISOLATION_ON_CHAIN = {int(bool(isolation))};")
    (out_dir / "chains.svh").write_text("\n".join(lines) + "\n")

    # QN of every flop in report order
    reads = ["task automatic read_flops(output logic [LONGEST-1:0] state [CHAINS]);"]
    reads.append("  foreach (state[chain]) state[chain] = 'x;")
    for index, chain in enumerate(chains):
        cells = flop_cells[chain["scope"] != "dut" or not top]
        for position, name in enumerate(chain["flops"]):
            if name in cells:
                reads.append(f"  state[{index}][{position}] = scan_shift_tb.{chain['scope']}.{escaped(name)}.QN;")
    reads.append("endtask")
    reads.append("")
    reads.append("function automatic logic isolation_qn();")
    if isolation:
        reads.append(f"  return scan_shift_tb.dut.{escaped(isolation[0])}.QN;")
    else:
        reads.append("  return 1'bx;")
    reads.append("endfunction")
    (out_dir / "flops.svh").write_text("\n".join(reads) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="slice netlist")
    parser.add_argument("--report", required=True, help="slice chain report")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", action="append", default=[])
    args = parser.parse_args()

    # A check that cannot run fails
    needed = [args.netlist, args.report] + ([args.top_netlist, args.top_report] if args.top_netlist else [])
    for path in needed:
        if not Path(path).exists():
            print(f"FAIL: {path} is missing")
            return 2
    slice_netlist = Netlist(args.netlist)
    slice_report = read_report(args.report)
    if not slice_report:
        print(f"FAIL: {args.report} lists no chain")
        return 2

    faults = []
    slice_flops = {name for cell, name, _ in slice_netlist.instances("cfe_slice") if cell.startswith("SDFH")}
    if args.top_netlist:
        top = Netlist(args.top_netlist)
        top_report = read_report(args.top_report)
        chains = top_chains(top, top_report, slice_netlist, slice_report, faults)
        top_flops = {name for cell, name, _ in top.instances("cfe_top") if cell.startswith("SDFH")}
        netlists = [args.top_netlist, args.netlist]
    else:
        chains = slice_chains(slice_netlist, slice_report, faults)
        top_flops = set()
        netlists = [args.netlist]

    # The shift runs on the reports' figures even when a netlist disagrees
    write_bench_data(chains, args.out, bool(args.top_netlist), {True: slice_flops, False: top_flops})
    write_filelist(args.out, netlists, args.source)

    for fault in faults[:20]:
        print(f"scan: {fault}")
    traced = "/".join(str(chain["traced"]) for chain in chains)
    if faults:
        verdict = (f"FAIL reports and netlists disagree in {len(faults)} "
                   f"place{'s' if len(faults) > 1 else ''} (chains traced: {traced} flops)")
    else:
        verdict = f"PASS reports and netlists agree on {len(chains)} chains"
    (Path(args.out) / "structure.txt").write_text(verdict + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
