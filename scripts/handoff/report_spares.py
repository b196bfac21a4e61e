#!/usr/bin/env python3
# ============================================================================
# report_spares.py : spare cell list of both levels
# ============================================================================
import argparse
import csv
import sys
from collections import Counter
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=2, metavar=("DESIGN", "CSV"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    lines = ["Spare cells of the finished layouts, read from each level's final database.",
             "Each instance is listed in spares_LEVEL.csv with its cell, origin in um,",
             "orientation, supply nets, region and use: free, used (its output drives a pin",
             "or port, so a fix has taken it) or tie.", ""]
    for design, path in args.level:
        try:
            rows = list(csv.DictReader(open(path)))
        except OSError as error:
            faults.append(f"{design}: {error}")
            continue
        lines.append(f"{design}: {len(rows)} spare cells")
        if not rows:
            faults.append(f"{design} has no spare cells")
            continue
        unsupplied = [row["instance"] for row in rows if not row["power"] or not row["ground"]]
        if unsupplied:
            faults.append(f"{design}: {len(unsupplied)} spare cells without a supply, {unsupplied[0]} first")
        uses = Counter(row.get("use") for row in rows)
        unknown = set(uses) - {"free", "used", "tie"}
        if unknown:
            faults.append(f"{design}: spare cells of unknown use {sorted(map(str, unknown))}")
        if not uses["free"]:
            faults.append(f"{design} has no free spare cell")
        lines.append(f"  {uses['free']} free, {uses['used']} used, {uses['tie']} ties")
        supplies = Counter((row["power"], row["ground"]) for row in rows)
        regions = Counter(row["region"] or "none" for row in rows)
        cells = Counter(row["cell"] for row in rows)
        used = Counter(row["cell"] for row in rows if row.get("use") == "used")
        lines.append("")
        lines.append(f"  {'supply':24} {'cells':>6}")
        for (power, ground), count in sorted(supplies.items()):
            lines.append(f"  {power + ' / ' + ground:24} {count:6d}")
        lines.append("")
        lines.append(f"  {'region':24} {'cells':>6}")
        for region, count in sorted(regions.items()):
            lines.append(f"  {region:24} {count:6d}")
        lines.append("")
        lines.append(f"  {'cell':24} {'count':>6} {'used':>6}")
        for cell, count in sorted(cells.items()):
            lines.append(f"  {cell:24} {count:6d} {used[cell]:6d}")
        lines.append("")

    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append("spares: FAIL" if faults else "spares: PASS")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
