#!/usr/bin/env python3
# USB bridge timing of place and route runs

import argparse
import json
import os
import re
import sys

from timing_report import read_list_table, split_pin, unescape

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FIGURES = {
    "period": "``usb_clk`` period",
    "bridge_output": "bridge output valid after its clock edge (assumed)",
    "bridge_setup": "bridge input setup (assumed)",
    "bridge_hold": "bridge input hold (assumed)",
    "flight": "board flight, each way (assumed)",
    "input_buffer": "ECP5 input buffer at LVCMOS33, pin to fabric (assumed)",
    "output_buffer": "ECP5 output buffer at LVCMOS33, data or enable to pin (assumed)",
    "clock_network": "DCC and primary clock network to a slice (assumed)",
}
CAPTION = "USB bridge figures"
VALUE = re.compile(r"^(-?\d+(?:\.\d+)?)(?: to (-?\d+(?:\.\d+)?))?$")

CLOCK = "usb_clk"
OUTPUTS = ["usb_rd_n", "usb_wr_n", "usb_oe_n"] + [f"usb_data[{bit}]" for bit in range(8)]
ENABLES = [f"usb_data[{bit}]" for bit in range(8)]
INPUTS = ["usb_rxf_n", "usb_txe_n"] + [f"usb_data[{bit}]" for bit in range(8)]
PAD = "{}$tr_io"
MATCH_TOLERANCE = 0.015

NUMBER = r"(-?\d+(?:\.\d+)?)"
TRIPLE = rf"\({NUMBER}:{NUMBER}:{NUMBER}\)"
SDF_INTERCONNECT = re.compile(rf"^\s*\(INTERCONNECT (\S+) (\S+) {TRIPLE}(?: {TRIPLE})?\)\s*$")
SDF_IOPATH = re.compile(rf"^\s*\(IOPATH (\S+) (\S+) {TRIPLE}(?: {TRIPLE})?\)\s*$")
SDF_SETUPHOLD = re.compile(rf"^\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                           rf"{TRIPLE} {TRIPLE}\)\s*$")
SDF_CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)\s*$')
SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE ?(.*)\)\s*$")


def span(values):
    # min and max in ns of one or two SDF triples in ps
    numbers = [float(value) for value in values if value is not None]
    return min(numbers) / 1000.0, max(numbers) / 1000.0


def add(*spans):
    return sum(low for low, _ in spans), sum(high for _, high in spans)


# budget figures

def read_figures(path, problems):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"cannot read the budget: {error}")
        return None
    table = read_list_table(lines, CAPTION)
    if table is None:
        problems.append(f"{path} lacks the {CAPTION} table")
        return None
    by_label = {row[0]: row[1] if len(row) > 1 else "" for row in table[1:]}
    figures = {}
    for key, label in FIGURES.items():
        text = by_label.get(label)
        if text is None:
            problems.append(f"budget figure missing: {label}")
            continue
        match = VALUE.match(text.replace(" ns", "").strip())
        if not match:
            problems.append(f"unparsed budget figure: {label}: {text}")
            continue
        low = float(match.group(1))
        high = float(match.group(2)) if match.group(2) else low
        if high < low:
            problems.append(f"budget figure runs backwards: {label}: {text}")
            continue
        figures[key] = (low, high)
    return figures if len(figures) == len(FIGURES) else None


# SDF netlist

