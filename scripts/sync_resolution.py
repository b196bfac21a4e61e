#!/usr/bin/env python3
# ============================================================================
# sync_resolution.py : resolution time of each synchronizer
# ============================================================================
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--stages", required=True, help="stages.txt of sync_resolution.tcl")
parser.add_argument("--periods", required=True, help="CLOCK=PS pairs, comma separated")
parser.add_argument("--out", required=True)
args = parser.parse_args()
periods = {}
for pair in args.periods.split(","):
    clock, _, value = pair.partition("=")
    periods[clock] = float(value)


def fail(text):
    print(f"sync_resolution: FAIL, {text}")
    sys.exit(2)


try:
    entries = [line.rstrip("\n").split("\t") for line in open(args.stages) if line.strip()]
except OSError as error:
    fail(str(error))
if not entries:
    fail(f"no synchronizer in {args.stages}")

rows = []
for name, path in entries:
    # The timer's warnings may come ahead of the report in the same file
    try:
        text = open(path).read()
        paths = json.loads(text[text.index('{"checks"'):])["checks"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path}: {error}")
    if len(paths) != 1:
        fail(f"{path} holds {len(paths)} paths, not one")
    check = paths[0]
    try:
        clock_pin = check["source_clock_path"][-1]
        output_pin = check["source_path"][0]
        clock = check["target_clock"]
    except (KeyError, IndexError) as error:
        fail(f"{path}: {error}")
    if not clock_pin["pin"].startswith(name + "/") or not output_pin["pin"].startswith(name + "/"):
        fail(f"{path}: the path does not start at {name}")
    if clock not in periods:
        fail(f"{path}: no period given for clock {clock}")
    clock_to_out = (output_pin["arrival"] - clock_pin["arrival"]) * 1e12
    setup = check["margin"] * 1e12
    resolution = periods[clock] - clock_to_out - setup
    rows.append((name, clock, periods[clock], clock_to_out, setup, resolution, check["slack"] * 1e12))

with open(args.out, "w") as out:
    out.write(f"{'first stage':48} {'clock':6} {'period':>7} {'t_co':>6} {'t_su':>6} {'resolution':>10} {'slack':>7}\n")
    for name, clock, period, clock_to_out, setup, resolution, slack in sorted(rows):
        out.write(f"{name:48} {clock:6} {period:7.0f} {clock_to_out:6.1f} {setup:6.1f} {resolution:10.1f} {slack:7.1f}\n")
    out.write("times in ps at SS; resolution is the period less clock-to-output and setup, "
              "slack that of the stage path with its wire, logic, skew and uncertainty\n")
print(open(args.out).read(), end="")
