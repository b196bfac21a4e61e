#!/usr/bin/env python3
# ============================================================================
# grade_design.py : design description of a speed grade
# ============================================================================
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("--period-ps", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)

# The grade changes the core clock only; RTL, bench and flow stay shared
clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    print(f"grade_design: {args.design} has {len(clocks)} clocks named {args.clock}")
    sys.exit(1)
period_ns = round(args.period_ps / 1000.0, 6)
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
