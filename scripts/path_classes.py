#!/usr/bin/env python3
# ============================================================================
# path_classes.py : setup slack of sign-off endpoints by path class
# ============================================================================
import argparse
import re
import sys

# Ordered rules: the first whose start and end patterns both match takes the
# endpoint. Patterns are matched against the full pin names of sign-off's
# worst path to each endpoint.
RULES = {
    "slice": [
        ("SRAM read",            r"u_macro/rd_out",            r"."),
        ("clock gate enables",   r".",                         r"(/ENA$|u_icg)"),
        ("resets",               r"^rst_n$",                   r"."),
        ("event inputs",         r"^ev_(valid|data)",          r"."),
        ("event ready",          r".",                         r"^ev_ready$"),
        ("record link",          r"(^fb_ready$|^u_notify\.)",  r"(^fb_|^u_notify\.)"),
        ("register bus",         r"(^reg_|^u_regs\.)",         r"."),
        ("register bus",         r".",                         r"(^reg_|^u_regs\.)"),
        ("SRAM and forwarding",  r"(u_state_ram|u_tracker)",   r"."),
        ("SRAM and forwarding",  r".",                         r"(u_state_ram|u_tracker)"),
        ("accumulator",          r"^u_accum\.",                r"."),
        ("ingress",              r"^u_ingress\.",              r"."),
        ("scan",                 r"^scan_",                    r"."),
        ("scan",                 r".",                         r"^scan_"),
    ],
    "top": [
        ("SRAM read",            r"u_macro/rd_out",            r"."),
        ("clock gate enables",   r".",                         r"(/ENA$|u_icg)"),
        ("resets",               r"(u_core_reset_sync|u_ahb_reset_sync|slice_rst_n)", r"."),
        ("stream ready",         r"^m_axis_tready$",           r"."),
        ("stream outputs",       r".",                         r"^m_axis_"),
        ("event inputs",         r"^ev\d_(valid|data)",        r"."),
        ("event ready",          r".",                         r"^ev\d_ready$"),
        ("AHB side",             r"(^h|u_ahb_slave|u_reg_bridge\.(ahb|ack_sync|u_ack))", r"."),
        ("AHB side",             r".",                         r"(^h|u_ahb_slave|u_reg_bridge\.(ahb|u_ack))"),
        ("CRC",                  r".",                         r"u_pkt_build\.u_icrc"),
        ("lookup",               r".",                         r"^u_lookup\."),
        ("record link",          r"(u_slice\d/fb_|u_fb_ingress)", r"."),
        ("record link",          r".",                         r"(u_slice\d/fb_|u_fb_ingress)"),
        ("register fabric",      r".",                         r"(u_reg_fabric|u_reg_bridge|u_slice\d/reg_)"),
        ("register fabric",      r"(u_reg_fabric|u_reg_bridge|u_slice\d/reg_)", r"."),
        ("packet build",         r".",                         r"^u_pkt_build\."),
        ("power control",        r"u_p23_ctrl",                r"."),
        ("power control",        r".",                         r"u_p23_ctrl"),
        ("slice views",          r"^u_slice\d/",               r"."),
        ("scan",                 r"^scan_",                    r"."),
    ],
}

parser = argparse.ArgumentParser()
parser.add_argument("--sta", required=True, help="sign-off's sta.tsv of one mode and corner")
parser.add_argument("--level", required=True, choices=sorted(RULES))
parser.add_argument("--margin-ps", type=float, required=True)
parser.add_argument("--title", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

rules = [(name, re.compile(start), re.compile(end)) for name, start, end in RULES[args.level]]
classes = {}
order = []
lines = 0
try:
    source = open(args.sta)
except OSError as error:
    print(f"path_classes: FAIL, {error}")
    sys.exit(2)
with source:
    for line in source:
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
            continue
        if len(fields) < 7:
            print(f"path_classes: FAIL, unparsed line: {line.strip()}")
            sys.exit(2)
        lines += 1
        slack_ps = float(fields[4]) * 1000.0
        end, start = fields[5], fields[6]
        name = next((rule for rule, start_re, end_re in rules
                     if start_re.search(start) and end_re.search(end)), "other")
        if name not in classes:
            classes[name] = {"count": 0, "under": 0, "worst": None, "path": ""}
            order.append(name)
        entry = classes[name]
        entry["count"] += 1
        if slack_ps < args.margin_ps:
            entry["under"] += 1
        if entry["worst"] is None or slack_ps < entry["worst"]:
            entry["worst"] = slack_ps
            entry["path"] = f"{start} -> {end}"

if lines == 0:
    print(f"path_classes: FAIL, no setup slack in {args.sta}")
    sys.exit(2)

ranked = sorted(order, key=lambda name: classes[name]["worst"])
with open(args.out, "w") as out:
    if args.title:
        out.write(f"{args.title}\n")
    out.write(f"margin {args.margin_ps:.1f} ps, {lines} endpoints from {args.sta}\n")
    out.write(f"{'class':22} {'endpoints':>9} {'under':>6} {'worst ps':>9} {'gap ps':>7}  worst path\n")
    for name in ranked:
        entry = classes[name]
        gap = max(0.0, args.margin_ps - entry["worst"])
        out.write(f"{name:22} {entry['count']:9d} {entry['under']:6d} {entry['worst']:9.1f} {gap:7.1f}  {entry['path']}\n")
print(open(args.out).read(), end="")