def read_sdf(path, problems):
    try:
        handle = open(path)
    except OSError as error:
        problems.append(f"cannot read the SDF file: {error}")
        return None
    driver_of = {}    # sink pin -> (driver pin, delay)
    sinks_of = {}     # driver pin -> [(sink pin, delay)]
    arcs_into = {}    # (cell, output) -> [(input, delay)]
    arcs_from = {}    # (cell, input) -> [(output, delay)]
    checks = {}       # (cell, data port) -> (edge, clock port, setup, hold)
    cell_type = {}
    kind = None
    instance = None
    unparsed = []
    with handle:
        for line in handle:
            if "(INTERCONNECT" in line:
                match = SDF_INTERCONNECT.match(line)
                if not match:
                    unparsed.append(line.strip())
                    continue
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                delay = span(match.groups()[2:])
                driver_of[sink] = (source, delay)
                sinks_of.setdefault(source, []).append((sink, delay))
            elif "(CELLTYPE" in line:
                match = SDF_CELLTYPE.match(line)
                if not match:
                    unparsed.append(line.strip())
                    continue
                kind = match.group(1)
            elif "(INSTANCE" in line:
                match = SDF_INSTANCE.match(line)
                if not match:
                    unparsed.append(line.strip())
                    continue
                instance = unescape(match.group(1).strip())
                cell_type[instance] = kind
            elif "(IOPATH" in line:
                match = SDF_IOPATH.match(line)
                if not match:
                    unparsed.append(line.strip())
                    continue
                source, sink = match.group(1), match.group(2)
                delay = span(match.groups()[2:])
                arcs_into.setdefault((instance, sink), []).append((source, delay))
                arcs_from.setdefault((instance, source), []).append((sink, delay))
            elif "(SETUPHOLD" in line:
                match = SDF_SETUPHOLD.match(line)
                if not match:
                    unparsed.append(line.strip())
                    continue
                port, edge, clock = match.group(1), match.group(2), match.group(3)
                setup = span(match.groups()[3:6])[1]
                hold = span(match.groups()[6:9])[1]
                previous = checks.get((instance, port))
                if previous is not None:
                    setup, hold = max(setup, previous[2]), max(hold, previous[3])
                checks[(instance, port)] = (edge, clock, setup, hold)
    for line in unparsed[:5]:
        problems.append(f"unparsed SDF line: {line}")
    if len(unparsed) > 5:
        problems.append(f"{len(unparsed) - 5} more unparsed SDF lines")
    if not driver_of or not cell_type:
        problems.append("the SDF file has no interconnect or no cells")
        return None
    return {"driver_of": driver_of, "sinks_of": sinks_of, "arcs_into": arcs_into, "arcs_from": arcs_from,
            "checks": checks, "cell_type": cell_type}


def read_arrivals(path, problems):
    # latest arrival at every endpoint, from nextpnr's detailed timing report
    try:
        report = json.load(open(path))
        arrivals = {}
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                key = (endpoint["cell"], endpoint["port"])
                arrivals[key] = max(arrivals.get(key, 0.0), max(float(value) for value in endpoint["delay"]))
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append(f"cannot read the arrival times of {os.path.basename(path)}: {error}")
        return None
    return arrivals


def compare(arrivals, rows, problems):
    # the SDF walk must give nextpnr's own arrival at every bridge pin and capture pin
    latest = {}
    for row in rows:
        key = (PAD.format(row["port"]), row["pin"]) if row["direction"] == "out" else (row["flop"], row["pin"])
        latest[key] = max(latest.get(key, 0.0), row["routed"][1])
    for (cell, port), delay in sorted(latest.items()):
        reported = arrivals.get((cell, port))
        if reported is None:
            problems.append(f"report.json has no arrival at {cell}.{port}")
        elif abs(reported - delay) > MATCH_TOLERANCE:
            problems.append(f"report.json and the SDF file disagree at {cell}.{port}: "
                            f"{reported:.3f} against {delay:.3f} ns")


def flop_edge(sdf, cell):
    edges = {edge for (name, _), (edge, clock, _, _) in sdf["checks"].items() if name == cell and clock == "CLK"}
    return edges.pop() if len(edges) == 1 else None


# paths

def clock_tree(sdf, pad):
    # walk from the clock pad through DCCs to every flip-flop clock pin
    reached = {}
    stack = [((pad, "O"), (0.0, 0.0), False)]
    while stack:
        pin, delay, buffered = stack.pop()
        for sink, wire in sdf["sinks_of"].get(pin, []):
            total = add(delay, wire)
            cell, port = sink
            kind = sdf["cell_type"].get(cell)
            if kind == "TRELLIS_FF" and port == "CLK":
                previous = reached.get(cell)
                if previous is None:
                    reached[cell] = (total, buffered)
                else:
                    low = min(previous[0][0], total[0])
                    high = max(previous[0][1], total[1])
                    reached[cell] = ((low, high), previous[1] or buffered)
            elif kind == "DCCA":
                for output, arc in sdf["arcs_from"].get(sink, []):
                    stack.append(((cell, output), add(total, arc), True))
    return reached


def launches(sdf, pin, problems, seen=None):
    # every flip-flop that drives the pin, with its clock to Q and routing
    seen = seen or set()
    if pin in seen:
        problems.append(f"combinational loop through {pin[0]}.{pin[1]}")
        return {}
    seen = seen | {pin}
    entry = sdf["driver_of"].get(pin)
    if entry is None:
        return {}
    (cell, port), wire = entry
    kind = sdf["cell_type"].get(cell)
    found = {}
    if kind == "TRELLIS_FF":
        clock_to_q = [delay for source, delay in sdf["arcs_into"].get((cell, port), []) if source == "CLK"]
        if not clock_to_q:
            problems.append(f"no clock to Q figure for {cell}")
            return {}
        found[cell] = add(clock_to_q[0], wire)
    elif kind == "TRELLIS_COMB":
        for source, arc in sdf["arcs_into"].get((cell, port), []):
            for flop, delay in launches(sdf, (cell, source), problems, seen).items():
                total = add(delay, arc, wire)
                previous = found.get(flop, total)
                found[flop] = (min(previous[0], total[0]), max(previous[1], total[1]))
    else:
        problems.append(f"{pin[0]}.{pin[1]} is driven from a {kind} cell, {cell}.{port}, "
                        f"which the check does not model")
    return found


