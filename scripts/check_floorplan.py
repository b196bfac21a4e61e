#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan, scan and spare cell rules on a placed DEF
# ============================================================================
"""Holds a placed DEF of cfe_top or cfe_slice and its flow settings to the
floorplan, scan, isolation and spare cell rules of the plan. Utilization is
judged on the floorplan DEF. Exits 1 on a violation and 2 when an input it
needs is missing or unreadable."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

import utilization

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ALLOWED_ORIENTS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
CHANNEL_LIMIT = 12.0
KEEPOUT = utilization.KEEPOUT
SLVT_LIMIT = 0.32
TOP_LAYER = {"top": "M7", "slice": "M6"}
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SWITCHED_REGION = "P23"
ISOLATION_FLOP = r"u_p23_ctrl\.isolate(\$\S*|_reg)?"
SCAN_ENABLE = "scan_en"
CLAMP = r"gen_isolation\[(\d)\]\.gen_clamp\[(\d+)\]\.u_clamp\.u_and"
CLAMP_MASTER = r"AND2x\d+_ASAP7_75t_(R|L|SL)"
PASSING = r"(BUF|HB\d|INV|CKINVDC)\w*_ASAP7_75t_\w+"
COMBINING = {"AND2": lambda a, b: a and b, "NAND2": lambda a, b: not (a and b),
             "OR2": lambda a, b: a or b, "NOR2": lambda a, b: not (a or b)}
EXAMPLES = 5


class MissingInput(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise MissingInput(f"{path}: {error.strerror}")


def read_settings(path):
    values = {}
    for match in re.finditer(r'^\s*set\s+(\w+)\s+(\{[^}]*\}|"[^"]*"|\S+)', read_text(path), re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1]
        else:
            value = re.sub(r"\$(\w+)", lambda name: values.get(name.group(1), name.group(0)), value.strip('"'))
        values[match.group(1)] = value
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         " ".join(k for k in kind.groups() if k) if kind else "")
    return sizes


def read_lef_pins(paths):
    """Signal pins of every macro with their direction."""
    pins = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            found = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if not (use and use.group(1) in ("POWER", "GROUND")):
                    found[pin.group(1)] = direction.group(1) if direction else "INPUT"
            pins[match.group(1)] = found
    return pins


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            pins = re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M)
            outputs[match.group(1)] = {pin.group(1) for pin in pins
                                       if re.search(r"DIRECTION\s+OUTPUT", pin.group(2))}
    return outputs


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise MissingInput(f"DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise MissingInput(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(v) / scale for v in die.groups()]}

    design["components"] = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            name = name.replace("\\", "")
            design["components"].append((name, master, int(x) / scale, int(y) / scale, orient, status))

    design["pins"] = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if name and place and not (use and use.group(1) in ("POWER", "GROUND")):
            design["pins"][name.group(1).replace("\\", "")] = (int(place.group(1)) / scale, int(place.group(2)) / scale)

    design["blockages"] = []
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.S | re.M)
    if blockages:
        for entry in blockages.group(1).split(";"):
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            place = re.search(r"-\s+PLACEMENT", entry)
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if rect:
                kind = layer.group(1) if layer else ("PLACEMENT" if place else "OTHER")
                design["blockages"].append((kind, [int(v) / scale for v in rect.groups()]))

    design["nets"] = {}
    nets = section(text, "NETS")
    for entry in nets.split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name:
            # Routed nets carry their wiring after the first "+", whose
            # points would read as connections.
            connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            design["nets"][name.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin.replace("\\", ""))
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]

    design["supplies"] = {}
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if special:
        for entry in special.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if name:
                connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    design["supplies"][(inst.replace("\\", ""), pin)] = name.group(1)

    design["regions"] = {}
    regions = re.search(r"^REGIONS\s+\d+\s*;(.*?)^END\s+REGIONS", text, re.S | re.M)
    if regions:
        for entry in regions.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if name:
                design["regions"][name.group(1)] = [
                    [int(v) / scale for v in rect] for rect in
                    re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def box_of(component, sizes):
    name, master, x, y, orient, status = component
    if master not in sizes:
        raise MissingInput(f"no LEF view of {master}")
    width, height, kind = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(target, boxes):
    """True when the union of boxes covers the target box."""
    xs = sorted({target[0], target[2]} | {v for b in boxes for v in (b[0], b[2]) if target[0] < v < target[2]})
    ys = sorted({target[1], target[3]} | {v for b in boxes for v in (b[1], b[3]) if target[1] < v < target[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                return False
    return True


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def line(self, ok, rule, text):
        print(f"{'PASS' if ok else 'FAIL'}  {rule:<14} {text}")
        if not ok:
            self.failures += 1

    def info(self, rule, text):
        print(f"      {rule:<14} {text}")


def threshold_count(design, sizes):
    slvt = count = 0
    for component in design["components"]:
        master = component[1]
        if master not in sizes:
            raise MissingInput(f"no LEF view of {master}")
        kind = sizes[master][2]
        if kind.startswith("CORE"):
            if "WELLTAP" in kind or "ENDCAP" in kind or master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            count += 1
            if master.endswith("_SL"):
                slvt += 1
    return slvt, count


def report_utilization(figures, report):
    start = figures["floorplan"]
    report.line(start.meets_target, "utilization", f"{start.formula()} at floorplan "
                f"(at least {100 * utilization.TARGET:.0f}%)")
    for stage in ("placed", "routed"):
        if stage in figures:
            report.info("utilization", f"{stage} {figures[stage].formula()}, {figures[stage].spares} spares")


def check_top(design, sizes, settings, report, figures):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.line(abs(width - 2 * height) <= 0.06, "outline", f"{width:.3f} x {height:.3f} um, ratio {width / height:.3f}")

    by_name = {c[0]: c for c in design["components"]}
    missing = [name for name in SLICES if name not in by_name]
    if missing:
        raise MissingInput(f"DEF has no {', '.join(missing)}")
    slices = [box_of(by_name[name], sizes) for name in SLICES]

    ordered = all(a[0] < b[0] for a, b in zip(slices, slices[1:]))
    one_row = len({round(b[1], 3) for b in slices}) == 1
    report.line(ordered and one_row, "slice row", "west to east " + ", ".join(f"{b[0]:.1f}" for b in slices))
    for index, (a, b) in enumerate(zip(slices, slices[1:])):
        gap = b[0] - a[2]
        report.line(0 <= gap <= CHANNEL_LIMIT, "channel", f"u_slice{index} to u_slice{index + 1}: {gap:.3f} um (at most {CHANNEL_LIMIT})")

    keepout = [die[2] - KEEPOUT, die[1], die[2], die[1] + KEEPOUT]
    inside = [c[0] for c in design["components"] if overlap(box_of(c, sizes), keepout)]
    report.line(not inside, "keep-out", f"{len(inside)} instances inside" + (f", first {inside[0]}" if inside else ""))
    placement = [b for kind, b in design["blockages"] if kind == "PLACEMENT"]
    report.line(covered(keepout, placement), "keep-out", "placement blockage covers it")
    for layer in SIGNAL_LAYERS[:SIGNAL_LAYERS.index(TOP_LAYER["top"]) + 1]:
        boxes = [b for kind, b in design["blockages"] if kind == layer]
        report.line(covered(keepout, boxes), "keep-out", f"routing blockage on {layer} without gaps")

    slvt, count = threshold_count(design, sizes)
    report_utilization(figures, report)
    strip = float(settings["strip_rows"]) * 0.27
    report.line(abs(slices[0][1] - strip) < 0.01, "south strip", f"slices stand {slices[0][1]:.3f} um above the south edge ({strip:.3f} um planned)")

    pins = design["pins"]
    for index, box in enumerate(slices):
        names = [n for n in pins if n.startswith(f"ev{index}_")]
        bad = [n for n in names if not (abs(pins[n][1] - die[1]) < 1.0 and box[0] <= pins[n][0] <= box[2])]
        report.line(names and not bad, "pins", f"ev{index}_* south under u_slice{index}: {len(names) - len(bad)} of {len(names)}")
    names = [n for n in pins if n.startswith("m_axis_")]
    bad = [n for n in names if not (abs(pins[n][0] - die[2]) < 1.0 and pins[n][1] >= die[1] + KEEPOUT)]
    report.line(names and not bad, "pins", f"m_axis_* east above the keep-out: {len(names) - len(bad)} of {len(names)}")
    names = [n for n in pins if re.match(r"(h|pmc_|scan_)", n)]
    bad = [n for n in names if abs(pins[n][0] - die[0]) >= 1.0]
    report.line(names and not bad, "pins", f"AHB, power controller and scan west: {len(names) - len(bad)} of {len(names)}")
    centre = (die[0] + die[2]) / 2
    span = float(settings.get("pin_clock_span", 10.0))
    names = ["clk", "rst_n"]
    bad = [n for n in names if n not in pins or abs(pins[n][1] - die[3]) >= 1.0 or abs(pins[n][0] - centre) > span / 2]
    report.line(not bad, "pins", f"clk and rst_n north centre: {2 - len(bad)} of 2")

    expected = int(settings.get("scan_chains", 0))
    chains = count_chains(design, r"scan_in\[(1[6-9]|20)\]")
    report.line(expected and chains == expected, "scan", f"{chains} top chains stitched ({expected} planned)")
    return slvt, count


class Unaccepted(Exception):
    pass


def check_clamps(design, sizes, outputs, settings, report):
    switched = settings.get("switched_slices", "").split()
    if not switched:
        raise MissingInput("settings: no switched_slices")
    masters = {c[0]: c[1] for c in design["components"]}
    by_name = {c[0]: c for c in design["components"]}
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    clamps = {name: re.fullmatch(CLAMP, name) for name in masters if re.fullmatch(CLAMP, name)}

    # One clamp on every switched output
    enable_pin = {name: "B" for name in clamps}
    expected = 0
    for slice_name in switched:
        if slice_name not in masters or masters[slice_name] not in outputs:
            raise MissingInput(f"no {slice_name} or no LEF pins of its master")
        slice_outputs = sorted(outputs[masters[slice_name]])
        expected += len(slice_outputs)
        bad = []
        for pin in slice_outputs:
            net = net_of.get((slice_name, pin))
            loads = [(i, p) for i, p in design["nets"].get(net, []) if (i, p) != (slice_name, pin)]
            clamp = clamps.get(loads[0][0]) if len(loads) == 1 else None
            if (clamp and loads[0][1] in ("A", "B") and slice_name == f"u_slice{clamp.group(1)}"
                    and re.fullmatch(CLAMP_MASTER, masters[loads[0][0]])):
                enable_pin[loads[0][0]] = "B" if loads[0][1] == "A" else "A"
                continue
            shown = ", ".join(f"{i} {p} ({masters.get(i, 'port')})" for i, p in loads[:3])
            bad.append(f"{pin} drives {len(loads)} loads" + (f": {shown}" if loads else "")
                       + (" ..." if len(loads) > 3 else ""))
        report.line(not bad, "clamps", f"{slice_name}: {len(slice_outputs) - len(bad)} of {len(slice_outputs)} "
                    "outputs drive exactly one clamp, on its data input")
        for text in bad[:EXAMPLES]:
            report.info("clamps", f"{slice_name} {text}")
        if len(bad) > EXAMPLES:
            report.info("clamps", f"{slice_name} and {len(bad) - EXAMPLES} more")
    report.line(len(clamps) == expected, "clamps", f"{len(clamps)} clamp instances ({expected} switched outputs)")

    # Enable from the isolation register and scan_en. A cone holds the
    # enable's values for (isolate, scan_en) = 00, 01, 10, 11 and the
    # two-input gates it passes through.
    cones = {}

    def cone(net, depth=0):
        if net in cones:
            return cones[net]
        if net is None or depth > 64:
            raise Unaccepted(f"open or looping enable at {net}")
        drivers = [(i, p) for i, p in design["nets"][net]
                   if (i == "PIN" and p == SCAN_ENABLE) or p in outputs.get(masters.get(i), ())]
        if len(drivers) != 1:
            raise Unaccepted(f"net {net} has {len(drivers)} drivers")
        inst, pin = drivers[0]
        master = masters.get(inst, "port")
        kind = re.match(r"(N?AND2|N?OR2)x", master)
        if inst == "PIN":
            result = ((False, True, False, True), frozenset())
        elif re.fullmatch(ISOLATION_FLOP, inst) and pin in ("Q", "QN"):
            result = ((False, False, True, True) if pin == "Q" else (True, True, False, False), frozenset())
        elif re.fullmatch(PASSING, master):
            values, gates = cone(net_of.get((inst, "A")), depth + 1)
            if master.startswith(("INV", "CKINV")):
                values = tuple(not v for v in values)
            result = (values, gates)
        elif kind:
            (first, gates_a), (second, gates_b) = (cone(net_of.get((inst, p)), depth + 1) for p in ("A", "B"))
            values = tuple(COMBINING[kind.group(1)](a, b) for a, b in zip(first, second))
            result = (values, gates_a | gates_b | {inst})
        else:
            raise Unaccepted(f"enable reaches {inst} {pin} ({master})")
        cones[net] = result
        return result

    names = {(False, False, True, True): "isolate", (True, True, False, False): "!isolate",
             (True, True, False, True): "!isolate | scan_en", (False, False, True, False): "isolate & !scan_en"}
    bad, gates = [], set()
    for clamp in sorted(clamps):
        try:
            values, found = cone(net_of.get((clamp, enable_pin[clamp])))
        except Unaccepted as reason:
            bad.append(f"{clamp}: {reason}")
            continue
        if values != (True, True, False, True) or len(found) != 1:
            bad.append(f"{clamp}: passes on {names.get(values, values)} through {len(found)} gates")
            continue
        gates |= found
    report.line(clamps and not bad, "clamp enable", f"{len(clamps) - len(bad)} of {len(clamps)} clamps pass on "
                "!u_p23_ctrl.isolate | scan_en through one gate")
    for text in bad[:EXAMPLES]:
        report.info("clamp enable", text)
    if len(bad) > EXAMPLES:
        report.info("clamp enable", f"and {len(bad) - EXAMPLES} more")
    if gates:
        report.info("clamp enable", "combined in " + ", ".join(f"{g} ({masters[g]})" for g in sorted(gates)))

    # Always-on rows
    if SWITCHED_REGION not in design["regions"]:
        raise MissingInput(f"DEF has no region {SWITCHED_REGION}")
    switched_boxes = design["regions"][SWITCHED_REGION] + [box_of(by_name[name], sizes) for name in switched]
    inside = [name for name in sorted(clamps)
              if any(overlap(box_of(by_name[name], sizes), box) for box in switched_boxes)]
    report.line(clamps and not inside, "clamp rows", f"{len(clamps) - len(inside)} of {len(clamps)} clamps "
                f"outside region {SWITCHED_REGION} and {', '.join(switched)}"
                + (f", first inside {inside[0]}" if inside else ""))


def check_slice(design, sizes, settings, report, figures):
    die = design["die"]
    slvt, count = threshold_count(design, sizes)
    report_utilization(figures, report)

    pins = design["pins"]
    south = [n for n in pins if n.startswith("ev_")]
    north = [n for n in pins if n.startswith(("fb_", "reg_"))]
    bad = [n for n in south if abs(pins[n][1] - die[1]) >= 1.0]
    report.line(south and not bad, "pins", f"events south: {len(south) - len(bad)} of {len(south)}")
    bad = [n for n in north if abs(pins[n][1] - die[3]) >= 1.0]
    report.line(north and not bad, "pins", f"record and register north: {len(north) - len(bad)} of {len(north)}")

    expected = int(settings.get("scan_chains", 0))
    chains = count_chains(design, r"scan_in\[\d+\]")
    report.line(expected and chains == expected, "scan", f"{chains} chains stitched ({expected} planned)")
    return slvt, count


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
def region_members(design, sizes, patterns, prefix):
    """Logic cells that a region's patterns name, as the spare stage finds them."""
    logic = {c[0]: c for c in design["components"]
             if sizes.get(c[1], (0, 0, ""))[2] == "CORE" and not c[0].startswith(prefix)}
    nets_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            nets_of.setdefault(inst, set()).add(net)
    members = set()
    for pattern in patterns:
        if pattern.startswith("port:"):
            ports = pattern[len("port:"):]
            for net, pins in design["nets"].items():
                if not any(inst == "PIN" and fnmatch.fnmatchcase(pin, ports) for inst, pin in pins):
                    continue
                for inst in {i for i, p in pins if i in logic}:
                    members.add(inst)
                    for following in nets_of.get(inst, ()):
                        if following != net:
                            members.update(i for i, p in design["nets"][following] if i in logic)
        else:
            members.update(name for name in logic
                           if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name, pattern + ".*"))
    return [logic[name] for name in members]


