#!/usr/bin/env python3
"""Planted faults of the retiming proofs"""

import argparse
import concurrent.futures
import pathlib
import shutil
import sys
import time

import run_proofs

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# The margin fault shows only once the return queue is nearly full, about
# 540 clk_sram cycles from reset. Its run holds the inputs to one schedule
# (FILL_RETURN_QUEUE), runs both domains on one clock so that a step is a
# cycle, checks only the accepted-write assert and starts checking at step
# 560, some 20 cycles after the schedule first overflows.
FILL_EDITS = [
    ("multiclock on\n", "multiclock off\n"),
    ("read_slang ", "read_slang -DFILL_RETURN_QUEUE "),
    ("read_verilog -formal ", "read_verilog -formal -DONE_CLOCK "),
    ("return_queue: timeout 3600\n", "return_queue: timeout 1200\nskip 560\n"),
    ("return_queue: chformal -assert -remove c:check.* c:check.queue_* c:check.return_* %u "
     "c:check.reset_* %u %d\n",
     "return_queue: chformal -assert -remove c:check.* c:check.return_taken c:check.reset_* %u %d\n"),
    ("return_queue: select -assert-count 7 c:check.queue_*\n"
     "return_queue: select -assert-count 9 c:check.return_*\n",
     "return_queue: select -assert-count 1 c:check.return_taken\n"),
]

# name, RTL file, (old text, new text), proof file, task, basecase depth,
# edits of the proof file, assert that must fail
FAULTS = [
    ("fresh_limit_term", "rtl/sram/pwe_sram_ctrl.sv",
     ("      fresh_limit <= fresh_next && read_limit_next;",
      "      fresh_limit <= fresh_next;"),
     "sram_ctrl", "fresh_limit", 60, [], "fresh_limit"),

    ("stage_both_kinds", "rtl/sram/pwe_sram_ctrl.sv",
     ("      stage_mark  <= stage_ready && stage_source[WRITE_W-1];",
      "      stage_mark  <= stage_ready;"),
     "sram_ctrl", "stage_one_kind", 60, [], "stage_one_kind"),

    ("dq_off_inverted_copy", "rtl/sram/pwe_sram_ctrl.sv",
     ("    assign sram_dq_off[group] = copy;",
      "    assign sram_dq_off[group] = group == 2 ? !copy : copy;"),
     "sram_ctrl", "dq_off_copies", 8, [], "dq_off_copies"),

    ("return_margin_zero", "rtl/sram/pwe_sram_ctrl.sv",
     ("  localparam int RETURN_MARGIN = 128;",
      "  localparam int RETURN_MARGIN = 0;"),
     "sram_ctrl", "return_queue", 600, FILL_EDITS, "return_taken"),

    ("return_headroom_unreserved", "rtl/sram/pwe_sram_ctrl.sv",
     ("      headroom    <= return_free - reserved;",
      "      headroom    <= return_free;"),
     "sram_ctrl", "return_queue", 60, [], "return_headroom"),

    ("tail_full_count", "rtl/mac/pwe_rx_port.sv",
     ("              tail_full  <= tail_count == 3'd3;",
      "              tail_full  <= tail_count == 3'd2;"),
     "rx_port", "tail_full", 40, [], "tail_full"),

    ("keep_room_low_bits", "rtl/mac/pwe_rx_port.sv",
     ("              keep_room  <= kept_bytes != 11'(MAX_FRAME_BYTES - 1);",
      "              keep_room  <= kept_bytes[3:0] != 4'(MAX_FRAME_BYTES - 1);"),
     "rx_port", "keep_room", 80, [], "keep_room"),
]


def replace_once(path, old, new):
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        raise ValueError(f"{path.name}: text to replace found {count} times: {old.strip()}")
    path.write_text(text.replace(old, new))


def plant(fault, build):
    """Copy the RTL and the proofs, plant the fault and turn the task into its basecase."""
    name, rtl_file, (old, new), proof, task, depth, edits, _ = fault
    folder = build / name
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    shutil.copytree(HERE, folder / "formal" / "retime",
                    ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))

    replace_once(folder / rtl_file, old, new)

    # check only the basecase, deep enough to reach the fault
    sby_file = folder / "formal" / "retime" / f"{proof}.sby"
    replace_once(sby_file, "mode prove\n", "mode bmc\n")
    replace_once(sby_file, "depth 4\n", f"depth {depth}\n")
    for old_text, new_text in edits:
        replace_once(sby_file, old_text, new_text)
    return sby_file


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    args.build = args.build.resolve()

    args.build.mkdir(parents=True, exist_ok=True)
    have_sby = shutil.which("sby") is not None
    if not have_sby:
        print("faults: sby is not on PATH, every fault is missed")

    def check(fault):
        name, _, _, proof, task, _, _, expected = fault
        start = time.monotonic()
        try:
            sby_file = plant(fault, args.build)
        except (OSError, ValueError) as error:
            return fault, "ERROR", [str(error)], 0.0
        if not have_sby:
            return fault, "ERROR", [], 0.0
        status, failed = run_proofs.run_sby(sby_file, task, args.build / name / "run",
                                            args.build / f"{name}.log")
        return fault, status, failed, time.monotonic() - start

    # plant every fault in its own copy, three runs at a time by default
    print(f"faults: planting {len(FAULTS)} faults, {args.jobs} runs at a time, in {args.build}")
    caught = missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(check, fault) for fault in FAULTS]
        for run in concurrent.futures.as_completed(runs):
            fault, status, failed, seconds = run.result()
            name, _, _, _, task, _, _, expected = fault
            if status == "FAIL" and expected in failed:
                caught += 1
                print(f"formal-retime-faults: {name} caught by {task}, {expected} failed ({seconds:.0f} s)",
                      flush=True)
            else:
                missed += 1
                detail = f", {' '.join(failed)}" if failed else ""
                print(f"formal-retime-faults: {name} MISSED by {task} ({status}{detail}, {seconds:.0f} s, "
                      f"see {args.build / f'{name}.log'})", flush=True)

    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
