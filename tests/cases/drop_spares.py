#!/usr/bin/env python3
# ============================================================================
# drop_spares.py : a DEF with one region's spare cells taken out
# ============================================================================
"""Writes a copy of a placed DEF without the spare cells of one region, to
see the floorplan check fail on it. Usage: drop_spares.py IN REGION OUT"""

import re
import sys


def main():
    source, region, target = sys.argv[1:4]
    prefix = f"spare_{region}_"
    text = open(source).read()

    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.index("END COMPONENTS", start.end())
    entries = re.split(r"(?<=;)\n", text[start.end():end])
    kept = [entry for entry in entries if not re.match(rf"\s*-\s+{re.escape(prefix)}", entry)]
    removed = len(entries) - len(kept)
    count = int(start.group(1)) - removed
    text = text[:start.start()] + f"COMPONENTS {count} ;" + "\n".join(kept) + text[end:]

    text = re.sub(rf"\(\s*{re.escape(prefix)}\S+\s+\S+\s*\)", "", text)
    open(target, "w").write(text)
    print(f"{target}: {removed} spare cells of region {region} removed")
    return 0 if removed else 1


if __name__ == "__main__":
    sys.exit(main())
