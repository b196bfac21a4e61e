#!/usr/bin/env python3
# ============================================================================
# lef_pin_moved.py : a block LEF with one pin moved
# ============================================================================
"""Writes a copy of a LEF with every shape of one pin shifted, to see the
comparison with the released LEF fail on it. Usage:
lef_pin_moved.py IN PIN DX DY OUT (DX and DY in um)"""

import re
import sys


def main():
    source, pin, dx, dy, target = sys.argv[1:6]
    dx, dy = float(dx), float(dy)
    text = open(source).read()
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if match is None:
        print(f"{source}: no pin {pin}")
        return 1

    def shift(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(2).split())
        moved = " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in (x0 + dx, y0 + dy, x1 + dx, y1 + dy))
        return f"{rect.group(1)}{moved} ;"

    block, count = re.subn(r"^(\s*RECT\s+)([-0-9.]+ [-0-9.]+ [-0-9.]+ [-0-9.]+) ;", shift, match.group(0), flags=re.M)
    open(target, "w").write(text[:match.start()] + block + text[match.end():])
    print(f"{target}: {count} shapes of pin {pin} moved by ({dx}, {dy}) um")
    return 0 if count else 1


if __name__ == "__main__":
    sys.exit(main())
