#!/usr/bin/env python3
# ============================================================================
# report_power.py : workload power of the top and slices
# ============================================================================
import argparse
import json
import sys
import tomllib
from pathlib import Path

CELL_GROUPS = ["Sequential", "Combinational", "Clock"]
SWITCHED = ["u_slice2", "u_slice3"]


def milliwatts(report, group):
    return 1000.0 * report[group]["total"]


def read_macros(path):
    return [line.split() for line in Path(path).read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="folder of the power sessions")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--activity", required=True, help="window line of the activity run")
    parser.add_argument("--source", required=True, help="databases and dump, for the title")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.power)
    top_macros = read_macros(folder / "top_macros.txt")
    slice_macros = read_macros(folder / "slice_macros.txt")
    slices = [name for name, master in top_macros if master == "cfe_slice"]
    specified = tomllib.loads(Path(args.limits).read_text())["power"]["macro_mw"]
    needed = [folder / "top.json"] + [folder / f"slice_{name}.json" for name in slices]
    missing = [str(path) for path in needed if not path.exists()]
    unknown = sorted({master for _, master in top_macros + slice_macros
                      if master != "cfe_slice" and master not in specified})
    if missing or not slices or unknown:
        print(f"power: FAIL, missing {', '.join(missing) or 'no file'}; slices {len(slices)}; "
              f"SRAMs without a specified power {', '.join(unknown) or 'none'}")
        return 1

    # Activity coverage: a pin that the dump did not reach fails the report
    uncovered = []
    for name in ["top"] + [f"slice_{name}" for name in slices]:
        for line in (folder / f"{name}.annotation").read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "unannotated" and int(words[1]) != 0:
                uncovered.append(f"{name} {words[1]} pins")

    top = json.loads((folder / "top.json").read_text())
    top_cells = sum(milliwatts(top, group) for group in CELL_GROUPS)
    top_sram_lib = milliwatts(top, "Macro")
    top_sram_spec = sum(specified[master] for _, master in top_macros if master != "cfe_slice")
    slice_sram_spec = sum(specified[master] for _, master in slice_macros)

    rows = [("cfe_top (own)", top, top_cells, top_sram_lib, top_sram_spec, "VDD")]
    for name in slices:
        report = json.loads((folder / f"slice_{name}.json").read_text())
        cells = sum(milliwatts(report, group) for group in CELL_GROUPS)
        rows.append((name, report, cells, milliwatts(report, "Macro"), slice_sram_spec,
                     "VDD_P23" if name in SWITCHED else "VDD"))

    window = Path(args.activity).read_text().splitlines()[0]
    lines = [
        "Hand-off power at the sustained workload (ESTIMATE)",
        "",
        f"Source: {args.source}.",
        f"Activity: the sustained phase of tb/cfe_top_tb.sv +test=workload on the final netlists, "
        f"{window.split(' ', 1)[1]}.",
        "All four slices accept one event every two cycles, every event writing state. Power is",
        "report_power at the typical corner (TT, 0.70 V, 25 C) with extracted parasitics. The SRAMs",
        "have a typical view only, so their Liberty figures are estimates. Their specified power",
        f"({', '.join(f'{master} {mw:g} mW' for master, mw in specified.items())}) is the load of the drop analysis.",
        "",
        "Power by block, in mW:",
        "",
        f"{'block':<18} {'supply':<8} {'sequential':>10} {'combin.':>8} {'clock':>8} {'cells':>8} "
        f"{'SRAM lib':>9} {'SRAM spec':>9} {'total lib':>9} {'total spec':>10}",
        "-" * 106,
    ]
    sums = [0.0] * 6
    rails = {"VDD": 0.0, "VDD_P23": 0.0}
    for name, report, cells, sram_lib, sram_spec, supply in rows:
        figures = [milliwatts(report, group) for group in CELL_GROUPS] + [cells, sram_lib, sram_spec]
        sums = [total + figure for total, figure in zip(sums, figures)]
        rails[supply] += cells + sram_spec
        lines.append(f"{name:<18} {supply:<8} {figures[0]:10.2f} {figures[1]:8.2f} {figures[2]:8.2f} "
                     f"{cells:8.2f} {sram_lib:9.2f} {sram_spec:9.2f} {cells + sram_lib:9.2f} "
                     f"{cells + sram_spec:10.2f}")
    lines.append("-" * 106)
    lines.append(f"{'total':<18} {'':<8} {sums[0]:10.2f} {sums[1]:8.2f} {sums[2]:8.2f} {sums[3]:8.2f} "
                 f"{sums[4]:9.2f} {sums[5]:9.2f} {sums[3] + sums[4]:9.2f} {sums[3] + sums[5]:10.2f}")
    lines += [
        "",
        "Load of each rail for the drop analysis (peak is the workload above), in mW:",
        "",
        f"{'rail':<8} {'peak':>8} {'1.25 x peak':>12}",
        f"{'VDD':<8} {rails['VDD']:8.2f} {1.25 * rails['VDD']:12.2f}",
        f"{'VDD_P23':<8} {rails['VDD_P23']:8.2f} {1.25 * rails['VDD_P23']:12.2f}",
        f"{'VSS':<8} {sum(rails.values()):8.2f} {1.25 * sum(rails.values()):12.2f}",
        "",
        "Sign-off's power check adds the specified SRAM power to Liberty's instead of replacing it;",
        f"counted that way the total is {sums[3] + sums[4] + sums[5]:.2f} mW.",
        "",
        "Detailed reports: power/top.rpt and power/slice_u_sliceN.rpt, each with its 20 highest instances.",
    ]
    if uncovered:
        lines.append(f"Pins without activity from the dump: {'; '.join(uncovered)}.")
    Path(args.out).write_text("\n".join(lines) + "\n")

    print(f"power: {'FAIL' if uncovered else 'PASS'}, {sums[3] + sums[4]:.1f} mW by Liberty, "
          f"{sums[3] + sums[5]:.1f} mW with the specified SRAM power")
    return 1 if uncovered else 0


if __name__ == "__main__":
    sys.exit(main())
