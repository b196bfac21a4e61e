#!/usr/bin/env python3
# ============================================================================
# power_off.py : state lists and supply tasks for the power-off bench
# ============================================================================
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, escaped, kit_modules, VT_SUFFIX, write_filelist  # noqa: E402
from prepare import first_present  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL)")
SWITCHED = ("u_slice2", "u_slice3")
CLAMP = re.compile(r"gen_isolation\[\d\]\.gen_clamp\[\d+\]\.u_clamp\.u_and")
TABLES = {
    "fakeram7_2048x39": "tests/cases/top_path.hex",
    "fakeram_256x128": "tests/cases/top_peer_ip.hex",
    "fakeram_256x64": "tests/cases/top_peer_mac.hex",
}


def wrapped(cell):
    """Low and super-low threshold cells are wrappers around their twin."""
    return not cell.endswith("_ASAP7_75t_R")


def state_reference(scope, cell):
    # The clock gate's latch is internal to the kit model
    inner = f"{scope}.u_twin" if wrapped(cell) else scope
    if cell.startswith("ICG"):
        return f"{inner}.int_fwire_IQ"
    port = kit_modules()[VT_SUFFIX.sub("_ASAP7_75t_R", cell)][1][0][0]
    return f"{scope}.{port}"


def notifier_reference(scope, cell):
    inner = f"{scope}.u_twin" if wrapped(cell) else scope
    return f"{inner}.notifier"


def shape(cell):
    rows, width = re.search(r"_(\d+)x(\d+)$", cell).groups()
    return int(rows), int(width)


# ----------------------------------------------------------------------------
# Top from its netlist
# ----------------------------------------------------------------------------
def netlist_design(path):
    netlist = Netlist(path)
    instances = netlist.instances("cfe_top")
    design = {"state": [], "memories": [], "slices": {}, "tables": {}, "clamps": []}
    for cell, name, _ in instances:
        scope = f"dut.{escaped(name)}"
        if cell == "cfe_slice":
            design["slices"][name] = scope
        elif cell in TABLES:
            design["tables"][cell] = scope
        elif SEQUENTIAL.match(cell):
            design["state"].append((name, state_reference(scope, cell), 1))
        elif CLAMP.fullmatch(name) and cell.startswith("AND2"):
            design["clamps"].append((name, scope))
    return design


