#!/usr/bin/env python3
"""Lint the subsystem with both wrapper sides and the FPGA top level."""

import subprocess
import sys

TARGETS = [
    ("pwe_subsystem, ASIC wrappers", "rtl/files_asic.f", "pwe_subsystem"),
    ("pwe_subsystem, FPGA wrappers", "rtl/files_fpga.f", "pwe_subsystem"),
    ("pwe_fpga_top", "rtl/files_fpga.f", "pwe_fpga_top"),
]


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle
                if line.strip() and not line.startswith("#")]


def main():
    failed = 0
    for title, file_list, top in TARGETS:
        files = read_list(file_list)
        command = ["verilator", "--lint-only", "-Wall", "flow/lint.vlt", "flow/ecp5_cells_lint.sv"]
        command += files + ["--top-module", top]
        print(f"lint: {title}", flush=True)
        result = subprocess.run(command, capture_output=True, text=True)
        messages = [line for line in result.stderr.splitlines()
                    if line.startswith("%")]
        for line in messages[:40]:
            print("  " + line)
        if result.returncode != 0 or messages:
            print(f"lint: {title}: {len(messages)} messages, exit {result.returncode}")
            failed += 1
        else:
            print(f"lint: {title}: clean")
    print(f"{len(TARGETS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
