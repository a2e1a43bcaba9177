#!/usr/bin/env python3
# Timing and crossing summary of place and route runs

import argparse
import ast
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):$")
HOLD_HEADER = re.compile(r"Hold/min time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):$")
HOLD_LINE = re.compile(r"^Info:\s+hold\s+(-?[\d.]+)\s+(-?[\d.]+)\s+Source (\S+)$")
CLOCK_TO_CLOCK = re.compile(r"^Info:\s+clk-to-clk\s+(-?[\d.]+)\s+(-?[\d.]+)")
ROUTED = ("Info: Routing complete.", "Info: Router2 time")
FINISHED = "Info: Program finished normally."
SDF_INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \(([\d.:]+)\)")
SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE ?(.*)\)\s*$")
SDF_HOLD = re.compile(r"^\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) "
                      r"\(([\d.:]+)\) \(([\d.:]+)\)\)")
CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "WCK")
MATCH_TOLERANCE = 0.015


def read_periods():
    # take the period table from the script that writes the crossing report
    source = open(os.path.join(ROOT, "flow", "post_route.py")).read()
    for node in ast.parse(source).body:
        if isinstance(node, ast.Assign) and getattr(node.targets[0], "id", "") == "PERIODS":
            return eval(compile(ast.Expression(node.value), "PERIODS", "eval"), {"__builtins__": {}})
    sys.exit("timing: no PERIODS table in flow/post_route.py")


def clock_name(net):
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def event_clock(event):
    for edge in ("posedge ", "negedge "):
        if event.startswith(edge):
            return event[len(edge):]
    return None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    match = re.match(r"^(.*[^\\])/([^/]+)$", text)
    if not match:
        return unescape(text), ""
    return unescape(match.group(1)), match.group(2)


def maximum(triple):
    return float(triple.split(":")[-1]) / 1000.0


# nextpnr log

def read_log(path, problems):
    lines = open(path, errors="replace").read().splitlines()
    result = {"fmax": {}, "hold_count": 0, "violations": [], "related": []}
    if FINISHED not in lines:
        problems.append("nextpnr did not finish, the log has no closing line")
    routed = [index for index, line in enumerate(lines) if line.startswith(ROUTED)]
    if not routed:
        problems.append("routing did not complete")
        return result
    tail = lines[routed[-1]:]

    # read the post-route timing section
    current = None
    for line in tail:
        if "Max frequency for clock" in line and "->" not in line:
            match = FMAX.search(line)
            if not match:
                problems.append(f"unparsed clock line: {line.strip()}")
                continue
            net, achieved, verdict, target = match.groups()
            result["fmax"][net] = (float(achieved), float(target), verdict)
        if "Hold/min time violations" in line:
            match = HOLD_COUNT.match(line)
            if not match:
                problems.append(f"unparsed hold line: {line.strip()}")
            else:
                result["hold_count"] = int(match.group(1))
        header = HOLD_HEADER.search(line)
        if header:
            same, launch, capture = header.groups()
            current = {"launch": launch or same, "capture": capture or same, "clock_to_clock": 0.0}
            continue
        if "Hold/min time violation" in line and not HOLD_COUNT.match(line):
            problems.append(f"unparsed hold line: {line.strip()}")
        related = CLOCK_TO_CLOCK.match(line)
        if related:
            result["related"].append(line.strip())
            if current is not None:
                current["clock_to_clock"] = float(related.group(1))
        hold = HOLD_LINE.match(line)
        if hold and current is not None:
            cell, _, port = hold.group(3).rpartition(".")
            current.update(cell=cell, port=port, slack=float(hold.group(2)))
            result["violations"].append(current)
            current = None
    if not result["fmax"]:
        problems.append("no clock figures after routing")
    if result["hold_count"] != 0 and not result["violations"]:
        problems.append("hold violations counted but none could be read")
    return result


# timing report and SDF

