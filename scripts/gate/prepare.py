#!/usr/bin/env python3
# ============================================================================
# prepare.py : source lists for the reset and power-off benches
# ============================================================================
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import write_filelist  # noqa: E402


def first_present(candidates):
    for path in candidates:
        if path and Path(path).exists():
            return path
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice", nargs="+", required=True,
                        help="slice netlists, the first present is used")
    parser.add_argument("--top", nargs="*", default=[],
                        help="top netlists, the first present is used")
    parser.add_argument("--top-rtl", nargs="*", default=[],
                        help="top RTL, used when no top netlist is present")
    parser.add_argument("--source", action="append", default=[])
    args = parser.parse_args()

    # A check that cannot run fails
    slice_netlist = first_present(args.slice)
    if not slice_netlist:
        print(f"FAIL: no slice netlist ({', '.join(args.slice)})")
        return 2
    netlists = [slice_netlist]
    design = f"slice {slice_netlist}"
    rtl = []
    if args.top or args.top_rtl:
        top_netlist = first_present(args.top)
        if top_netlist:
            netlists.insert(0, top_netlist)
            design = f"top {top_netlist}, slices {slice_netlist}"
        elif args.top_rtl:
            rtl = [path for path in args.top_rtl if "rtl/slice/" not in path]
            design = f"top RTL (no {' or '.join(args.top)}), slices {slice_netlist}"
        else:
            print(f"FAIL: no top netlist ({', '.join(args.top)})")
            return 2

    out = Path(args.out)
    write_filelist(out, netlists, rtl + args.source)
    (out / "design.txt").write_text(design + "\n")
    print(f"gate: {design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
