#!/usr/bin/env python3
# ============================================================================
# report_clocks.py : clock point of every port budget
# ============================================================================
import argparse
import csv
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--designs", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["Port budgets of the standalone constraints count from the clock arrival at",
             "one register clock pin, the file's reference pin. Setup counts from its late",
             "arrival and hold from its early one. Times are in ps.", "",
             f"{'level':10} {'mode':12} {'corner':8} {'clock':6} {'mean':>9} {'early':>9} {'late':>9}  reference pin",
             "-" * 110]
    missing = []
    for design in args.designs.split():
        for mode in args.modes.split():
            for corner in args.corners.split():
                path = args.reports / f"{design}_{mode}_{corner}.clocks"
                if not path.is_file():
                    missing.append(str(path))
                    continue
                for row in csv.DictReader(open(path)):
                    lines.append(f"{design:10} {mode:12} {corner:8} {row['clock']:6} {row['mean']:>9} "
                                 f"{row['early'] or '-':>9} {row['late'] or '-':>9}  {row['pin'] or 'none'}")
    for path in missing:
        lines.append(f"FAIL: {path} is missing")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
