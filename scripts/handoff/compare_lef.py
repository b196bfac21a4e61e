#!/usr/bin/env python3
# ============================================================================
# compare_lef.py : hand-off LEF against a previous release's LEF
# ============================================================================
import argparse
import hashlib
import re
import sys
from pathlib import Path


def blocks(text):
    """Header, each pin by name, the OBS block and the tail of one macro."""
    parts = {}
    for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S):
        parts[f"pin {match.group(1)}"] = match.group(0)
    first = re.search(r"^  PIN ", text, re.M)
    obs = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    parts["header"] = text[:first.start()] if first else text
    parts["obstructions"] = obs.group(0) if obs else ""
    parts["tail"] = text[obs.end():] if obs else ""
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="LEF of the previous release")
    parser.add_argument("--handoff", required=True, help="LEF of the hand-off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    data = {}
    for name in ("released", "handoff"):
        path = Path(getattr(args, name))
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{path} is missing or empty")
        else:
            data[name] = path.read_bytes()
            parts = blocks(data[name].decode())
            if not any(key.startswith("pin ") for key in parts) or not parts["obstructions"]:
                faults.append(f"{path} holds no macro with pins and obstructions")

    lines = [f"Hand-off LEF {args.handoff}", f"against the previous release's {args.released}", ""]
    if len(data) == 2:
        for name in ("released", "handoff"):
            lines.append(f"{name:<10} {len(data[name]):>10} bytes  sha256 {hashlib.sha256(data[name]).hexdigest()}")
        released = blocks(data["released"].decode())
        handoff = blocks(data["handoff"].decode())
        lines.append("")
        lines.append(f"{sum(key.startswith('pin ') for key in released)} pins in the released LEF, "
                     f"{sum(key.startswith('pin ') for key in handoff)} in the hand-off LEF")
        if data["released"] != data["handoff"]:
            for key in list(released) + [key for key in handoff if key not in released]:
                if key not in handoff:
                    faults.append(f"{key} is only in the released LEF")
                elif key not in released:
                    faults.append(f"{key} is only in the hand-off LEF")
                elif released[key] != handoff[key]:
                    faults.append(f"{key} differs")
            if not faults:
                faults.append("the files differ in pin order or outside the pin and OBS blocks")
        else:
            lines.append("The files are equal byte for byte.")

    lines.append("")
    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append("lef_released: FAIL" if faults else "lef_released: PASS")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
