#!/usr/bin/env python3
# ============================================================================
# rerouted_nets.py : nets whose wiring differs between two DEFs
# ============================================================================
"""Compares the regular wiring of every net of two routed DEFs and lists the
nets that differ, each marked as one the ECO changed or one that the router
moved besides, with its wire length before and after."""

import argparse
import re
import sys
from pathlib import Path


def nets_of(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS")
    wiring = {}
    for entry in text[start:text.index("END NETS", start)].split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        # Each part as absolute segments and vias, so that the same wires
        # written in another order or from the other end compare equal
        shapes = set()
        length = 0.0
        for part in re.split(r"\+ ROUTED|NEW", entry)[1:]:
            layer = part.split()[0]
            last = None
            for item in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)(?:\s+(\w+)(?=\s|$))?", part):
                x = last[0] if item.group(1) == "*" else int(item.group(1))
                y = last[1] if item.group(2) == "*" else int(item.group(2))
                if last is not None and (x, y) != last:
                    shapes.add((layer,) + tuple(sorted([last, (x, y)])))
                    length += (abs(x - last[0]) + abs(y - last[1])) / units
                if item.group(3) and not item.group(3).startswith(("MASK", "RECT", "VIRTUAL")):
                    shapes.add((item.group(3), x, y))
                last = (x, y)
        wiring[match.group(1).replace("\\", "")] = (shapes, length)
    return wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changed", required=True, help="nets the ECO changed, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        changed = {line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()}
        before = nets_of(args.before)
        after = nets_of(args.after)
    except (OSError, ValueError, AttributeError) as error:
        print(f"rerouted_nets: {error}")
        return 2
    if not before or not after or not changed:
        print("rerouted_nets: a DEF without nets or an empty list of changed nets")
        return 2

    names = sorted(set(before) | set(after))
    differ = [name for name in names if before.get(name, (set(), 0.0))[0] != after.get(name, (set(), 0.0))[0]]
    rows = ["net\tkind\tlength_before_um\tlength_after_um"]
    for name in differ:
        kind = "changed" if name in changed else "moved"
        rows.append(f"{name}\t{kind}\t{before.get(name, (set(), 0.0))[1]:.1f}\t{after.get(name, (set(), 0.0))[1]:.1f}")
    Path(args.out).write_text("\n".join(rows) + "\n")
    moved = sum(1 for name in differ if name not in changed)
    unrouted = sorted(changed - set(differ))
    print(f"rerouted_nets: {len(differ)} nets differ, {len(differ) - moved} of {len(changed)} changed nets "
          f"and {moved} moved by the router ({args.out})")
    if unrouted:
        print(f"rerouted_nets: {len(unrouted)} changed nets keep their wiring, first {unrouted[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
