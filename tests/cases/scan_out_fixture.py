#!/usr/bin/env python3
# ============================================================================
# scan_out_fixture.py : top netlist with scan_out gated by scan_en
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

BITS = 21
GATE_CELL = "AND2x2_ASAP7_75t_R"


def gate(text, skip):
    start = text.index("module cfe_top")
    end = text.index("endmodule", start)
    body = text[start:end]
    wires = []
    gates = []

    for bit in range(BITS):
        if bit in skip:
            continue
        port = f"scan_out[{bit}]"
        chain_net = f"scan_out_chain_{bit}"

        # Port driven by a cell pin, or by an assign from a net
        pin = re.compile(rf"\.Y\(\s*{re.escape(port)}\s*\)")
        assign = re.compile(rf"^\s*assign\s+{re.escape(port)}\s*=\s*(\S+?)\s*;\n", re.M)
        if len(pin.findall(body)) == 1:
            body = pin.sub(f".Y({chain_net})", body)
            wires.append(f" wire {chain_net};")
            source = chain_net
        else:
            found = assign.search(body)
            if not found:
                raise SystemExit(f"no driver of {port} in cfe_top")
            source = found.group(1)
            body = body[:found.start()] + body[found.end():]
        gates.append(f" {GATE_CELL} scan_out_gate_{bit} (.A({source}),\n"
                     f"    .B(scan_en),\n    .Y({port}));")

    declaration = re.search(r"^\s*output\s*\[20:0\]\s*scan_out;\n", body, re.M)
    body = body[:declaration.end()] + "\n".join(wires) + "\n" + body[declaration.end():]
    body = body.rstrip("\n") + "\n" + "\n".join(gates) + "\n"
    return text[:start] + body + text[end:], BITS - len(skip)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", type=int, action="append", default=[],
                        help="scan_out bit left ungated")
    args = parser.parse_args()

    text, count = gate(Path(args.netlist).read_text(), set(args.skip))
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"fixture: {count} scan_out bits gated, {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
