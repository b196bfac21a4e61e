#!/usr/bin/env python3
# ============================================================================
# run_bench.py : run one gate-level bench and print its verdict
# ============================================================================
# The benches end with one line "RESULT PASS ..." or "RESULT FAIL ...". A
# run that ends without such a line, or with a nonzero exit, fails.
import argparse
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--note", default="", help="text, or @FILE to take it from FILE")
    parser.add_argument("--check", action="append", default=[],
                        help="file holding a PASS or FAIL line of an earlier step")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    log = Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    with log.open("w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode

    lines = log.read_text(errors="replace").splitlines()
    results = [line[len("RESULT "):] for line in lines if line.startswith("RESULT ")]
    earlier = []
    for path in args.check:
        earlier += Path(path).read_text().splitlines()[:1]

    verdicts = [text.split(" ", 1) for text in earlier + results]
    all_pass = all(word == "PASS" for word, _ in verdicts)
    passed = status == 0 and bool(results) and all_pass
    figures = "; ".join(text for _, text in verdicts if text)
    note = args.note
    if note.startswith("@"):
        note = Path(note[1:]).read_text().strip() if Path(note[1:]).exists() else ""
    note = f" [{note}]" if note else ""

    if not results:
        for line in lines[-15:]:
            print(f"  {line}")
        figures = "; ".join(filter(None, [figures, f"the simulation ended with exit {status} "
                                                   f"before a result, see {log}"]))
    elif status != 0 and all_pass:
        figures += f"; the simulator exited with {status}, see {log}"

    print(f"{args.name}: {'PASS' if passed else 'FAIL'}, {figures}{note}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