def read_report(path, problems):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        problems.append(f"cannot read {os.path.basename(path)}: {error}")
        return None
    for key in ("fmax", "detailed_net_timings"):
        if key not in report:
            problems.append(f"{os.path.basename(path)} has no {key} section")
            return None
    arrivals = {}
    for net in report["detailed_net_timings"]:
        counts = {}
        for endpoint in net["endpoints"]:
            key = (endpoint["cell"], endpoint["port"], endpoint["event"])
            counts[key] = counts.get(key, 0) + 1
        # a net carries one launch clock unless an endpoint is listed twice
        launch = net["event"] if all(count == 1 for count in counts.values()) else None
        for endpoint in net["endpoints"]:
            arrivals.setdefault((endpoint["cell"], endpoint["port"]), []).append(
                (launch, endpoint["event"], float(endpoint["delay"][0])))
    return {"fmax": report["fmax"], "arrivals": arrivals}


def read_sdf(path, problems):
    clock_delay = {}
    hold = {}
    instance = None
    try:
        handle = open(path)
    except OSError as error:
        problems.append(f"cannot read the SDF file: {error}")
        return None
    with handle:
        for line in handle:
            match = SDF_INTERCONNECT.match(line)
            if match:
                cell, port = split_pin(match.group(2))
                if port in CLOCK_PORTS:
                    clock_delay[(cell, port)] = maximum(match.group(3))
                continue
            match = SDF_INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1).strip())
                continue
            match = SDF_HOLD.match(line)
            if match and instance is not None:
                key = (instance, match.group(1))
                value = maximum(match.group(4))
                if key not in hold or value > hold[key][1]:
                    hold[key] = (match.group(2), value)
    if not hold or not clock_delay:
        problems.append("the SDF file has no clock delays or hold checks")
        return None
    return {"clock_delay": clock_delay, "hold": hold}


def hold_slack(cell, port, arrival, sdf):
    # nextpnr's own rule: least arrival less capture clock delay and hold time
    check = sdf["hold"].get((cell, port))
    if check is None:
        return None
    clock_port, hold_time = check
    delay = sdf["clock_delay"].get((cell, clock_port))
    if delay is None:
        return None
    return arrival - delay - hold_time


def worst_hold(report, sdf, problems):
    worst = {}
    unchecked = []
    for (cell, port), entries in report["arrivals"].items():
        for launch, capture, arrival in entries:
            clock = event_clock(capture)
            if clock is None:
                continue
            if launch is not None and event_clock(launch) != clock:
                continue
            slack = hold_slack(cell, port, arrival, sdf)
            if slack is None:
                unchecked.append(f"{cell}.{port}")
                continue
            if clock not in worst or slack < worst[clock][0]:
                worst[clock] = (slack, f"{cell}.{port}")
    if unchecked:
        problems.append(f"{len(unchecked)} endpoints without a hold figure in the SDF file, "
                        f"for example {unchecked[0]}")
    return worst


def recompute(violation, report, sdf):
    entries = report["arrivals"].get((violation["cell"], violation["port"]), [])
    values = [arrival for launch, capture, arrival in entries
              if capture == violation["capture"] and launch in (None, violation["launch"])]
    if not values:
        return None
    slack = hold_slack(violation["cell"], violation["port"], min(values), sdf)
    return None if slack is None else slack + violation["clock_to_clock"]


# crossing report and the list of crossings

