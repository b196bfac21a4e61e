#!/usr/bin/env python3
# ============================================================================
# scan_out.py : chain, supply and boot includes for the scan_out bench
# ============================================================================
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, escaped, write_filelist  # noqa: E402
from power_off import (SEQUENTIAL, netlist_design, notifier_reference, shape,  # noqa: E402
                       write_state)
from scan_chains import read_report, top_chains  # noqa: E402

ALWAYS_ON = ("u_slice0", "u_slice1")


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def write_chains(chains, flop_names, out_dir):
    longest = max(chain["length"] for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
    ]
    for index, chain in enumerate(chains):
        marks = "".join("1" if mark else "0" for mark in reversed(chain["marks"]))
        lines.append(f"localparam bit [LONGEST-1:0] MARKS_{index} = {longest}'b{marks or '0'};")
    lines.append("localparam bit [LONGEST-1:0] MARKS [CHAINS] = '{"
                 + ", ".join(f"MARKS_{index}" for index in range(len(chains))) + "};")
    lines.append("")

    # QN of every flop in report order; a flop missing from the netlist
    # reads unknown and fails the comparison
    lines.append("task automatic read_chains(output logic [LONGEST-1:0] state [CHAINS]);")
    lines.append("  foreach (state[chain]) state[chain] = 'x;")
    missing = 0
    for index, chain in enumerate(chains):
        names = flop_names[chain["scope"] != "dut"]
        for position, name in enumerate(chain["flops"]):
            if name in names:
                lines.append(f"  state[{index}][{position}] = {chain['scope']}.{escaped(name)}.QN;")
            else:
                missing += 1
    lines.append("endtask")
    (out_dir / "scan_out_chains.svh").write_text("\n".join(lines) + "\n")
    return missing


# ----------------------------------------------------------------------------
# Boot
# ----------------------------------------------------------------------------
# Every flop and slice SRAM of the always-on domain is made unknown before
# each reset of the bench, as at power-up
def write_boot(top, slice_netlist, design, out_dir):
    lines = ["task automatic scramble_always_on();"]
    for cell, name, _ in top.instances("cfe_top"):
        if SEQUENTIAL.match(cell):
            notifier = notifier_reference(f"dut.{escaped(name)}", cell)
            lines.append(f"  {notifier} = ({notifier} === 1'b0);")
    slice_cells = slice_netlist.instances("cfe_slice")
    for slice_name in ALWAYS_ON:
        scope = design["slices"][slice_name]
        for cell, name, _ in slice_cells:
            if SEQUENTIAL.match(cell):
                notifier = notifier_reference(f"{scope}.{escaped(name)}", cell)
                lines.append(f"  {notifier} = ({notifier} === 1'b0);")
            elif cell.startswith("fakeram"):
                rows, width = shape(cell)
                unknown = out_dir / f"unknown_{rows}x{width}.hex"
                unknown.write_text(("x" * ((width + 3) // 4) + "\n") * rows)
                lines.append(f"  $readmemh(\"{unknown}\", {scope}.{escaped(name)}.mem);")
    lines.append("endtask")
    (out_dir / "scan_out_boot.svh").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--slice", required=True, help="slice netlist")
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--source", action="append", default=[])
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # A check that cannot run fails
    for path in (args.top, args.top_chains, args.slice, args.slice_chains):
        if not Path(path).is_file():
            print(f"FAIL: {path} is missing")
            return 2
    top = Netlist(args.top)
    slice_netlist = Netlist(args.slice)
    top_report = read_report(args.top_chains)
    slice_report = read_report(args.slice_chains)
    if not top_report or not slice_report:
        print("FAIL: a chain report lists no chain")
        return 2
    for module, netlist in (("cfe_top", top), ("cfe_slice", slice_netlist)):
        if module not in netlist.modules:
            print(f"FAIL: no module {module} in {netlist.path}")
            return 2

    # Tracing faults are only noted, since the shift in the bench decides
    faults = []
    chains = top_chains(top, top_report, slice_netlist, slice_report, faults)
    for fault in faults[:10]:
        print(f"scan-out: chain tracing, {fault}")
    flop_names = {
        False: {name for cell, name, _ in top.instances("cfe_top") if cell.startswith("SDFH")},
        True: {name for cell, name, _ in slice_netlist.instances("cfe_slice") if cell.startswith("SDFH")},
    }
    missing = write_chains(chains, flop_names, out)

    design = netlist_design(args.top)
    write_state(design, args.slice, out)
    write_boot(top, slice_netlist, design, out)
    write_filelist(out, [args.top, args.slice], args.model + args.source)

    label = f"top {args.top}, slices {args.slice}"
    (out / "design.txt").write_text(label + "\n")
    flops = sum(chain["length"] for chain in chains)
    print(f"scan-out: {label}; {len(chains)} chains, {flops} flops, {missing} not found in the netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
