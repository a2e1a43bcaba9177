#!/usr/bin/env python3
"""Estimate routing demand by tile and by unit from a placement dump."""

import collections
import re
import sys

UNIT = re.compile(r"^subsystem\.([a-z_]+)(\[\d+\])?")
CLOCKS = re.compile(r"glbnet|clk_|_rxc|usb_clk")


def unit_of(name):
    match = UNIT.match(name)
    if match:
        return match.group(1) + (match.group(2) or "")
    return "pins and clocks" if not name.startswith("$nextpnr") else "packer"


def main():
    folder = sys.argv[1]
    top = int(sys.argv[2]) if len(sys.argv) > 2 else 15

    # read the dump
    cells = {}
    for line in open(f"{folder}/cells.tsv"):
        name, kind, x, y = line.rstrip("\n").split("\t")
        cells[name] = (kind, int(x), int(y))
    print(f"congestion: {len(cells)} cells read")

    # spread each net's half-perimeter over its bounding box
    width = max(x for _, x, _ in cells.values()) + 1
    height = max(y for _, _, y in cells.values()) + 1
    demand = [[0.0] * width for _ in range(height)]
    by_unit = collections.Counter()
    by_pair = collections.Counter()
    per_tile = collections.defaultdict(collections.Counter)
    nets = []
    for line in open(f"{folder}/nets.tsv"):
        name, driver, users = line.rstrip("\n").split("\t")
        members = [driver] + [user for user in users.split(",") if user]
        points = [cells[m][1:] for m in members if m in cells and cells[m][1] >= 0]
        if len(points) < 2 or CLOCKS.search(name):
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        span = (x1 - x0 + 1) + (y1 - y0 + 1)
        density = span / ((x1 - x0 + 1) * (y1 - y0 + 1))
        source = unit_of(driver)
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                demand[y][x] += density
        by_unit[source] += span
        sinks = collections.Counter(unit_of(m) for m in members[1:])
        for sink in sinks:
            if sink != source:
                by_pair[(source, sink)] += span
        nets.append((name, source, x0, y0, x1, y1, density))

    # find the hottest tiles and who uses them
    ranked = sorted(((demand[y][x], x, y) for y in range(height) for x in range(width)),
                    reverse=True)
    hot = {(x, y) for _, x, y in ranked[:200]}
    hot_units = collections.Counter()
    hot_nets = collections.Counter()
    for name, source, x0, y0, x1, y1, density in nets:
        inside = sum(1 for (x, y) in hot if x0 <= x <= x1 and y0 <= y <= y1)
        if inside:
            hot_units[source] += inside * density
            hot_nets[(re.sub(r"\[\d+\]$", "", name), source)] += inside * density

    total = sum(by_unit.values())
    print("\ndemand by driving unit (sum of half-perimeters)")
    for unit, value in by_unit.most_common(top):
        print(f"  {unit:24s} {value:9.0f} {100 * value / total:5.1f}%")
    print("\ndemand between units")
    for (source, sink), value in by_pair.most_common(top):
        print(f"  {source:24s} -> {sink:24s} {value:8.0f}")
    print("\nhottest tiles (x, y, demand)")
    print("  " + ", ".join(f"({x},{y}) {value:.1f}" for value, x, y in ranked[:top]))
    mean = sum(map(sum, demand)) / (width * height)
    print(f"  mean demand {mean:.2f}, hottest 200 tiles from {ranked[199][0]:.1f} to {ranked[0][0]:.1f}")
    print("\nunits in the hottest 200 tiles")
    share = sum(hot_units.values())
    for unit, value in hot_units.most_common(top):
        print(f"  {unit:24s} {100 * value / share:5.1f}%")
    print("\nnets in the hottest 200 tiles (buses by name)")
    for (name, source), value in hot_nets.most_common(top):
        print(f"  {name[:70]:70s} {source:20s} {100 * value / share:5.1f}%")


if __name__ == "__main__":
    main()
