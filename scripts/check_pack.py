#!/usr/bin/env python3
"""Check that nextpnr packed the whole design and print its utilization."""

import re
import sys


def main():
    path = sys.argv[1]
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"pack: cannot read {path}: {error}")
    if "ERROR" in text:
        sys.exit("pack: nextpnr reported an error")
    block = re.search(r"Device utilisation:\n((?:Info:\s+\S+:\s+\d+/\s*\d+\s+\d+%\n)+)", text)
    if not block:
        sys.exit("pack: no utilization section in the log")
    used = {}
    for line in block.group(1).splitlines():
        name, count, total = re.match(r"Info:\s+(\S+):\s+(\d+)/\s*(\d+)", line).groups()
        used[name] = (int(count), int(total))
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL"):
        count, total = used.get(name, (0, 0))
        print(f"pack: {name:14s} {count:6d} of {total}")
    if used.get("TRELLIS_IO", (0, 0))[0] != 319:
        sys.exit("pack: expected 319 I/O pins")
    print("pack: design packed for LFE5U-85F-8 CABGA756")


if __name__ == "__main__":
    main()