def glob_pattern(text):
    return re.compile("(?:.*\\.)?" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def read_list_table(lines, caption):
    start = None
    for index, line in enumerate(lines):
        if line.strip() == f".. list-table:: {caption}":
            start = index
    if start is None:
        return None
    rows = []
    cell = None
    for line in lines[start + 1:]:
        if line.strip() and not line.startswith(" "):
            break
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped and rows and not stripped.startswith(":"):
            rows[-1][-1] += " " + stripped
    return rows


def patterns_of(text):
    found = []
    for literal in re.findall(r"``([^`]+)``", text):
        if " -> " in literal:
            source, destination = literal.split(" -> ")
            found.append((literal, glob_pattern(source.strip()), glob_pattern(destination.strip())))
    return found


def clocks_of(text):
    names = re.findall(r"``([^`]+)``", text)
    if text.strip().startswith("pins"):
        names.insert(0, "pins")
    return names


def read_clock_names(lines, problems):
    # clock of the plan -> patterns of its net names in the crossing report
    table = read_list_table(lines, "Clock names in the crossing report")
    if table is None:
        problems.append("the crossing list lacks the Clock names in the crossing report table")
        return []
    names = []
    for row in table[1:]:
        clocks = clocks_of(row[0])
        patterns = re.findall(r"``([^`]+)``", row[1]) if len(row) > 1 else []
        if len(clocks) != 1 or not patterns:
            problems.append(f"clock name row without one clock and its report names: {' / '.join(row)}")
            continue
        for pattern in patterns:
            expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
            names.append((expression, clocks[0]))
    return names


def read_crossing_list(path, problems):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"cannot read the crossing list: {error}")
        return None
    listed = read_list_table(lines, "Clock crossings")
    allowed = read_list_table(lines, "Logic in front of a synchronizer") or [["Report rows", "Proof"]]
    if listed is None:
        problems.append(f"{path} lacks the Clock crossings table")
        return None
    header = listed[0]
    if not {"From", "To", "Report rows"} <= set(header):
        problems.append(f"{path}: the Clock crossings table needs From, To and Report rows columns")
        return None
    clock_names = read_clock_names(lines, problems)
    known = {clock for _, clock in clock_names}
    entries = []
    for row in listed[1:]:
        cells = dict(zip(header, row))
        text = cells.get("Report rows", "")
        found = patterns_of(text)
        if not found and not text.startswith("none,"):
            problems.append(f"listed crossing without a report pattern: {' / '.join(row[:3])}")
        if not found:
            continue

        # every From clock with every To clock
        sources, destinations = clocks_of(cells.get("From", "")), clocks_of(cells.get("To", ""))
        pairs = {(source, destination) for source in sources for destination in destinations}
        unknown = [clock for clock in sources + destinations if clock not in known]
        if not pairs or unknown:
            problems.append(f"listed crossing without a named clock pair: {' / '.join(row[:3])}")
        for literal, source, destination in found:
            entries.append((literal, source, destination, pairs))
    logic = []
    for row in allowed[1:]:
        found = patterns_of(row[0])
        if not found or len(row) < 2 or not row[1].strip():
            problems.append(f"logic in front of a synchronizer listed without pattern or proof: {row[0]}")
        logic.extend(found)
    return {"entries": entries, "logic": logic, "clock_names": clock_names}


def read_crossings(path, problems):
    rows = []
    if not os.path.exists(path):
        problems.append("no crossing report")
        return rows
    lines = open(path).read().splitlines()
    summary = [line for line in lines if line.startswith("# crossings ")]
    if not lines or not lines[0].startswith("# from_clock"):
        problems.append("crossing report has no header")
    if len(summary) != 1:
        problems.append("crossing report has no summary line")
    for line in lines:
        if line.startswith("# unmodelled"):
            problems.append(f"crossing report: {line[2:]}")
        if line.startswith("#"):
            continue
        fields = line.split()
        try:
            source_clock, clock, kind, delay, bound, verdict, source, destination, cells, first = fields
            row = {"from": source_clock, "to": clock, "kind": kind, "delay": float(delay),
                   "bound": None if bound == "-" else float(bound), "verdict": verdict,
                   "source": source, "destination": destination, "cells": int(cells), "first": first}
        except ValueError:
            problems.append(f"unparsed crossing line: {line}")
            continue
        rows.append(row)
    if len(summary) == 1:
        count = int(summary[0].split()[2])
        if count != len(rows):
            problems.append(f"crossing report lists {len(rows)} rows but its summary says {count}")
    for row in rows:
        if row["verdict"] not in ("met", "unbounded"):
            problems.append(f"crossing {clock_name(row['from'])} to {clock_name(row['to'])} "
                            f"{row['source']} -> {row['destination']}: {row['delay']:.3f} ns, {row['verdict']}")
    return rows


