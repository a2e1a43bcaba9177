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
    # elaborate with the synthesis front end too, which is stricter than
    # Verilator about declaration order and signed indexes
    for title, file_list, top in TARGETS:
        files = read_list(file_list)
        script = ("read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v -v flow/ecp5_io_cells.sv "
                  + " ".join(files) + f" --top {top}")
        print(f"lint: {title}, yosys-slang", flush=True)
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        messages = [line for line in (result.stdout + result.stderr).splitlines()
                    if "error" in line.lower() or "warning" in line.lower()]
        for line in messages[:40]:
            print("  " + line)
        if result.returncode != 0 or messages:
            print(f"lint: {title}, yosys-slang: {len(messages)} messages, exit {result.returncode}")
            failed += 1
        else:
            print(f"lint: {title}, yosys-slang: clean")
    print(f"{2 * len(TARGETS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
