#!/usr/bin/env python3
# ============================================================================
# correlation.py : ECO stage slack beside sign-off's, endpoint by endpoint
# ============================================================================
"""Set the ECO stage's endpoint slacks beside those of a whole sign-off run
of the same layout, for the worst setup and hold endpoints of one mode.

Exit status 1 if an endpoint differs by more than the limit, and 2 if an
input is missing, empty or cannot be read."""

import argparse
import os
import sys


def fail(message):
    print(f"correlation: {message}", file=sys.stderr)
    sys.exit(2)


def read_stage(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path}:{number}: expected endpoint and slack")
            try:
                value = float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[1]}' is no number")
            slacks[fields[0]] = min(value, slacks.get(fields[0], value))
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def read_signoff(path, side):
    """Worst slack in ps of each endpoint on one side (max or min)."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 7:
                fail(f"{path}:{number}: a slack line has {len(fields)} fields")
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[4]}' is no number")
            endpoint = fields[5]
            slacks[endpoint] = min(value, slacks.get(endpoint, value))
    if not slacks:
        fail(f"{path} holds no {side} slack")
    return slacks


def compare(title, signoff, stage, count, limit):
    rows = []
    worst = sorted(signoff.items(), key=lambda item: item[1])[:count]
    over = 0
    for endpoint, value in worst:
        if endpoint not in stage:
            fail(f"{title}: the stage lists no slack for {endpoint}")
        difference = stage[endpoint] - value
        flag = ""
        if abs(difference) > limit:
            over += 1
            flag = "over"
        rows.append((endpoint, value, stage[endpoint], difference, flag))
    return rows, over


def table(title, rows):
    width = max(len("Endpoint"), max(len(row[0]) for row in rows))
    rule = f"{'=' * width}  {'=' * 9}  {'=' * 9}  {'=' * 9}  {'=' * 4}"
    lines = [title, "", rule,
             f"{'Endpoint':<{width}}  {'Sign-off':>9}  {'ECO':>9}  {'Diff.':>9}  {'':4}",
             rule]
    for endpoint, value, stage, difference, flag in rows:
        lines.append(f"{endpoint:<{width}}  {value:9.1f}  {stage:9.1f}  {difference:+9.1f}  {flag:4}")
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--stage-setup", required=True, help="ECO stage slacks at the slow corner")
    parser.add_argument("--stage-hold", required=True, help="ECO stage slacks at the fast corner")
    parser.add_argument("--signoff-setup", required=True, help="sign-off's sta.tsv at SS")
    parser.add_argument("--signoff-hold", required=True, help="sign-off's sta.tsv at FF")
    parser.add_argument("--setup-count", type=int, default=20)
    parser.add_argument("--hold-count", type=int, default=10)
    parser.add_argument("--limit", type=float, default=5.0, help="ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    setup_rows, setup_over = compare("setup", read_signoff(args.signoff_setup, "max"),
                                     read_stage(args.stage_setup), args.setup_count, args.limit)
    hold_rows, hold_over = compare("hold", read_signoff(args.signoff_hold, "min"),
                                   read_stage(args.stage_hold), args.hold_count, args.limit)

    lines = [f"{args.level}, mode {args.mode}: slack in ps, ECO stage minus sign-off as the difference", ""]
    lines += table(f"Setup at SS, the {len(setup_rows)} worst endpoints of sign-off:", setup_rows)
    lines += [""]
    lines += table(f"Hold at FF, the {len(hold_rows)} worst endpoints of sign-off:", hold_rows)
    over = setup_over + hold_over
    largest = max(abs(row[3]) for row in setup_rows + hold_rows)
    lines += ["", f"largest difference {largest:.1f} ps, {over} endpoints over {args.limit:.1f} ps"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"correlation: {args.level} largest difference {largest:.1f} ps, "
          f"{over} endpoints over {args.limit:.1f} ps")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
