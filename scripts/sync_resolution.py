#!/usr/bin/env python3
# ============================================================================
# sync_resolution.py : resolution, link delay and spacing of synchronizers
# ============================================================================
import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--stages", required=True, help="stages.txt of sync_resolution.tcl")
parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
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


# ----------------------------------------------------------------------------
# Stage list
# ----------------------------------------------------------------------------
try:
    lines = [line.rstrip("\n") for line in open(args.stages) if line.strip()]
except OSError as error:
    fail(str(error))
if not lines:
    fail(f"{args.stages} is empty")
head = lines[0].split("\t")
if len(head) != 4 or head[0] != "level" or head[2] != "synchronizers" or not head[3].isdigit():
    fail(f"{args.stages}: unparsed line: {lines[0]}")
level, expected = head[1], int(head[3])

links = {}
for line in lines[1:]:
    fields = line.split("\t")
    if len(fields) != 7 or fields[0] != "link" or not fields[2].isdigit():
        fail(f"{args.stages}: unparsed line: {line}")
    _, name, index, first, second, cells, report = fields
    cells = [cell.rpartition(":") for cell in cells.split(",") if cell]
    if any(not cell or not master for cell, _, master in cells):
        fail(f"{args.stages}: unparsed line: {line}")
    links.setdefault(name, []).append((int(index), first, second, [(cell, master) for cell, _, master in cells], report))
if len(links) != expected:
    fail(f"{args.stages} names {expected} synchronizers and holds links of {len(links)}")
for name, items in links.items():
    if sorted(item[0] for item in items) != list(range(1, len(items) + 1)):
        fail(f"{name} has no link {len(items)}, or one twice")

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Lower left corner of every placed component, in um
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(str(error))
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not units or not section:
    fail(f"{args.def_file}: no units or no components")
scale = float(units.group(1))
places = {}
for entry in section.group(1).split(";"):
    match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
    if match:
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)


def place(cell):
    if cell not in places:
        fail(f"{cell} is not placed in {args.def_file}")
    return places[cell]


# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------
def instance(pin):
    return pin["pin"].replace("\\", "").rpartition("/")[0]


rows = []
for name in sorted(links):
    for index, first, second, cells, report in sorted(links[name]):
        path = os.path.join(os.path.dirname(args.stages), report)
        # The timer's warnings may come ahead of the report in the same file
        try:
            text = open(path).read()
            checks = json.loads(text[text.index('{"checks"'):])["checks"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"{path}: {error}")
        if len(checks) != 1:
            fail(f"{path} holds {len(checks)} paths, not one")
        check = checks[0]
        try:
            clock_pin = check["source_clock_path"][-1]
            points = check["source_path"]
            clock = check["target_clock"]
            setup = check["margin"] * 1e12
            slack = check["slack"] * 1e12
        except (KeyError, IndexError, TypeError) as error:
            fail(f"{path}: {error}")
        if instance(clock_pin) != first or instance(points[0]) != first:
            fail(f"{path}: the path does not start at {first}")
        if instance(points[-1]) != second:
            fail(f"{path}: the path does not end at {second}")
        if clock not in periods:
            fail(f"{path}: no period given for clock {clock}")
        timed = sorted({instance(point) for point in points[1:-1]})
        if timed != sorted(cell for cell, _ in cells):
            fail(f"{path}: the path runs through {', '.join(timed) or 'no cell'}, "
                 f"the link through {', '.join(cell for cell, _ in cells) or 'no cell'}")

        clock_to_out = (points[0]["arrival"] - clock_pin["arrival"]) * 1e12
        link_delay = (points[-1]["arrival"] - points[0]["arrival"]) * 1e12
        resolution = periods[clock] - clock_to_out - setup
        (x1, y1), (x2, y2) = place(first), place(second)
        distance = abs(x1 - x2) + abs(y1 - y2)
        gates = "+".join(re.sub(r"_ASAP7_75t_\w+$", "", master) for _, master in cells) or "-"
        rows.append((f"{name} {index}-{index + 1}", clock, periods[clock], clock_to_out, setup, resolution,
                     slack, link_delay, gates, distance))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
with open(args.out, "w") as out:
    out.write(f"{level}: {len(links)} synchronizers\n")
    if rows:
        out.write(f"{'synchronizer, stages':40} {'clock':6} {'period':>7} {'t_co':>6} {'t_su':>6} {'resolution':>10} "
                  f"{'slack':>7} {'link':>6} {'cells on link':28} {'distance':>8}\n")
        for row in rows:
            out.write("{:40} {:6} {:7.0f} {:6.1f} {:6.1f} {:10.1f} {:7.1f} {:6.1f} {:28} {:8.2f}\n".format(*row))
        out.write("times in ps at SS, distance in um. Resolution is the period less clock-to-output and setup, "
                  "slack that of the stage path with its wire, logic, skew and uncertainty. The link delay runs "
                  "from the first stage's output to the next stage's data pin, clock-to-output excluded, wires "
                  "and cells on the link included. Distance is Manhattan between the stages' lower left "
                  "corners in the DEF.\n")
print(open(args.out).read(), end="")
