#!/usr/bin/env python3
# ============================================================================
# run_steps.py : run make targets in order and count results
# ============================================================================
import subprocess
import sys
import time

targets = sys.argv[1:]
if not targets:
    print("run_steps: no target given")
    sys.exit(2)

passed = []
failed = []
for target in targets:
    start = time.time()
    print(f"=== {target}", flush=True)
    result = subprocess.run(["make", "--no-print-directory", target])
    minutes = (time.time() - start) / 60
    if result.returncode == 0:
        passed.append(target)
        print(f"=== {target}: pass ({minutes:.1f} min)", flush=True)
    else:
        failed.append(target)
        print(f"=== {target}: FAIL, exit {result.returncode} ({minutes:.1f} min)", flush=True)

for target in failed:
    print(f"failed: {target}")
print(f"{len(passed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