def centre(component, sizes):
    box = box_of(component, sizes)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def read_spare_record(path):
    """Spares that a metal-only ECO used, with the net of each pin."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise MissingInput(f"spare record {path}: {error.strerror}")
    header = lines[0].split("\t") if lines else []
    if "spare" not in header or "cell" not in header or "pins" not in header:
        raise MissingInput(f"spare record {path}: no header with spare, cell and pins")
    used = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = dict(zip(header, line.split("\t")))
        if len(line.split("\t")) != len(header):
            raise MissingInput(f"spare record {path} line {number}: {len(line.split(chr(9)))} fields, {len(header)} expected")
        connections = {}
        for item in fields["pins"].split():
            pin, _, net = item.partition("=")
            if not net:
                raise MissingInput(f"spare record {path} line {number}: {item} is no pin=net")
            connections[pin] = net.replace("\\", "")
        used[fields["spare"]] = (fields["cell"], connections)
    if not used:
        raise MissingInput(f"spare record {path}: no spare listed")
    return used


def check_spares(design, sizes, pins, settings, report, record=None):
    needed = ["spare_prefix", "spare_distance", "spare_mix", "spare_tie_low", "spare_tie_high", "spare_regions"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise MissingInput("settings: no " + ", ".join(missing))
    prefix = settings["spare_prefix"]
    distance = float(settings["spare_distance"])
    mix = settings["spare_mix"].split()
    masters = {"tielo": settings["spare_tie_low"], "tiehi": settings["spare_tie_high"]}
    masters.update(zip(mix[0::3], mix[1::3]))
    high_pins = set(settings.get("spare_high_pins", "").split())
    regions = settings["spare_regions"].split()
    for master in masters.values():
        if master not in pins or master not in sizes:
            raise MissingInput(f"no LEF view of {master}")

    spares = [c for c in design["components"] if c[0].startswith(prefix)]
    report.line(bool(spares), "spares", f"{len(spares)} cells named {prefix}*")
    if not spares:
        return
    by_name = {c[0]: c for c in spares}
    used = read_spare_record(record) if record else {}
    name_form = re.compile(rf"{re.escape(prefix)}([a-z]+)_(\d+)_([a-z]+?)(\d*)")
    counts, places, free_places, strays = {}, {}, {}, []
    for component in spares:
        match = name_form.fullmatch(component[0])
        if not match or match.group(1) not in regions or masters.get(match.group(3)) != component[1]:
            strays.append(f"{component[0]} ({component[1]})")
            continue
        region, kind = match.group(1), match.group(3)
        counts[(region, kind)] = counts.get((region, kind), 0) + 1
        places.setdefault(kind, []).append(centre(component, sizes))
        if component[0] not in used:
            free_places.setdefault(kind, []).append(centre(component, sizes))
    report.line(not strays, "spare names", f"{len(spares) - len(strays)} of {len(spares)} named by region and type "
                "with the master of their type" + (f", first {strays[0]}" if strays else ""))

    # Counts by type and region
    report.info("spare counts", f"{'type':<8}" + "".join(f"{r:>10}" for r in regions) + f"{'total':>10}")
    for kind in masters:
        row = [counts.get((region, kind), 0) for region in regions]
        report.info("spare counts", f"{kind:<8}" + "".join(f"{n:>10}" for n in row) + f"{sum(row):>10}")

    # Every cell of a region has each type within the distance, as placed.
    # Spares that an ECO used are left out of a second, informative figure.
    for region in regions:
        patterns = settings.get(f"spare_{region}", "").split()
        members = region_members(design, sizes, patterns, prefix)
        if not members:
            raise MissingInput(f"spare region {region} matches no cells")
        worst, where = 0.0, ""
        for kind in masters:
            if kind in ("tielo", "tiehi"):
                continue
            for member in members:
                x, y = centre(member, sizes)
                near = min((abs(x - sx) + abs(y - sy) for sx, sy in places.get(kind, [])), default=float("inf"))
                if near > worst:
                    worst, where = near, f"{kind} from {member[0]}"
        own = sum(n for (r, k), n in counts.items() if r == region)
        report.line(worst <= distance, "spare reach", f"{region}: {len(members)} cells, {own} spares of its own, "
                    f"worst distance to a type {worst:.1f} um (at most {distance:.1f})"
                    + (f", {where}" if worst > distance else ""))
        if used:
            free_worst, free_where = 0.0, ""
            for kind in masters:
                if kind in ("tielo", "tiehi"):
                    continue
                for member in members:
                    x, y = centre(member, sizes)
                    near = min((abs(x - sx) + abs(y - sy) for sx, sy in free_places.get(kind, [])), default=float("inf"))
                    if near > free_worst:
                        free_worst, free_where = near, f"{kind} from {member[0]}"
            report.info("spare reach", f"{region}: worst distance to a free spare of a type after the ECO "
                        f"{free_worst:.1f} um, {free_where}")

    # Inputs on the cluster's tie cells, outputs open
    net_of, driver = {}, {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst in by_name and pins[by_name[inst][1]].get(pin) == "OUTPUT":
                driver[net] = inst
    # Spares that the ECO record lists are wired as recorded
    bad = []
    for name, (cell, connections) in used.items():
        if name not in by_name:
            bad.append(f"{name} of the record is no spare of this layout")
            continue
        if by_name[name][1] != cell:
            bad.append(f"{name} is {by_name[name][1]}, recorded as {cell}")
        for pin in pins[by_name[name][1]]:
            found = net_of.get((name, pin), "")
            found = found.replace("\\", "") if found else "no net"
            if connections.get(pin, "no net") != found:
                bad.append(f"{name} {pin} is on {found}, recorded on {connections.get(pin, 'no net')}")
    if record:
        report.line(not bad, "spares used", f"{len(used)} spares of the ECO record wired as recorded, {len(bad)} faults")
        for text in bad[:EXAMPLES]:
            report.info("spares used", text)

    bad = []
    for component in spares:
        name, master = component[0], component[1]
        if name in used:
            continue
        tie = master in (masters["tielo"], masters["tiehi"])
        for pin, direction in pins[master].items():
            net = net_of.get((name, pin))
            if direction == "OUTPUT":
                loads = [c for c in design["nets"].get(net, []) if c != (name, pin)]
                foreign = [c for c in loads if not (c[0] in by_name and pins[by_name[c[0]][1]].get(c[1]) == "INPUT")]
                if (loads and not tie) or foreign:
                    bad.append(f"{name} {pin} drives {len(loads)} loads")
                continue
            wanted = masters["tiehi"] if pin in high_pins else masters["tielo"]
            source = driver.get(net)
            if not source or by_name[source][1] != wanted:
                bad.append(f"{name} {pin} is on {net or 'no net'}, not on a {wanted} of the spares")
            elif source.rsplit("_", 1)[0] != name.rsplit("_", 1)[0]:
                bad.append(f"{name} {pin} is tied from another cluster ({source})")
    report.line(not bad, "spare ties", f"{len(spares) - len(used)} spares: every input on its cluster's tie cell, clock pins low, "
                f"outputs open, {len(bad)} faults")
    for text in bad[:EXAMPLES]:
        report.info("spare ties", text)

    # Supply: the level's always-on VDD, outside any power domain region
    supplies = design["supplies"]
    region_boxes = [box for boxes in design["regions"].values() for box in boxes]
    bad = []
    for component in spares:
        for pin, net in (("VDD", "VDD"), ("VSS", "VSS")):
            found = supplies.get((component[0], pin), supplies.get(("*", pin)))
            if found != net:
                bad.append(f"{component[0]} {pin} on {found or 'no net'}")
        if any(overlap(box_of(component, sizes), box) for box in region_boxes):
            bad.append(f"{component[0]} inside region " + ", ".join(design["regions"]))
    report.line(not bad, "spare supply", f"{len(spares) - len(bad)} of {len(spares)} spares on VDD and VSS"
                + (" outside region " + ", ".join(design["regions"]) if design["regions"] else ""))
    for text in bad[:EXAMPLES]:
        report.info("spare supply", text)


def count_chains(design, pattern):
    """Scan inputs that reach a scan flop's SI pin through buffers and inverters."""
    masters = {c[0]: c[1] for c in design["components"]}
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    count = 0
    for net, pins in design["nets"].items():
        if not any(inst == "PIN" and re.fullmatch(pattern, pin) for inst, pin in pins):
            continue
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop()
            seen.add(current)
            loads = design["nets"][current]
            if any(pin == "SI" for inst, pin in loads):
                count += 1
                break
            for inst, pin in loads:
                if inst != "PIN" and pin == "A" and re.match(r"(BUF|INV)", masters.get(inst, "")):
                    following = net_of.get((inst, "Y"))
                    if following and following not in seen:
                        frontier.append(following)
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("top", "slice"), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan DEF, for the starting utilization")
    parser.add_argument("--placed", help="placed DEF, for its utilization")
    parser.add_argument("--routed", help="routed DEF, for its utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spare-record", help="spares used by a metal-only ECO, with their pins")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        layer_key = "max_routing_layer" if args.level == "top" else "route_layer_max"
        if layer_key not in settings:
            raise MissingInput(f"{args.settings}: no {layer_key}")
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_path)
        outputs = read_lef_outputs(args.lef)
        pins = read_lef_pins(args.lef)

        # Utilization at each stage given
        usage_settings = utilization.read_settings([args.settings])
        usage_sizes = utilization.read_lef_sizes(args.lef)
        stages = {"floorplan": args.floorplan, "placed": args.placed, "routed": args.routed}
        figures = {stage: utilization.measure(args.level, path, usage_sizes, usage_settings)
                   for stage, path in stages.items() if path}

        print(f"{args.level}: {args.def_path}")
        layer = settings[layer_key]
        report.line(layer == TOP_LAYER[args.level], "layers", f"routing up to {layer} ({TOP_LAYER[args.level]} planned)")
        for component in design["components"]:
            if sizes.get(component[1], (0, 0, ""))[2].startswith("BLOCK"):
                orient = component[4]
                report.line(orient in ALLOWED_ORIENTS, "orientation", f"{component[0]} {ALLOWED_ORIENTS.get(orient, orient)}")

        check = check_top if args.level == "top" else check_slice
        slvt, count = check(design, sizes, settings, report, figures)
        if args.level == "top":
            check_clamps(design, sizes, outputs, settings, report)
        check_spares(design, sizes, pins, settings, report, args.spare_record)
        share = slvt / count if count else 0.0
        report.line(share <= SLVT_LIMIT, "slvt", f"{int(slvt)} of {int(count)} cells, {100 * share:.1f}% (at most {100 * SLVT_LIMIT:.0f}%)")
    except (MissingInput, utilization.MissingInput) as error:
        print(f"ERROR {error}")
        return 2

    print(f"{report.failures} violations")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