# ----------------------------------------------------------------------------
# Top from its RTL
# ----------------------------------------------------------------------------
def rtl_design(files, models, slice_netlist, out_dir, yosys):
    """Registers of the top RTL, found by an open synthesis front end."""
    kit = kit_modules()
    used = set()
    for path in files:
        used.update(re.findall(r"\b(\w+_ASAP7_75t_\w+)\b", Path(path).read_text()))
    stubs = []
    for cell in sorted(used):
        ports = kit[cell][1]
        stubs.append(f"(* blackbox *)\nmodule {cell} ({', '.join(p for p, _ in ports)});\n"
                     + "".join(f"  {d} {p};\n" for p, d in ports) + "endmodule\n")
    stub_file = out_dir / "kit_stubs.v"
    stub_file.write_text("\n".join(stubs))

    json_file = out_dir / "top_rtl.json"
    script = (f"read_verilog -sv -lib {' '.join(models)} {stub_file}; "
              f"read_verilog -lib {slice_netlist}; "
              f"read_slang --ignore-assertions --top cfe_top {' '.join(files)}; "
              f"hierarchy -top cfe_top; proc; flatten; write_json {json_file}")
    result = subprocess.run(yosys.split() + ["-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit("FAIL: the top RTL could not be read")
    module = json.loads(json_file.read_text())["modules"]["cfe_top"]

    # Each register bit is named by the narrowest named net that holds it
    owner = {}
    for name, net in module["netnames"].items():
        if name.startswith("$") or net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                best = owner.get(bit)
                if best is None or (len(net["bits"]), len(name)) < best[0]:
                    owner[bit] = ((len(net["bits"]), len(name)), name)

    design = {"state": [], "memories": [], "slices": {}, "tables": {}, "clamps": []}
    registers = set()
    unnamed = 0
    for name, cell in module["cells"].items():
        kind = cell["type"]
        scope = f"dut.{name}"
        if kind == "cfe_slice":
            design["slices"][name] = scope
        elif kind in TABLES:
            design["tables"][kind] = scope
        elif SEQUENTIAL.match(kind):
            design["state"].append((name, state_reference(scope, kind), 1))
        elif CLAMP.fullmatch(name) and kind.startswith("AND2"):
            design["clamps"].append((name, scope))
        elif kind.startswith("$") and ("ff" in kind or "latch" in kind):
            for bit in cell["connections"]["Q"]:
                if bit in owner:
                    registers.add(owner[bit][1])
                else:
                    unnamed += 1
    for name in sorted(registers):
        width = len(module["netnames"][name]["bits"])
        design["state"].append((name, f"dut.{name}", width))
    for name, memory in sorted(module.get("memories", {}).items()):
        for word in range(memory["start_offset"], memory["start_offset"] + memory["size"]):
            design["memories"].append((f"{name}[{word}]", f"dut.{name}[{word}]", memory["width"]))
    if unnamed:
        print(f"gate: {unnamed} register bits of the top RTL have no name and go unchecked")
    return design


# ----------------------------------------------------------------------------
# Bench include
# ----------------------------------------------------------------------------
def write_state(design, slice_netlist, out_dir):
    netlist = Netlist(slice_netlist)
    header = netlist.modules["cfe_slice"]
    outputs = []
    output_bits = 0
    for match in re.finditer(r"^\s*output\s+(\[[^\]]+\]\s*)?([^;]+);", header, re.M):
        names = [name.strip() for name in match.group(2).split(",")]
        outputs += names
        width = re.match(r"\[(\d+):(\d+)\]", match.group(1) or "[0:0]")
        output_bits += len(names) * (abs(int(width.group(1)) - int(width.group(2))) + 1)
    instances = netlist.instances("cfe_slice")
    flops = [(cell, name) for cell, name, _ in instances if SEQUENTIAL.match(cell)]
    srams = [(cell, name) for cell, name, _ in instances if cell.startswith("fakeram")]

    missing = [name for name in ("u_slice0", "u_slice1") + SWITCHED if name not in design["slices"]]
    if missing:
        raise SystemExit(f"FAIL: no slice instance {', '.join(missing)} in the top")

    # Always-on state: the top's own registers and slices 0 and 1
    pieces = list(design["state"]) + list(design["memories"])
    for slice_name in ("u_slice0", "u_slice1"):
        scope = design["slices"][slice_name]
        for cell, name in flops:
            pieces.append((f"{slice_name}.{name}", state_reference(f"{scope}.{escaped(name)}", cell), 1))
    total = sum(width for _, _, width in pieces)

    lines = ["// Generated for the power-off bench", ""]
    lines.append(f"localparam int ALWAYS_ON_BITS = {total};")
    lines.append(f"localparam int ALWAYS_ON_PIECES = {len(pieces)};")
    lines.append(f"localparam int ALWAYS_ON_FLOPS = {sum(w for _, _, w in design['state']) + 2 * len(flops)};")
    lines.append("")
    lines.append("function automatic logic [ALWAYS_ON_BITS-1:0] always_on_state();")
    lines.append("  return {")
    lines.append(",\n".join(f"    {reference}" for _, reference, _ in pieces))
    lines.append("  };")
    lines.append("endfunction")
    lines.append("")

    # Name of the piece holding a bit, for messages
    lines.append("function automatic string always_on_name(int bit_index);")
    low = total
    for name, _, width in pieces:
        low -= width
        label = name.replace("\\", "\\\\").replace('"', '\\"')
        if width == 1:
            lines.append(f"  if (bit_index >= {low}) return \"{label}\";")
        else:
            lines.append(f"  if (bit_index >= {low}) return $sformatf(\"{label}[%0d]\", bit_index - {low});")
    lines.append("  return \"?\";")
    lines.append("endfunction")
    lines.append("")

    # Supply of slices 2 and 3
    lines.append("task automatic supply_lost();")
    for slice_name in SWITCHED:
        scope = design["slices"][slice_name]
        for port in outputs:
            lines.append(f"  force {scope}.{port} = 'x;")
    lines.append("  scramble_switched();")
    lines.append("  clear_switched_srams();")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic supply_back();")
    for slice_name in SWITCHED:
        scope = design["slices"][slice_name]
        for port in outputs:
            lines.append(f"  release {scope}.{port};")
    lines.append("endtask")
    lines.append("")

    # A change of a flop's notifier makes its state unknown. SRAM words are
    # loaded from a file of unknown digits, since the model's own process is
    # the only one that may assign them.
    lines.append("task automatic scramble_switched();")
    for slice_name in SWITCHED:
        scope = design["slices"][slice_name]
        for cell, name in flops:
            notifier = notifier_reference(f"{scope}.{escaped(name)}", cell)
            lines.append(f"  {notifier} = ({notifier} === 1'b0);")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic clear_switched_srams();")
    for cell, name in srams:
        rows, width = shape(cell)
        unknown = out_dir / f"unknown_{rows}x{width}.hex"
        unknown.write_text(("x" * ((width + 3) // 4) + "\n") * rows)
        for slice_name in SWITCHED:
            macro = f"{design['slices'][slice_name]}.{escaped(name)}"
            lines.append(f"  $readmemh(\"{unknown}\", {macro}.mem);")
    lines.append("endtask")
    lines.append("")
    lines.append(f"localparam int SWITCHED_FLOPS = {2 * len(flops)};")
    lines.append(f"localparam int SWITCHED_SRAMS = {2 * len(srams)};")
    lines.append("")

    # Clamps, one for each output bit of slices 2 and 3. Missing ones are
    # named for the bench, which fails on them.
    clamps = [scope for _, scope in design["clamps"]]
    found = {name for name, _ in design["clamps"]}
    missing = [f"gen_isolation[{name[-1]}].gen_clamp[{bit}].u_clamp.u_and"
               for name in SWITCHED for bit in range(output_bits)
               if f"gen_isolation[{name[-1]}].gen_clamp[{bit}].u_clamp.u_and" not in found]
    lines.append(f"localparam int CLAMPS = {len(clamps)};")
    lines.append(f"localparam int CLAMPS_PLANNED = {len(SWITCHED) * output_bits};")
    lines.append(f"localparam int CLAMPS_MISSING = {len(missing)};")
    lines.append(f"localparam string FIRST_MISSING_CLAMPS = \"{' '.join(missing[:4])}\";")
    for pin, function in (("Y", "clamp_outputs"), ("A", "clamp_inputs")):
        lines.append(f"function automatic logic [CLAMPS-1:0] {function}();")
        lines.append("  return {")
        lines.append(",\n".join(f"    {clamp}.{pin}" for clamp in clamps))
        lines.append("  };")
        lines.append("endfunction")
    lines.append("")
    # The first four clamps of a slice carry its scan outputs
    scan = ["1" if int(re.search(r"gen_clamp\[(\d+)\]", clamp).group(1)) < 4 else "0"
            for clamp in clamps]
    lines.append(f"localparam bit [CLAMPS-1:0] SCAN_CLAMPS = {len(clamps)}'b{''.join(scan)};")
    lines.append("function automatic string clamp_name(int bit_index);")
    for index, clamp in enumerate(reversed(clamps)):
        label = clamp.replace("\\", "").replace(" ", "")
        lines.append(f"  if (bit_index == {index}) return \"{label}\";")
    lines.append("  return \"?\";")
    lines.append("endfunction")
    lines.append("")
    lines.append("task automatic break_isolation();")
    for clamp in clamps:
        lines.append(f"  force {clamp}.B = 1'b1;")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic load_tables();")
    for cell, table in sorted(TABLES.items()):
        if cell not in design["tables"]:
            raise SystemExit(f"FAIL: no {cell} table in the top")
        lines.append(f"  $readmemh(\"{table}\", {design['tables'][cell]}.mem);")
    lines.append("endtask")

    (out_dir / "power_state.svh").write_text("\n".join(lines) + "\n")
    return total, len(flops), len(design["clamps"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice", nargs="+", required=True)
    parser.add_argument("--top", nargs="*", default=[])
    parser.add_argument("--top-rtl", nargs="*", default=[])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--source", action="append", default=[])
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # A check that cannot run fails
    slice_netlist = first_present(args.slice)
    if not slice_netlist:
        print(f"FAIL: no slice netlist ({', '.join(args.slice)})")
        return 2
    top_netlist = first_present(args.top)
    rtl = [path for path in args.top_rtl if "rtl/slice/" not in path]
    if top_netlist:
        design = netlist_design(top_netlist)
        netlists = [top_netlist, slice_netlist]
        label = f"top {top_netlist}, slices {slice_netlist}"
        rtl = []
    elif rtl:
        design = rtl_design(rtl, args.model, slice_netlist, out, args.yosys)
        netlists = [slice_netlist]
        absent = f" (no {' or '.join(args.top)})" if args.top else ""
        label = f"top RTL{absent}, slices {slice_netlist}"
    else:
        print("FAIL: no top netlist or RTL")
        return 2

    bits, flops, clamps = write_state(design, slice_netlist, out)
    write_filelist(out, netlists, rtl + args.model + args.source)
    (out / "design.txt").write_text(label + "\n")
    print(f"gate: {label}; {bits} always-on state bits, {flops} flops a switched slice, {clamps} clamps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
