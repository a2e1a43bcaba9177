#!/usr/bin/env python3
"""Run every unit testbench and add up its closing counts."""

import concurrent.futures
import glob
import re
import subprocess
import sys

CLOSING = re.compile(r"^(?:\w+: )?(\d+) passed, (\d+) failed")


def main():
    scripts = sorted(glob.glob("tests/unit/*/run.sh"))
    if not scripts:
        sys.exit("unit tests: no run.sh found under tests/unit")
    passed = failed = 0
    print(f"unit tests: running {len(scripts)} scripts side by side", flush=True)
    with concurrent.futures.ThreadPoolExecutor(len(scripts)) as pool:
        results = list(pool.map(
            lambda script: subprocess.run(["bash", script], capture_output=True, text=True), scripts))
    for script, result in zip(scripts, results):
        output = result.stdout + result.stderr
        matches = (CLOSING.match(line.strip()) for line in output.splitlines())
        counts = [match.groups() for match in matches if match]
        if not counts:
            print(output[-3000:])
            print(f"unit tests: {script} printed no closing count, counted as failed")
            failed += 1
            continue
        good, bad = (int(value) for value in counts[-1])
        if result.returncode != 0 and bad == 0:
            bad = 1
        if bad:
            print(output[-3000:])
        print(f"unit tests: {script}: {good} passed, {bad} failed, exit {result.returncode}")
        passed += good
        failed += bad
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
