#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : copy a netlist without some output ports or bits
# ============================================================================
import re
import sys


def parse(spec):
    match = re.fullmatch(r"\\?([\w$]+)(?:\[(\d+):(\d+)\])?", spec)
    if not match:
        sys.exit(f"drop_ports.py: cannot read port {spec}")
    name, high, low = match.groups()
    bits = None if high is None else set(range(min(int(high), int(low)), max(int(high), int(low)) + 1))
    return name, bits


def declaration(text, port):
    return re.search(r"^\s*output\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?\\?"
                     + re.escape(port) + r"\s*;[ \t]*\n", text, re.M)


# The port becomes a wire, so the cells that drive it stay
def drop(text, port):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name.lstrip("\\").strip() != port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    output = declaration(text, port)
    if not output:
        sys.exit(f"drop_ports.py: no output {port}")
    has_wire = re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?\\?" + re.escape(port) + r"\s*;", text, re.M)
    replacement = "" if has_wire else f" wire {output.group(1) or ''}{port};\n"
    return text[:output.start()] + "\n" + replacement + text[output.end():]


# Bits that stay are read through a new port, NAME_kept, in both designs
def drop_bits(text, port, bits):
    output = declaration(text, port)
    if not output or output.group(1) is None:
        sys.exit(f"drop_ports.py: no output bus {port}")
    high, low = int(output.group(2)), int(output.group(3))
    kept = [bit for bit in range(max(high, low), min(high, low) - 1, -1) if bit not in bits]
    text = drop(text, port)
    if not kept:
        return text
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    text = text[:header.end(1)] + f",\n    {port}_kept" + text[header.end(1):]
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;[ \t]*\n", text, re.S)
    wires = ", ".join(f"{port}[{bit}]" for bit in kept)
    text = text[:header.end()] + f" output [{len(kept) - 1}:0] {port}_kept;\n" + text[header.end():]
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, header.end())
    return text[:end.start()] + f"\n assign {port}_kept = {{{wires}}};\n" + text[end.start():]


def main():
    source, target, *specs = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    for spec in specs:
        port, bits = parse(spec)
        text = drop(text, port) if bits is None else drop_bits(text, port, bits)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
