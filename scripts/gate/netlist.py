# ============================================================================
# netlist.py : netlist reading and kit cell models for gate benches
# ============================================================================
import functools
import os
import re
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
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def plain(name):
    """Instance or net name without Verilog escaping."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def escaped(name):
    """Name as written in a hierarchical reference."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.path = Path(path)
        self.modules = {}
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            self.modules[match.group(1)] = match.group(2)

    def instances(self, module):
        """(cell, instance, {pin: net}) for every instance of a module."""
        body = self.modules[module]
        result = []
        for match in INSTANCE.finditer(body):
            cell, name, pins = match.groups()
            if cell in KEYWORDS:
                continue
            connections = {pin: plain(net) for pin, net in PIN.findall(pins)}
            result.append((cell, plain(name), connections))
        return result

    def assigns(self, module):
        body = self.modules[module]
        return {plain(left): plain(right) for left, right in
                re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M)}

    def cells(self):
        used = set()
        for module in self.modules:
            for cell, _, _ in self.instances(module):
                if cell not in self.modules:
                    used.add(cell)
        return used


# ----------------------------------------------------------------------------
# Kit cell models
# ----------------------------------------------------------------------------
@functools.lru_cache(maxsize=None)
def kit_modules():
    """Kit model file and port declarations of every kit cell."""
    modules = {}
    for name in KIT_FILES:
        path = KIT_MODELS / name
        for match in MODULE.finditer(path.read_text()):
            cell, ports, body = match.groups()
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in ports.split(",") if port.strip()]
            modules[cell] = (path, [(port, directions[port]) for port in order])
    return modules


def write_filelist(out_dir, netlists, sources):
    """Source list of a gate-level run: kit models, wrappers, netlists, bench.

    The kit gives behavioural models of its regular-threshold cells only.
    The low and super-low threshold cells share their function, so each is
    written as a wrapper around its regular twin.
    """
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    kit = kit_modules()
    defined = set(kit)
    for source in list(netlists) + list(sources):
        defined.update(re.findall(r"^\s*module\s+(\w+)", Path(source).read_text(), re.M))

    used = set()
    for path in netlists:
        used.update(Netlist(path).cells())

    wrappers = []
    missing = []
    for cell in sorted(used - defined):
        twin = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if twin not in kit:
            missing.append(cell)
            continue
        ports = kit[twin][1]
        lines = [f"module {cell} ({', '.join(port for port, _ in ports)});"]
        lines += [f"  {direction} {port};" for port, direction in ports]
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {twin} u_twin ({connections});")
        lines.append("endmodule")
        wrappers.append("\n".join(lines))
    if missing:
        raise SystemExit(f"no simulation model for {', '.join(missing)}")

    wrapper_file = out_dir / "cells_vt.v"
    wrapper_file.write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(wrappers) + "\n")
    files = [str(KIT_MODELS / name) for name in KIT_FILES] + [str(wrapper_file)]
    files += [str(path) for path in netlists] + [str(path) for path in sources]
    filelist = out_dir / "sim.f"
    filelist.write_text("\n".join(files) + "\n")
    return filelist
