#!/usr/bin/env python3
# ============================================================================
# report_power_off.py : short report of the power-off simulation
# ============================================================================
import argparse
import re
import shutil
import sys
from pathlib import Path

UNKNOWN = re.compile(r"unknown|never loaded|clamp|always-on", re.I)
MODEL = re.compile(r"model|packet", re.I)


def clauses(text):
    """Figures of the result line, split at commas and semicolons outside brackets."""
    parts, depth, current = [], 0, ""
    for char in text:
        depth += {"(": 1, ")": -1}.get(char, 0)
        if char in ",;" and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    parts.append(current.strip())

    # A leading condition ("with VDD_P23 on") belongs to the clause after it
    merged = []
    for part in parts:
        if merged and merged[-1].startswith("with ") and "," not in merged[-1]:
            merged[-1] = f"{merged[-1]}, {part}"
        else:
            merged.append(part)
    return [part for part in merged if part]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the simulation's log")
    parser.add_argument("--verdict", required=True, help="output of the make target")
    parser.add_argument("--design", required=True, help="the netlists the run read")
    parser.add_argument("--status", type=int, required=True, help="exit status of the make target")
    parser.add_argument("--copy", required=True, help="where the log is copied")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    log = Path(args.log)
    text = log.read_text(errors="replace") if log.exists() else ""
    if log.exists():
        shutil.copy(log, args.copy)
    design = Path(args.design).read_text().strip() if Path(args.design).exists() else "not recorded"
    verdict_lines = [line for line in Path(args.verdict).read_text(errors="replace").splitlines()
                     if line.startswith("power-off-sim:")]
    if args.status == 0 and not verdict_lines:
        print("power-off report: FAIL, the target printed no verdict")
        args.status = 1
    results = re.findall(r"^RESULT (PASS|FAIL) (.*)$", text, re.M)
    messages = [line for line in text.splitlines() if line.startswith("power:")]

    if results:
        word, detail = results[-1]
    else:
        word, detail = "FAIL", "the simulation ended without a result line"
    if args.status != 0:
        word = "FAIL"
    figures = clauses(detail)
    faults = re.match(r"(\d+ faults?): (.*)", figures[0]) if figures else None
    if faults:
        figures[0:1] = [faults.group(2)]
    unknown = [part for part in figures if UNKNOWN.search(part)]
    model = [part for part in figures if MODEL.search(part) and part not in unknown]
    other = [part for part in figures if part not in unknown and part not in model]

    lines = [
        "Hand-off power-off simulation of cfe_top",
        "",
        f"Design: {design}.",
        "Run: make power-off-sim on the final netlists, zero delay from X. VDD_P23 is cut in mid",
        "traffic and restored, and slices 2 and 3 are woken again; the log is power_off.log.",
        "",
        f"Verdict: {word}" + (f", {faults.group(1)}" if faults else ""),
        "",
        "Unknown and isolation checks:",
    ]
    lines += [f"  - {part}" for part in unknown] or ["  (no figure in the log)"]
    lines += ["", "Comparison with the model (packets a slice, slices 0 to 3):"]
    lines += [f"  - {part}" for part in model] or ["  (no figure in the log)"]
    if other:
        lines += ["", "Other figures:"] + [f"  - {part}" for part in other]
    if messages:
        lines += ["", "Messages of the bench:"] + [f"  {message}" for message in messages[:20]]
    if not results or args.status != 0:
        lines += ["", f"The target exited with {args.status}; see power_off.log."]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"power-off report: {word}, {len(unknown)} unknown checks, {len(model)} model figures")
    return 0 if word == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