def captures(sdf, pin, problems, delay=(0.0, 0.0), found=None):
    # every flip-flop data pin that the pad output reaches, with its routing
    found = {} if found is None else found
    for sink, wire in sdf["sinks_of"].get(pin, []):
        total = add(delay, wire)
        cell, port = sink
        kind = sdf["cell_type"].get(cell)
        if kind == "TRELLIS_FF":
            previous = found.get(sink, total)
            found[sink] = (min(previous[0], total[0]), max(previous[1], total[1]))
        elif kind == "TRELLIS_COMB":
            for output, arc in sdf["arcs_from"].get(sink, []):
                captures(sdf, (cell, output), problems, add(total, arc), found)
        else:
            problems.append(f"{pin[0]}.{pin[1]} reaches a {kind} cell, {cell}.{port}, which the check does not model")
    return found


# one run

def read_run(folder, figures):
    problems = []
    rows = []
    sdf = read_sdf(os.path.join(folder, "timing.sdf"), problems)
    if sdf is None or figures is None:
        return None, rows, problems
    period = figures["period"][0]
    flight = figures["flight"]
    output_buffer = figures["output_buffer"]
    input_buffer = figures["input_buffer"]

    # insertion delay of every flip-flop on the bridge clock
    pad = PAD.format(CLOCK)
    if sdf["cell_type"].get(pad) != "TRELLIS_IO":
        problems.append(f"no pad cell {pad} in the SDF file")
        return None, rows, problems
    tree = clock_tree(sdf, pad)
    if not tree:
        problems.append(f"{CLOCK} reaches no flip-flop clock pin")

    def insertion(flop):
        entry = tree.get(flop)
        if entry is None:
            problems.append(f"{flop} is not clocked from the {CLOCK} pad")
            return None
        routed, buffered = entry
        network = figures["clock_network"] if buffered else (0.0, 0.0)
        return routed, add(input_buffer, routed, network)

    # outputs and enables, launched by the bridge
    for port, pin in [(port, "I") for port in OUTPUTS] + [(port, "T") for port in ENABLES]:
        cell = PAD.format(port)
        if sdf["cell_type"].get(cell) != "TRELLIS_IO":
            problems.append(f"no pad cell {cell} in the SDF file")
            continue
        flops = launches(sdf, (cell, pin), problems)
        if not flops:
            problems.append(f"{port} {'enable' if pin == 'T' else 'output'} is driven by no flip-flop")
        for flop, routed in sorted(flops.items()):
            clock = insertion(flop)
            edge = flop_edge(sdf, flop)
            if clock is None or edge is None:
                if edge is None:
                    problems.append(f"no clock edge for {flop}")
                continue
            launch = 0.0 if edge == "posedge" else period / 2
            path = add(routed, output_buffer)
            setup = period - figures["bridge_setup"][1] - 2 * flight[1] - launch - clock[1][1] - path[1]
            hold = launch + 2 * flight[0] + clock[1][0] + path[0] - figures["bridge_hold"][1]
            rows.append({"direction": "out", "port": port, "pin": pin, "flop": flop, "edge": edge,
                         "clock_routed": clock[0], "clock": clock[1], "routed": routed, "path": path,
                         "setup": setup, "hold": hold})

    # inputs, captured from the bridge
    for port in INPUTS:
        cell = PAD.format(port)
        if sdf["cell_type"].get(cell) != "TRELLIS_IO":
            problems.append(f"no pad cell {cell} in the SDF file")
            continue
        reached = captures(sdf, (cell, "O"), problems)
        if not reached:
            problems.append(f"{port} is captured by no flip-flop")
        for (flop, data), routed in sorted(reached.items()):
            check = sdf["checks"].get((flop, data))
            clock = insertion(flop)
            if check is None:
                problems.append(f"no setup and hold figure for {flop}.{data}")
                continue
            if clock is None:
                continue
            edge, _, setup_time, hold_time = check
            capture = period / 2 if edge == "negedge" else period
            path = add(input_buffer, routed)
            output = figures["bridge_output"]
            setup = capture + flight[0] + clock[1][0] - output[1] - flight[1] - path[1] - setup_time
            hold = period + output[0] + flight[0] - capture - flight[1] - clock[1][1] + path[0] - hold_time
            rows.append({"direction": "in", "port": port, "pin": data, "flop": flop, "edge": edge,
                         "clock_routed": clock[0], "clock": clock[1], "routed": routed, "path": path,
                         "setup": setup, "hold": hold})

    # cross-check against the timing report
    arrivals = read_arrivals(os.path.join(folder, "report.json"), problems)
    if arrivals is not None:
        compare(arrivals, rows, problems)
    return sdf, rows, problems