def plan_clock(net, clock_names):
    name = "pin" if net == "pin" else clock_name(net)
    for expression, clock in clock_names:
        if expression.match(name):
            return clock
    return None


def check_crossings(rows, crossing_list, problems):
    used = {literal: 0 for literal, _, _, _ in crossing_list["entries"]}
    unlisted = []
    wrong_clocks = []
    unnamed = set()
    for row in rows:
        pair = (plan_clock(row["from"], crossing_list["clock_names"]),
                plan_clock(row["to"], crossing_list["clock_names"]))
        for net, clock in zip((row["from"], row["to"]), pair):
            if clock is None:
                unnamed.add(clock_name(net))
        cell_matches = [(literal, pairs) for literal, source, destination, pairs in crossing_list["entries"]
                        if source.match(row["source"]) and destination.match(row["destination"])]
        matches = [literal for literal, pairs in cell_matches if pair in pairs]
        for literal in matches:
            used[literal] += 1
        if cell_matches and not matches:
            wrong_clocks.append((row, cell_matches[0]))
        elif not matches:
            unlisted.append(row)
        if row["kind"] == "sync" and row["cells"] > 0:
            if not any(source.match(row["source"]) and destination.match(row["destination"])
                       for _, source, destination in crossing_list["logic"]):
                problems.append(f"logic in front of a synchronizer: {row['source']} -> {row['destination']} "
                                f"through {row['cells']} cells from {row['first']}")
    for name in sorted(unnamed):
        problems.append(f"clock {name} of the crossing report has no name in the crossing list")
    for row, (literal, pairs) in wrong_clocks[:20]:
        listed = ", ".join(f"{source} to {destination}" for source, destination in sorted(pairs))
        problems.append(f"crossing on the wrong clocks: {clock_name(row['from'])} to {clock_name(row['to'])} "
                        f"{row['source']} -> {row['destination']} matches {literal}, listed for {listed}")
    if len(wrong_clocks) > 20:
        problems.append(f"{len(wrong_clocks) - 20} more crossings on the wrong clocks")
    # CROSSING_LIST_ROWS limits the rows printed, and every unlisted crossing fails
    shown = unlisted[:max(0, int(os.environ.get("CROSSING_LIST_ROWS", "20")))]
    for row in shown:
        problems.append(f"crossing not in the list: {clock_name(row['from'])} to {clock_name(row['to'])} "
                        f"{row['kind']} {row['source']} -> {row['destination']}")
    if len(unlisted) > len(shown):
        problems.append(f"{len(unlisted) - len(shown)} {'more ' if shown else ''}crossings not in the list")
    for literal, count in used.items():
        if count == 0:
            problems.append(f"listed crossing has no report rows: {literal}")


# one run

