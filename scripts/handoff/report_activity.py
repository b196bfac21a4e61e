#!/usr/bin/env python3
# ============================================================================
# report_activity.py : source list and verdict of the activity run
# ============================================================================
import argparse
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
WINDOW = re.compile(r"^ACTIVITY (PASS|FAIL) (.*)$", re.M)


# ----------------------------------------------------------------------------
# Kit models and threshold twins
# ----------------------------------------------------------------------------
def kit_ports():
    ports = {}
    for name in KIT_FILES:
        for cell, order, body in MODULE.findall((KIT_MODELS / name).read_text()):
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[cell] = [(port.strip(), directions[port.strip()]) for port in order.split(",") if port.strip()]
    return ports


def write_sources(out_dir, netlists, sources):
    """The kit models only the regular threshold; L and SL cells wrap it."""
    kit = kit_ports()
    used = set()
    for netlist in netlists:
        used.update(CELL.findall(Path(netlist).read_text()))

    wrappers = []
    for cell in sorted(used - set(kit)):
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in kit:
            raise SystemExit(f"FAIL: no simulation model for {cell}")
        ports = kit[twin]
        lines = [f"module {cell} ({', '.join(port for port, _ in ports)});"]
        lines += [f"  {direction} {port};" for port, direction in ports]
        lines.append(f"  {twin} u_twin ({', '.join(f'.{port}({port})' for port, _ in ports)});")
        lines.append("endmodule")
        wrappers.append("\n".join(lines))

    out_dir.mkdir(parents=True, exist_ok=True)
    wrapper_file = out_dir / "cells_vt.v"
    wrapper_file.write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(wrappers) + "\n")
    files = [f"-v {KIT_MODELS / name}" for name in KIT_FILES] + [str(wrapper_file)]
    files += [str(path) for path in netlists] + [str(path) for path in sources]
    (out_dir / "sim.f").write_text("\n".join(files) + "\n")


# ----------------------------------------------------------------------------
# Verdict of the run
# ----------------------------------------------------------------------------
def check(log, summary, netlists):
    text = Path(log).read_text(errors="replace")
    found = WINDOW.findall(text)
    if not found:
        print("\n".join(text.splitlines()[-15:]))
        print(f"activity: FAIL, the run ended before its window closed, see {log}")
        return 1
    verdict, detail = found[-1]

    # Peak load is one event every two cycles on every slice
    window = re.search(r"window (\d+) cycles.*accepted ([\d ]+)$", detail)
    if verdict == "PASS" and not window:
        verdict = "FAIL"
        detail += "; the window line gives no event counts"
    elif verdict == "PASS":
        cycles = int(window.group(1))
        slow = [count for count in map(int, window.group(2).split()) if count < 0.95 * cycles / 2]
        if slow:
            verdict = "FAIL"
            detail += f"; below one event every two cycles ({cycles // 2} an ideal slice)"
    Path(summary).write_text(f"{verdict} {detail}\nnetlists {' '.join(netlists)}\n")
    print(f"activity: {verdict}, {detail}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, help="folder of the source list")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--source", action="append", default=[])
    parser.add_argument("--log", help="check this run's log instead")
    parser.add_argument("--summary", help="window line of the checked log")
    args = parser.parse_args()

    if args.log:
        return check(args.log, args.summary, args.netlist)
    for path in args.netlist + args.source:
        if not Path(path).exists():
            print(f"activity: FAIL, {path} is missing")
            return 1
    write_sources(args.out, args.netlist, args.source)
    return 0


if __name__ == "__main__":
    sys.exit(main())