CONDITIONS = [
    ("setup toward the bridge", "out", "setup"),
    ("hold toward the bridge", "out", "hold"),
    ("bridge outputs, setup at the capture edge", "in", "setup"),
    ("bridge outputs, hold at the capture edge", "in", "hold"),
]


def judge(rows, problems):
    worst = {}
    for name, direction, key in CONDITIONS:
        chosen = [row for row in rows if row["direction"] == direction]
        if not chosen:
            problems.append(f"no path for {name}")
            continue
        row = min(chosen, key=lambda item: item[key])
        worst[name] = (row[key], row)
        if row[key] < 0:
            problems.append(f"{name} misses by {-row[key]:.3f} ns at {row['port']} "
                            f"({'from' if direction == 'out' else 'into'} {row['flop']})")
    rising = [row for row in rows if row["direction"] == "in" and row["edge"] == "posedge"]
    for row in rising[:5]:
        problems.append(f"{row['port']} is captured on the rising edge of {CLOCK} by {row['flop']}")
    if len(rising) > 5:
        problems.append(f"{len(rising) - 5} more inputs captured on the rising edge")
    return worst


def extent(rows, key, side):
    values = [row[key][side] for row in rows]
    return (min if side == 0 else max)(values) if values else float("nan")


def print_run(folder, rows, worst, problems, listing):
    print(f"bridge: {folder}")
    groups = (("out", "D to", "launch flip-flops", "Q of", "output paths"),
              ("in", "D to", "capture flip-flops", "I of", "input paths"))
    for direction, clock_label, flops, path_label, paths in groups:
        chosen = [row for row in rows if row["direction"] == direction]
        if not chosen:
            continue
        count = len({row["flop"] for row in chosen})
        print(f"  {clock_label} {count} {flops}: {extent(chosen, 'clock_routed', 0):.3f} to "
              f"{extent(chosen, 'clock_routed', 1):.3f} ns routed, {extent(chosen, 'clock', 0):.3f} to "
              f"{extent(chosen, 'clock', 1):.3f} ns with the assumed figures")
        print(f"  {path_label} {len(chosen)} {paths}: {extent(chosen, 'routed', 0):.3f} to "
              f"{extent(chosen, 'routed', 1):.3f} ns routed, {extent(chosen, 'path', 0):.3f} to "
              f"{extent(chosen, 'path', 1):.3f} ns with the assumed figures")
    for name, _, _ in CONDITIONS:
        if name in worst:
            margin, row = worst[name]
            state = "met" if margin >= 0 else "MISSED"
            print(f"  {name:42s} margin {margin:7.3f} ns at {row['port']} {row['pin']}  {state}")
    if listing:
        for row in rows:
            print(f"  path {row['direction']} {row['port']}.{row['pin']} {row['flop']} {row['edge']} "
                  f"D {row['clock'][0]:.3f} {row['clock'][1]:.3f} path {row['path'][0]:.3f} {row['path'][1]:.3f} "
                  f"setup {row['setup']:.3f} hold {row['hold']:.3f}")
    for problem in problems:
        print(f"  fail: {problem}")


def main():
    parser = argparse.ArgumentParser(description="USB bridge timing of place and route runs")
    parser.add_argument("folders", nargs="+", metavar="RUN_FOLDER")
    parser.add_argument("--budget", default=os.path.join(ROOT, "doc", "budgets.rst"))
    parser.add_argument("--paths", action="store_true", help="print every path")
    arguments = parser.parse_args()

    budget_problems = []
    figures = read_figures(arguments.budget, budget_problems)
    verdicts = []
    for folder in arguments.folders:
        print(f"bridge: reading {folder}", flush=True)
        sdf, rows, problems = read_run(folder, figures)
        problems = budget_problems + problems
        worst = judge(rows, problems) if sdf is not None else {}
        print_run(folder, rows, worst, problems, arguments.paths)
        verdicts.append(not problems)

    # the committed seed first, and at least one other, as for the clocks
    ok = verdicts[0] if len(verdicts) == 1 else verdicts[0] and any(verdicts[1:])
    print(f"bridge: {sum(verdicts)} of {len(verdicts)} runs meet the budget")
    print(f"{1 if ok else 0} passed, {0 if ok else 1} failed")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
