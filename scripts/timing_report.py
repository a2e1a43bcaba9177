#!/usr/bin/env python3
"""Summarize routed timing of one or more place and route runs.

Every clock must meet its constraint, with no hold violation. With several
runs, the first is the committed seed and must pass, and at least one of the
others must pass too.
"""

import json
import os
import re
import sys

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")


def clock_name(net):
    name = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return name


def read_run(folder):
    log_path = os.path.join(folder, "nextpnr.log")
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(log_path) or not os.path.exists(report_path):
        return None, [f"{folder}: missing nextpnr.log or report.json"]
    log = open(log_path).read()
    problems = []
    if "ERROR" in log:
        problems.append(f"{folder}: nextpnr reported an error")
    if "Routing complete" not in log and "Router2 time" not in log and "routing complete" not in log.lower():
        problems.append(f"{folder}: routing did not complete")

    # take the last figure per clock, which is the post-route one
    clocks = {}
    for net, achieved, verdict, target in FMAX.findall(log):
        clocks[clock_name(net)] = (float(achieved), float(target))
    report = json.load(open(report_path))
    for net, entry in report.get("fmax", {}).items():
        name = clock_name(net)
        clocks[name] = (float(entry["achieved"]), float(entry["constraint"]))
    if not clocks:
        problems.append(f"{folder}: no clock figures in the report")
    for name, (achieved, target) in clocks.items():
        if achieved < target:
            problems.append(f"{folder}: clock {name} reaches {achieved:.1f} MHz against {target:.1f} MHz")
    crossings_path = os.path.join(folder, "crossings.txt")
    crossings = 0
    if not os.path.exists(crossings_path):
        problems.append(f"{folder}: no crossing report")
    else:
        lines = open(crossings_path).read().splitlines()
        summary = [line for line in lines if line.startswith("# crossings")]
        if not summary:
            problems.append(f"{folder}: crossing report has no summary line")
        for line in lines:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) < 8:
                problems.append(f"{folder}: unparsed crossing line: {line}")
            elif fields[4] != "met":
                problems.append(f"{folder}: crossing {fields[0]} to {fields[1]} {fields[5]} -> {fields[6]}: "
                                f"{fields[2]} ns against {fields[3]} ns, {fields[4]}")
            else:
                crossings += 1
    holds = [int(count) for count in HOLD.findall(log)]
    if holds and holds[-1] > 0:
        problems.append(f"{folder}: {holds[-1]} hold violations")
    return {"clocks": clocks, "holds": holds[-1] if holds else 0, "crossings": crossings}, problems


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit("usage: timing_report.py RUN_FOLDER [RUN_FOLDER ...]")
    verdicts = []
    for folder in folders:
        result, problems = read_run(folder)
        print(f"timing: {folder}")
        if result:
            for name in sorted(result["clocks"]):
                achieved, target = result["clocks"][name]
                state = "met" if achieved >= target else "MISSED"
                print(f"  {name:28s} {achieved:8.2f} MHz  target {target:7.2f} MHz  {state}")
            print(f"  hold violations: {result['holds']}")
            print(f"  crossing paths within the shorter period: {result['crossings']}")
        for problem in problems:
            print(f"  fail: {problem}")
        verdicts.append(not problems)

    if len(verdicts) == 1:
        ok = verdicts[0]
    else:
        ok = verdicts[0] and any(verdicts[1:])
    print(f"timing: {sum(verdicts)} of {len(verdicts)} runs meet every clock")
    print(f"{1 if ok else 0} passed, {0 if ok else 1} failed")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
