#!/usr/bin/env python3
# ============================================================================
# check_sdc.py : standalone constraints against the sign-off report
# ============================================================================
import argparse
import json
import re
import sys

TOLERANCE_PS = 1.0
FORBIDDEN = (r"^\s*source\s", r"at_mean_arrival", r"mean_clock_arrival")


def read_record(path):
    words = open(path).read().split()
    record = {}
    for key, value in zip(words[0::2], words[1::2]):
        record[key] = value
    return record


def item_slack_ps(report, name):
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        if item.get("name") == name:
            match = re.match(r"\s*(-?[0-9.]+(?:e-?[0-9]+)?) ns", item.get("text", ""))
            if match:
                return 1000.0 * float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, help="sign-off corner name (SS, TT, FF)")
    parser.add_argument("--measured", required=True, help="slacks of the fresh session")
    parser.add_argument("--written", required=True, help="slacks of the session that wrote the file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    rows = []

    text = open(args.sdc).read()
    for pattern in FORBIDDEN:
        match = re.search(pattern, text, re.MULTILINE)
        if match:
            faults.append(f"the file still holds '{match.group(0).strip()}'")

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        report = None
        faults.append(f"no sign-off report: {error}")

    measured = read_record(args.measured)
    written = read_record(args.written)

    # Figures of the mode and corner, then the output items where sign-off lists them
    if report is not None:
        figures = report.get("figures", {})
        for side in ("setup", "hold"):
            key = f"{side}_slack_{args.mode}_{args.corner}_ns"
            value = figures.get(key)
            if isinstance(value, dict):
                value = value.get("value")
            if value is None:
                faults.append(f"the sign-off report has no figure {key}")
                continue
            rows.append((key, 1000.0 * float(value), measured.get(side)))
        for side in ("setup", "hold"):
            name = f"output_{side}/{args.mode}/{args.corner}"
            signed = item_slack_ps(report, name)
            if signed is not None:
                rows.append((name, signed, measured.get(f"output_{side}")))

    lines = [f"Standalone constraints {args.sdc}, mode {args.mode}, corner {args.corner}",
             f"against {args.report}, in ps:", "",
             f"{'item':36} {'sign-off':>10} {'standalone':>11} {'difference':>11}"]
    for name, signed, value in rows:
        if value in (None, "", "{}"):
            faults.append(f"{name}: the session gave no slack")
            lines.append(f"{name:36} {signed:10.3f} {'none':>11}")
            continue
        difference = float(value) - signed
        lines.append(f"{name:36} {signed:10.3f} {float(value):11.3f} {difference:11.3f}")
        if abs(difference) > TOLERANCE_PS:
            faults.append(f"{name} differs by {difference:.3f} ps")

    before = written.get("unconstrained")
    after = measured.get("unconstrained")
    lines.append(f"{'unconstrained endpoints':36} {before:>10} {after:>11}")
    if before is None or before != after:
        faults.append(f"unconstrained endpoints {before} when written, {after} standalone")

    lines.append("")
    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append("sdc_check: FAIL" if faults else "sdc_check: PASS")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
