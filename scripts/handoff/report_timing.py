#!/usr/bin/env python3
# ============================================================================
# report_timing.py : hand-off timing summary of every level
# ============================================================================
import argparse
import shutil
import sys
from pathlib import Path

LEVELS = ["slice", "top", "flat"]
MODES = ["func", "func_p23off", "shift"]
CORNERS = ["slow", "fast"]


def read_runs(folder):
    """(level, mode, corner) -> {check: (worst, tns, failing endpoints)}"""
    runs = {}
    for path in sorted(Path(folder).glob("*.summary")):
        for line in path.read_text().splitlines():
            level, mode, corner, check, worst, tns, failing = line.split()
            worst = None if worst == "none" else float(worst)
            runs.setdefault((level, mode, corner), {})[check] = (worst, float(tns), int(failing))
    return runs


def cell(figures):
    worst, tns, failing = figures
    if worst is None:
        return f"{'none':>8} {'':>9} {'':>5}"
    return f"{worst:8.1f} {tns:9.1f} {failing:5d}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="folder of the timing sessions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--paths", required=True, help="folder for the path reports")
    parser.add_argument("--source", required=True, help="databases timed, for the title")
    args = parser.parse_args()

    runs = read_runs(args.runs)
    expected = [(level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS
                if (level, mode, corner) in runs or not (level == "slice" and mode == "func_p23off")]
    missing = [key for key in expected if set(runs.get(key, {})) != {"setup", "hold"}]
    if missing:
        for key in missing:
            print(f"timing: FAIL, no result for {' '.join(key)}")
        return 1

    lines = [
        "Hand-off timing: setup and hold slack per level, mode and corner",
        "",
        f"Databases: {' '.join(args.source.split())}.",
        "Slack and TNS are in ps; 'fail' counts endpoints with negative slack. Recovery and removal",
        "count as setup and hold. Each paths report ends with pulse width and electrical checks.",
        "The SRAMs have a typical view only, which stands at both corners with 10% derate, so the",
        "slacks of paths to and from them are estimates.",
        "The kit has one extraction rule set, so both corners read the same SPEF. The slice's",
        "func_p23off constraints are those of func, so the slice has two modes.",
        "",
        f"{'level':<6} {'mode':<12} {'corner':<6} | {'setup':>8} {'TNS':>9} {'fail':>5} | "
        f"{'hold':>8} {'TNS':>9} {'fail':>5} | verdict",
        "-" * 92,
    ]
    violated = 0
    for key in expected:
        figures = runs[key]
        verdict = "met"
        if any(figures[check][0] is not None and figures[check][0] < 0 for check in ("setup", "hold")):
            verdict = "VIOLATED"
            violated += 1
        lines.append(f"{key[0]:<6} {key[1]:<12} {key[2]:<6} | {cell(figures['setup'])} | "
                     f"{cell(figures['hold'])} | {verdict}")
    lines += ["", "The 20 worst endpoints of each check, with their paths, are in timing/LEVEL_MODE_CORNER.paths.rpt."]
    if violated:
        lines.append(f"{violated} runs have negative slack.")
    Path(args.out).write_text("\n".join(lines) + "\n")

    paths = Path(args.paths)
    paths.mkdir(parents=True, exist_ok=True)
    for level, mode, corner in expected:
        shutil.copy(Path(args.runs) / f"{level}_{mode}_{corner}.paths.rpt", paths)
    print("\n".join(line for line in lines if line.split(" ", 1)[0] in LEVELS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
