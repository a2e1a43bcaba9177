#!/usr/bin/env python3
# Self-test of the place and route checks

import ast
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BUILD = os.path.join(os.path.abspath(os.environ.get("BUILD", os.path.join(ROOT, "build"))), "flow-test")
NEXTPNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8"]
REPORT = [sys.executable, os.path.join(ROOT, "scripts", "timing_report.py")]
BRIDGE = [sys.executable, os.path.join(ROOT, "scripts", "bridge_timing.py")]
TIME_LIMIT = 120
KEPT = {"crossing_top": ["crossing_bridge"]}

results = []


def step(message):
    print(f"flow: {message}", flush=True)


def record(name, ok, detail=""):
    results.append(ok)
    print(f"flow: case {name} {'passed' if ok else 'FAILED'}{': ' + detail if detail else ''}", flush=True)


def run(command, **options):
    return subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT, **options)


def place_and_route(name, design, top, lpf, define=None):
    folder = os.path.join(BUILD, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    netlist = os.path.join(folder, "synth.json")
    registers = os.path.join(folder, "registers.txt")
    step(f"{name}: synthesis of {os.path.basename(design)}{' with ' + define if define else ''}")
    cells = os.path.join(ROOT, "flow", "ecp5_io_cells.sv")
    read = f"read_verilog -lib {cells}; read_verilog {'-D' + define + ' ' if define else ''}{design}"

    # list the registers, and keep the bridge apart during synthesis, as flow/synth.tcl does
    storage = "t:$*dff* t:$*dlatch* %u"
    listing = f"hierarchy -top {top}; proc; flatten; tee -q -o {registers} select -list {storage} %co:+[Q] {storage} %d"
    kept = f"setattr -mod -set keep_hierarchy 1 {' '.join(KEPT[top])}; " if KEPT.get(top) else ""
    mapping = (f"hierarchy -top {top}; {kept}synth_ecp5 -top {top}; setattr -mod -unset keep_hierarchy *; "
               f"flatten; opt_clean; write_json {netlist}")
    for script in (listing, mapping):
        synthesis = run(["yosys", "-q", "-p", f"{read}; {script}"])
        if synthesis.returncode != 0:
            raise RuntimeError(f"yosys failed on {design}: {synthesis.stderr[-2000:]}")
    step(f"{name}: place and route")
    environment = dict(os.environ, CROSSINGS_REPORT=os.path.join(folder, "crossings.txt"),
                       REGISTER_LIST=registers)
    command = NEXTPNR + ["--json", netlist, "--lpf", lpf, "--seed", "1",
                         "--post-route", os.path.join(ROOT, "flow", "post_route.py"),
                         "--report", os.path.join(folder, "report.json"), "--detailed-timing-report",
                         "--sdf", os.path.join(folder, "timing.sdf"),
                         "--textcfg", os.path.join(folder, "top.config"),
                         "--log", os.path.join(folder, "nextpnr.log")]
    routing = run(command, env=environment)
    log = open(os.path.join(folder, "nextpnr.log")).read()
    if "Info: Program finished normally." not in log:
        raise RuntimeError(f"nextpnr did not finish on {design}: {routing.stderr[-2000:]}")
    return folder


def summary(folders, crossing_list, environment=None):
    folders = folders if isinstance(folders, list) else [folders]
    outcome = run(REPORT + ["--crossing-list", crossing_list] + folders,
                  env=dict(os.environ, **(environment or {})))
    return outcome.returncode, outcome.stdout + outcome.stderr


def expect(name, folders, crossing_list, passes, needles=(), environment=None):
    code, text = summary(folders, crossing_list, environment)
    missing = [needle for needle in needles if needle not in text]
    ok = (code == 0) == passes and not missing and "Traceback" not in text
    detail = ""
    if not ok:
        detail = f"exit {code}, missing {missing}\n{text}"
    record(name, ok, detail)
    return text


def expect_bridge(name, folder, budget, passes, needles=()):
    outcome = run(BRIDGE + ["--budget", budget, folder])
    text = outcome.stdout + outcome.stderr
    missing = [needle for needle in needles if needle not in text]
    ok = (outcome.returncode == 0) == passes and not missing and "Traceback" not in text
    record(name, ok, f"exit {outcome.returncode}, missing {missing}\n{text}" if not ok else "")
    return text


def trellis_pio(kind):
    # I/O buffer arcs of speed grade 8 from the Project Trellis database that ecppack uses
    tool = shutil.which("ecppack")
    if tool is None:
        return None
    prefix = os.path.dirname(os.path.dirname(os.path.realpath(tool)))
    path = os.path.join(prefix, "share", "trellis", "database", "ECP5", "timing", "speed_8", "cells.json")
    try:
        cells = json.load(open(path))
    except (OSError, ValueError):
        return None
    arcs = {}
    for entry in cells.get(f"PIO:IOTYPE={kind}", []):
        if entry.get("type") == "IOPath":
            values = entry["rising"] + entry["falling"]
            arcs[(entry["from_pin"], entry["to_pin"])] = (min(values) / 1000.0, max(values) / 1000.0)
    return arcs


def broken_copy(source, name, change):
    folder = os.path.join(BUILD, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, folder)
    change(folder)
    return folder


def edit(path, function):
    text = open(path).read()
    open(path, "w").write(function(text))


def check_cell_bounds(folder):
    # every arc that nextpnr writes must stay under the bound post_route.py uses
    source = open(os.path.join(ROOT, "flow", "post_route.py")).read()
    tables = {}
    for node in ast.parse(source).body:
        if isinstance(node, ast.Assign) and getattr(node.targets[0], "id", "") in ("LAUNCH_DELAY", "LOGIC_DELAY"):
            tables[node.targets[0].id] = ast.literal_eval(node.value)
    text = open(os.path.join(folder, "timing.sdf")).read()
    problems = []
    checked = 0
    for block in text.split("(CELL\n")[1:]:
        cell_type = re.search(r'CELLTYPE "([^"]+)"', block).group(1)
        for start, end, triple in re.findall(r"\(IOPATH (\S+) (\S+) \(([\d.:]+)\)", block):
            worst = float(triple.split(":")[-1]) / 1000.0
            if cell_type in ("DCCA", "TRELLIS_RAMW"):
                bound = 0.05
            elif cell_type == "TRELLIS_COMB":
                bound = tables["LOGIC_DELAY"].get((start, end))
            elif cell_type == "DP16KD":
                bound = tables["LAUNCH_DELAY"].get((cell_type, end[:2]))
            else:
                bound = tables["LAUNCH_DELAY"].get((cell_type, end.rstrip("0123456789")))
            checked += 1
            if bound is None or worst > bound:
                problems.append(f"{cell_type} {start} -> {end}: {worst:.3f} ns against {bound}")
    return checked, sorted(set(problems))


def main():
    started = time.time()
    os.makedirs(BUILD, exist_ok=True)
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            record(f"tool {tool}", False, "not on PATH")
            print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
            sys.exit(1)

    crossing_design = os.path.join(HERE, "crossing_top.v")
    crossing_lpf = os.path.join(HERE, "crossing_top.lpf")
    crossing_list = os.path.join(HERE, "crossing_list.rst")
    hold_design = os.path.join(HERE, "hold_top.v")
    hold_lpf = os.path.join(HERE, "hold_top.lpf")
    hold_list = os.path.join(HERE, "hold_list.rst")
    bridge_design = os.path.join(HERE, "bridge_top.v")
    bridge_lpf = os.path.join(HERE, "bridge_top.lpf")
    bridge_budget = os.path.join(HERE, "bridge_budget.rst")
    project_budget = os.path.join(ROOT, "doc", "budgets.rst")
    try:
        good = place_and_route("good", crossing_design, "crossing_top", crossing_lpf)
        bad = place_and_route("bad_crossing", crossing_design, "crossing_top", crossing_lpf, "BAD_CROSSING")
        bridge = place_and_route("bad_bridge", crossing_design, "crossing_top", crossing_lpf, "BAD_BRIDGE")
        hold = place_and_route("hold_plant", hold_design, "hold_top", hold_lpf)
        late = place_and_route("hold_late_capture", hold_design, "hold_top", hold_lpf, "LATE_CAPTURE")
        usb = place_and_route("bridge", bridge_design, "bridge_top", bridge_lpf)
        rising = place_and_route("bridge_rising", bridge_design, "bridge_top", bridge_lpf, "RISING_CAPTURE")
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        record("place and route of the test designs", False, str(error))
        print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
        sys.exit(1)

    # the good design passes, with a hold figure per clock
    text = expect("good design passes", good, crossing_list, True,
                  ["hold clk_core ", "hold clk_tx ", "1 passed, 0 failed"])
    kinds = {line.split()[2] for line in open(os.path.join(good, "crossings.txt")) if not line.startswith("#")}
    record("crossing kinds seen", {"sync", "data", "ram", "reset"} <= kinds, f"kinds {sorted(kinds)}")
    rows = [line.split() for line in open(os.path.join(good, "crossings.txt")) if not line.startswith("#")]
    wanted = {
        "block RAM input on the other port's clock": lambda row: row[2] == "data" and row[7] == "block_cells.0.0",
        "block RAM output into another clock": lambda row: row[2] == "data" and row[6] == "block_cells.0.0",
        "block RAM on two clocks": lambda row: row[2] == "ram" and row[6] == "block_cells.0.0",
        "distributed RAM read into another clock": lambda row: row[2] == "ram" and "DPRAM" in row[6],
        "input DDR register into another clock": lambda row: row[6] == "ddr_in$tr_io$IOL",
        "output DDR register from another clock": lambda row: row[7] == "ddr_out$tr_io$IOL",
        "input register into another clock": lambda row: row[6] == "single_in$tr_io$IOL",
        "output register from another clock": lambda row: row[7] == "single_out$tr_io$IOL",
    }
    for name, test in wanted.items():
        record(f"row for {name}", any(test(row) for row in rows))
    named = {field for row in rows for field in row[6:8]}
    record("flip-flops named after their registers",
           {"trace.bridge.command_code[0]", "reset_a_chain[1]", "gray_a[0]"} <= named,
           f"{len(named)} names")
    deep = [row for row in rows if int(row[8]) > 3]
    record("paths through more than three cells measured to their end", bool(deep), f"{len(deep)} rows")
    checked, problems = check_cell_bounds(good)
    record("cell delay bounds cover the SDF arcs", checked > 0 and not problems,
           f"{checked} arcs checked" + ("; " + "; ".join(problems) if problems else ""))

    # planted faults in the design
    expect("logic in front of a synchronizer fails", bad, crossing_list, False,
           ["logic in front of a synchronizer: ", "0 passed, 1 failed"])
    expect("unsynchronized bridge output into trace capture fails", bridge, crossing_list, False,
           ["crossing not in the list: clk_tx to clk_core data trace.bridge.command_last[",
            "0 passed, 1 failed"])
    text = expect("planted hold violation fails", hold, hold_list, False,
                  ["1 hold violations", "recomputed", "0 passed, 1 failed"])
    log = open(os.path.join(hold, "nextpnr.log")).read()
    record("nextpnr reports the planted hold violation",
           "1 Hold/min time violations" in log and "the figures disagree" not in text)
    expect("late capture clock fails as related clocks", late, hold_list, False,
           ["paths between related clocks", "0 passed, 1 failed"])
    record("nextpnr 0.11.1 is silent on the late capture clock",
           "Hold/min time violation" not in open(os.path.join(late, "nextpnr.log")).read())

    # broken run folders
    def truncate_log(folder):
        path = os.path.join(folder, "nextpnr.log")
        lines = open(path).read().splitlines()
        cut = max(index for index, line in enumerate(lines) if line.startswith("Info: Routing complete."))
        open(path, "w").write("\n".join(lines[:cut + 3]) + "\n")

    expect("truncated log fails", broken_copy(good, "truncated_log", truncate_log), crossing_list, False,
           ["nextpnr did not finish", "no clock figures after routing"])
    expect("missing report.json fails",
           broken_copy(good, "missing_report", lambda folder: os.remove(os.path.join(folder, "report.json"))),
           crossing_list, False, ["cannot read report.json"])
    expect("missing SDF file fails",
           broken_copy(good, "missing_sdf", lambda folder: os.remove(os.path.join(folder, "timing.sdf"))),
           crossing_list, False, ["cannot read the SDF file", "hold slack could not be computed"])

    def rename_clock(folder):
        for name in ("nextpnr.log", "report.json"):
            edit(os.path.join(folder, name), lambda text: text.replace("clk_tx", "clk_spare"))

    expect("unknown clock name fails", broken_copy(good, "unknown_clock", rename_clock), crossing_list, False,
           ["unknown clock clk_spare"])

    def unparsed_line(folder):
        edit(os.path.join(folder, "nextpnr.log"),
             lambda text: re.sub(r"(Max frequency for clock\s+'[^']+': )([\d.]+)( MHz \(PASS)",
                                 r"\1fast\3", text))

    expect("unparsed clock line fails", broken_copy(good, "unparsed_line", unparsed_line), crossing_list, False,
           ["unparsed clock line"])

    def unfinished(folder):
        path = os.path.join(folder, "nextpnr.log")
        lines = open(path).read().splitlines()
        cut = min(index for index, line in enumerate(lines) if line.startswith("Info: Routing.."))
        open(path, "w").write("\n".join(lines[:cut + 2]) + "\n")
        for name in ("report.json", "timing.sdf", "crossings.txt", "top.config"):
            os.remove(os.path.join(folder, name))

    expect("seed that did not finish fails", broken_copy(good, "unfinished", unfinished), crossing_list, False,
           ["nextpnr did not finish", "routing did not complete", "no crossing report"])

    def cut_crossings(folder):
        edit(os.path.join(folder, "crossings.txt"), lambda text: "\n".join(text.splitlines()[:-1]) + "\n")

    expect("crossing report without summary fails", broken_copy(good, "crossings_cut", cut_crossings),
           crossing_list, False, ["crossing report has no summary line"])

    def swap_toggle_clocks(folder):
        def swap(line):
            fields = line.split(" ")
            if not line.startswith("#") and fields[6].startswith("toggle_a"):
                fields[0], fields[1] = fields[1], fields[0]
            return " ".join(fields)
        edit(os.path.join(folder, "crossings.txt"), lambda text: "\n".join(map(swap, text.splitlines())) + "\n")

    expect("row on the wrong clock pair fails", broken_copy(good, "wrong_clocks", swap_toggle_clocks),
           crossing_list, False, ["crossing on the wrong clocks: clk_core to clk_tx toggle_a",
                                  "listed crossing has no report rows: toggle_a* -> toggle_sync*"])

    # crossing list against the rows
    extra = os.path.join(BUILD, "list_extra.rst")
    edit_text = open(crossing_list).read().replace(
        "     - ``toggle_a* -> toggle_sync*``", "     - ``toggle_a* -> toggle_sync*`` ``spare* -> spare*``")
    open(extra, "w").write(edit_text)
    expect("listed crossing without rows fails", good, extra, False,
           ["listed crossing has no report rows: spare* -> spare*"])
    short = os.path.join(BUILD, "list_short.rst")
    open(short, "w").write(open(crossing_list).read().replace("``toggle_a* -> toggle_sync*``", "none, removed"))
    expect("row without a listed crossing fails", good, short, False,
           ["crossing not in the list: clk_tx to clk_core sync toggle_a"])
    expect("row without a listed crossing fails with no rows printed", good, short, False,
           ["crossings not in the list"], environment={"CROSSING_LIST_ROWS": "0"})

    # USB bridge budget on the test bridge
    expect_bridge("bridge test design meets its figures", usb, bridge_budget, True,
                  ["setup toward the bridge", "hold at the capture edge", "1 passed, 0 failed"])
    text = expect_bridge("bridge test design misses the project's figures", usb, project_budget, False,
                         ["fail: setup toward the bridge misses by", "0 passed, 1 failed"])
    expect_bridge("inputs captured on the rising edge fail", rising, bridge_budget, False,
                  ["is captured on the rising edge of usb_clk", "bridge outputs, hold at the capture edge misses by",
                   "0 passed, 1 failed"])

    def stretch(pattern, extra, endpoint=None):
        def change(folder):
            def longer(match):
                values = [f"{int(value) + extra}" for value in match.group(2).split(":")]
                return f"{match.group(1)}({':'.join(values)})"
            edit(os.path.join(folder, "timing.sdf"),
                 lambda text: re.sub(r"(\(INTERCONNECT " + pattern + r" )\(([\d:]+)\)", longer, text))
            if endpoint is None:
                return
            path = os.path.join(folder, "report.json")
            report = json.load(open(path))
            for net in report["detailed_net_timings"]:
                for entry in net["endpoints"]:
                    if (entry["cell"], entry["port"]) == endpoint:
                        entry["delay"] = [value + extra / 1000.0 for value in entry["delay"]]
            json.dump(report, open(path, "w"))
        return change

    text = expect_bridge("long path to a bridge pin fails", broken_copy(usb, "bridge_long_output",
                         stretch(r"usb_wr_n_TRELLIS_FF_Q/Q usb_wr_n\\\$tr_io/I", 20000, ("usb_wr_n$tr_io", "I"))),
                         bridge_budget, False,
                         ["fail: setup toward the bridge misses by", "at usb_wr_n (from usb_wr_n_TRELLIS_FF_Q)"])
    record("long path fails on the budget alone", "disagree" not in text)
    expect_bridge("long clock insertion fails", broken_copy(usb, "bridge_long_clock",
                  stretch(r"usb_clk\\\$tr_io/O \S+", 18000)), bridge_budget, False,
                  ["fail: setup toward the bridge misses by",
                   "fail: bridge outputs, hold at the capture edge misses by"])
    expect_bridge("SDF file against report.json fails", broken_copy(usb, "bridge_disagree",
                  stretch(r"usb_rd_n_TRELLIS_FF_Q/Q usb_rd_n\\\$tr_io/I", 500)), bridge_budget, False,
                  ["report.json and the SDF file disagree at usb_rd_n$tr_io.I"])
    expect_bridge("missing report.json fails the bridge check",
                  broken_copy(usb, "bridge_no_report", lambda folder: os.remove(os.path.join(folder, "report.json"))),
                  bridge_budget, False, ["cannot read the arrival times of report.json"])
    expect_bridge("missing SDF file fails the bridge check",
                  broken_copy(usb, "bridge_no_sdf", lambda folder: os.remove(os.path.join(folder, "timing.sdf"))),
                  bridge_budget, False, ["cannot read the SDF file", "0 passed, 1 failed"])

    def cut_output(folder):
        edit(os.path.join(folder, "timing.sdf"),
             lambda text: re.sub(r".*\(INTERCONNECT \S+ usb_wr_n\\\$tr_io/I .*\n", "", text))

    expect_bridge("bridge pin without its flip-flop fails", broken_copy(usb, "bridge_cut_output", cut_output),
                  bridge_budget, False, ["usb_wr_n output is driven by no flip-flop"])
    expect_bridge("missing bridge clock pad fails", broken_copy(usb, "bridge_no_clock",
                  lambda folder: edit(os.path.join(folder, "timing.sdf"),
                                      lambda text: text.replace("usb_clk\\$tr_io", "usb_spare\\$tr_io"))),
                  bridge_budget, False, ["no pad cell usb_clk$tr_io"])
    expect_bridge("unparsed SDF line fails the bridge check", broken_copy(usb, "bridge_unparsed",
                  lambda folder: edit(os.path.join(folder, "timing.sdf"),
                                      lambda text: re.sub(r"(INTERCONNECT \S+ usb_rd_n\\\$tr_io/I \()\d+",
                                                          r"\1slow", text))),
                  bridge_budget, False, ["unparsed SDF line: (INTERCONNECT"])
    short_budget = os.path.join(BUILD, "bridge_budget_short.rst")
    open(short_budget, "w").write(re.sub(r"   \* - DCC and primary.*\n.*\n", "", open(bridge_budget).read()))
    expect_bridge("budget without a figure fails", usb, short_budget, False,
                  ["budget figure missing: DCC and primary clock network to a slice (assumed)"])

    # the project's figures read, and its buffer figures cover the Trellis database
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import bridge_timing
    problems = []
    figures = bridge_timing.read_figures(project_budget, problems)
    record("doc/budgets.rst bridge figures read", figures is not None and not problems, "; ".join(problems))
    arcs = trellis_pio("LVCMOS33")
    wanted = {("PAD", "PADDI"): "input_buffer", ("PADDO", "PAD"): "output_buffer", ("PADDT", "PAD"): "output_buffer"}
    uncovered = [f"{source} -> {sink} {arcs[(source, sink)]}" for (source, sink), key in wanted.items()
                 if arcs and figures and (source, sink) in arcs
                 and not figures[key][0] <= arcs[(source, sink)][0] <= arcs[(source, sink)][1] <= figures[key][1]]
    record("bridge buffer figures cover the Trellis LVCMOS33 arcs",
           bool(arcs) and figures is not None and set(wanted) <= set(arcs) and not uncovered,
           "no Trellis timing database" if not arcs else "; ".join(uncovered))

    # the project's own list reads without a problem
    import timing_report
    problems = []
    listed = timing_report.read_crossing_list(os.path.join(ROOT, "doc", "clocks_resets.rst"), problems)
    record("doc/clocks_resets.rst crossing list reads", listed is not None and not problems,
           f"{len(listed['entries']) if listed else 0} patterns" + ("; " + "; ".join(problems) if problems else ""))

    elapsed = time.time() - started
    record("self-test time", elapsed < TIME_LIMIT, f"{elapsed:.0f} s")
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
