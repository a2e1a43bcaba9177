#!/usr/bin/env python3
"""Retiming proofs"""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent

# proof file, task
TASKS = [
    ("sram_ctrl", "fresh_limit"),
    ("sram_ctrl", "stage_one_kind"),
    ("sram_ctrl", "dq_off_copies"),
    ("sram_ctrl", "return_queue"),
    ("rx_port", "tail_full"),
    ("rx_port", "keep_room"),
]

# sby stops a task at its own timeout option, this one catches a hung sby
SBY_GRACE = 120


def read_option(sby_file, task, name):
    """Return a number option of the task, or of every task."""
    text = sby_file.read_text()
    for prefix in (rf"{task}:\s*", ""):
        match = re.search(rf"^{prefix}{name}\s+(\d+)\s*$", text, re.MULTILINE)
        if match:
            return int(match.group(1))
    return None


def run_sby(sby_file, task, workdir, log):
    """Run one task and return its status and the asserts that failed."""
    limit = read_option(sby_file, task, "timeout")
    if limit is None:
        return "ERROR", [f"{sby_file.name} gives {task} no timeout"]

    command = ["nice", "sby", "-f", "-d", str(workdir), str(sby_file), task]
    try:
        with open(log, "w") as out:
            subprocess.run(command, cwd=sby_file.parent, stdout=out,
                           stderr=subprocess.STDOUT, timeout=limit + SBY_GRACE)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", []

    # take the status that sby wrote, a missing file is an error
    status_file = workdir / "status"
    if not status_file.is_file():
        return "ERROR", ["no status file"]
    words = status_file.read_text().split()
    status = words[0] if words else "ERROR"

    failed = re.findall(r"failed assertion formal_top\.check\.(\w+)", log.read_text())
    return status, sorted(set(failed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("tasks", nargs="*", help="task names, all when none are given")
    args = parser.parse_args()
    args.build = args.build.resolve()

    selected = [t for t in TASKS if not args.tasks or t[1] in args.tasks]
    unknown = set(args.tasks) - {t[1] for t in TASKS}
    if unknown or not selected:
        print(f"formal-retime: unknown tasks {sorted(unknown)}")
        return 1

    args.build.mkdir(parents=True, exist_ok=True)
    have_sby = shutil.which("sby") is not None
    if not have_sby:
        print("formal-retime: sby is not on PATH, every task fails")

    def prove(entry):
        proof, task = entry
        if not have_sby:
            return entry, "ERROR", [], 0.0
        start = time.monotonic()
        status, failed = run_sby(HERE / f"{proof}.sby", task, args.build / f"{proof}_{task}",
                                 args.build / f"{proof}_{task}.log")
        return entry, status, failed, time.monotonic() - start

    # run the tasks, three at a time by default
    print(f"formal-retime: running {len(selected)} tasks, {args.jobs} at a time, in {args.build}")
    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(prove, entry) for entry in selected]
        for run in concurrent.futures.as_completed(runs):
            entry, status, asserts, seconds = run.result()
            proof, task = entry
            if status == "PASS":
                passed += 1
                print(f"formal-retime: {task} passed ({seconds:.0f} s)", flush=True)
            else:
                failed += 1
                detail = f", {' '.join(asserts)}" if asserts else ""
                print(f"formal-retime: {task} FAILED ({status}{detail}, {seconds:.0f} s, "
                      f"see {args.build / f'{proof}_{task}.log'})", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