def read_run(folder, periods, crossing_list):
    problems = []
    result = {"clocks": {}, "hold": {}, "crossings": []}
    log_path = os.path.join(folder, "nextpnr.log")
    if not os.path.exists(log_path):
        return result, ["missing nextpnr.log"]
    log = read_log(log_path, problems)

    # clocks from the report, checked against the log
    report = read_report(os.path.join(folder, "report.json"), problems)
    if report is not None:
        for net, entry in report["fmax"].items():
            achieved, target = float(entry["achieved"]), float(entry["constraint"])
            result["clocks"][net] = (achieved, target)
            logged = log["fmax"].get(net)
            if logged is None or abs(logged[0] - achieved) > 0.01:
                problems.append(f"clock {clock_name(net)}: report.json and the log disagree")
        for net in log["fmax"]:
            if net not in report["fmax"]:
                problems.append(f"clock {clock_name(net)} is in the log but not in report.json")
    for net, (achieved, target) in result["clocks"].items():
        if not any(key in net for key, _ in periods):
            problems.append(f"unknown clock {clock_name(net)}, not in the period table of flow/post_route.py")
        if achieved < target:
            problems.append(f"clock {clock_name(net)} reaches {achieved:.2f} MHz against {target:.2f} MHz")
    if not result["clocks"] and report is not None:
        problems.append("no clock figures in report.json")

    # hold, from nextpnr's own figures
    if log["related"]:
        problems.append(f"{len(log['related'])} paths between related clocks, whose clock-to-clock delay "
                        f"nextpnr 0.11.1 applies with the wrong sign")
    if log["hold_count"]:
        problems.append(f"{log['hold_count']} hold violations")
    sdf = read_sdf(os.path.join(folder, "timing.sdf"), problems)
    if report is not None and sdf is not None:
        result["hold"] = worst_hold(report, sdf, problems)
        for violation in log["violations"]:
            figure = recompute(violation, report, sdf)
            line = (f"hold violation {violation['launch']} -> {violation['capture']} at "
                    f"{violation['cell']}.{violation['port']}: {violation['slack']:.2f} ns")
            if figure is None or abs(figure - violation["slack"]) > MATCH_TOLERANCE:
                problems.append(f"{line}, recomputed {figure}, the figures disagree")
            else:
                problems.append(f"{line}, recomputed {figure:.3f} ns")
        for clock, (slack, endpoint) in result["hold"].items():
            listed = [v for v in log["violations"] if event_clock(v["capture"]) == clock
                      and event_clock(v["launch"]) == clock]
            if slack < 0 and not listed and log["hold_count"] < 10:
                problems.append(f"clock {clock_name(clock)}: hold slack {slack:.3f} ns at {endpoint} "
                                f"but nextpnr lists no violation")
    else:
        problems.append("hold slack could not be computed")

    # crossings against the list
    rows = read_crossings(os.path.join(folder, "crossings.txt"), problems)
    result["crossings"] = rows
    if crossing_list is not None:
        check_crossings(rows, crossing_list, problems)
    return result, problems


def print_run(folder, result, problems):
    print(f"timing: {folder}")
    for net in sorted(result["clocks"]):
        achieved, target = result["clocks"][net]
        state = "met" if achieved >= target else "MISSED"
        print(f"  {clock_name(net):28s} {achieved:8.2f} MHz  target {target:7.2f} MHz  {state}")
    for clock in sorted(result["hold"]):
        slack, endpoint = result["hold"][clock]
        print(f"  hold {clock_name(clock):23s} worst slack {slack:7.3f} ns at {endpoint}")
    pairs = {}
    for row in result["crossings"]:
        key = (clock_name(row["from"]), clock_name(row["to"]))
        count, longest, bound = pairs.get(key, (0, None, None))
        if row["bound"] is not None:
            longest = max(longest or 0.0, row["delay"])
            bound = row["bound"]
        pairs[key] = (count + 1, longest, bound)
    for (source, destination), (count, longest, bound) in sorted(pairs.items()):
        measured = f"longest {longest:.3f} ns against {bound:.2f} ns" if bound else "none bounded"
        print(f"  crossing {source} -> {destination}: {count} rows, {measured}")
    for problem in problems:
        print(f"  fail: {problem}")


def main():
    parser = argparse.ArgumentParser(description="Timing and crossing summary of place and route runs")
    parser.add_argument("folders", nargs="+", metavar="RUN_FOLDER")
    parser.add_argument("--crossing-list", default=os.path.join(ROOT, "doc", "clocks_resets.rst"))
    arguments = parser.parse_args()

    periods = read_periods()
    list_problems = []
    crossing_list = read_crossing_list(arguments.crossing_list, list_problems)
    verdicts = []
    for folder in arguments.folders:
        result, problems = read_run(folder, periods, crossing_list)
        problems = list_problems + problems
        print_run(folder, result, problems)
        verdicts.append(not problems)

    if len(verdicts) == 1:
        ok = verdicts[0]
    else:
        ok = verdicts[0] and any(verdicts[1:])
    print(f"timing: {sum(verdicts)} of {len(verdicts)} runs meet every check")
    print(f"{1 if ok else 0} passed, {0 if ok else 1} failed")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
