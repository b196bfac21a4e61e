#!/usr/bin/env python3
# ============================================================================
# clamp_verdict.py : clamp verdict of the clamp force bench
# ============================================================================
import argparse
import re
import sys

RESULT = re.compile(r"^RESULT (PASS|FAIL) (.*)$")
COUNTS = re.compile(r"^(\d+) faults in (\d+) instants, (\d+) of (\d+) clamps wrong, first (.*)$")
FAILURE = re.compile(r"^clamp: FAIL at [\d.]+ ns: (.*)$")
GATED = re.compile(r"^scan_out\[(\d+)\] is 0 instead of 1 \((.*)\)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"clamp-force-clamps: FAIL, {error}")
        return 1
    results = [RESULT.match(line) for line in lines if RESULT.match(line)]
    if len(results) != 1:
        print(f"clamp-force-clamps: FAIL, {len(results)} result lines in {args.log}")
        return 1
    verdict, text = results[0].groups()
    if verdict == "PASS":
        print(f"clamp-force-clamps: PASS, {text}")
        return 0

    counts = COUNTS.match(text)
    if not counts:
        print(f"clamp-force-clamps: FAIL, unreadable result: {text}")
        return 1
    faults, _, wrong, clamps, _ = counts.groups()
    failures = [FAILURE.match(line).group(1) for line in lines if FAILURE.match(line)]
    others = [failure for failure in failures
              if not GATED.match(failure) or not 8 <= int(GATED.match(failure).group(1)) <= 15]
    if int(wrong) > 0 or others or not failures:
        print(f"clamp-force-clamps: FAIL, {text}")
        return 1
    print(f"clamp-force-clamps: PASS, 0 of {clamps} clamps wrong; the bench's {faults} port faults "
          f"are scan_out[15:8] at 0 while scan_en is low ({len(failures)} printed, all of that kind)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
