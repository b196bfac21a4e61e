#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : copy a netlist without some output ports
# ============================================================================
import re
import sys


# Each port becomes a wire, so the cells that drive it stay
def drop(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name.lstrip("\\").strip() not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text = re.sub(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?" + re.escape(port) + r"\s*;",
                      r"wire\1" + port + ";", text, count=1)
    return text


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop(text, ports))


if __name__ == "__main__":
    main()
