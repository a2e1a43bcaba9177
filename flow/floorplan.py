# Floorplan, run by nextpnr before placement
#
# Keeps the block RAMs of each MAC and SRAM controller next to their pins:
# network MACs and SRAM 0 on the left edge (banks 6 and 7), attachment MACs
# and SRAM 1 on the right edge (banks 2 and 3), SRAM 2 along the top (banks
# 0 and 1). Only the RAMs and the reset synchronizers of the SRAM
# controllers and MAC ports are bound, because logic cells are named after
# the nets they drive, and binding by name pulled core logic into the edge
# regions until the placer could not legalise them. The logic follows its
# RAMs and pins.

import re

REGIONS = {
    "left": (1, 1, 34, 94),
    "right": (92, 1, 125, 94),
    "top": (10, 1, 100, 24),
}

RULES = [
    ("subsystem.rx_port[0].", "left"), ("subsystem.rx_port[1].", "left"),
    ("subsystem.rx_port[2].", "left"), ("subsystem.rx_port[3].", "left"),
    ("subsystem.tx_port[0].", "left"), ("subsystem.tx_port[1].", "left"),
    ("subsystem.tx_port[2].", "left"), ("subsystem.tx_port[3].", "left"),
    ("subsystem.rx_port[4].", "right"), ("subsystem.rx_port[5].", "right"),
    ("subsystem.rx_port[6].", "right"), ("subsystem.rx_port[7].", "right"),
    ("subsystem.tx_port[4].", "right"), ("subsystem.tx_port[5].", "right"),
    ("subsystem.tx_port[6].", "right"), ("subsystem.tx_port[7].", "right"),
    ("subsystem.sram[0].", "left"),
    ("subsystem.sram[1].", "right"),
    ("subsystem.sram[2].", "top"),
]

MOVABLE = ("DP16KD",)

# reset synchronizers whose release fans out to an edge unit, by instance
# and output net
SYNCHRONIZERS = []
for device, side in enumerate(("left", "right", "top")):
    SYNCHRONIZERS.append((f"subsystem.sram[{device}].device_reset",
                          f"subsystem.sram[{device}].rst_device_n", side))
for port in range(8):
    side = "left" if port < 4 else "right"
    SYNCHRONIZERS.append((f"subsystem.rx_port[{port}].port.rx_reset",
                          f"subsystem.rx_port[{port}].port.rst_rx_n", side))
    SYNCHRONIZERS.append((f"subsystem.tx_port[{port}].port.tx_reset",
                          f"subsystem.tx_port[{port}].port.rst_tx_n", side))

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name in REGIONS}
for name, cell in ctx.cells:
    if cell.bel is not None:
        continue
    if cell.type not in MOVABLE:
        continue
    for prefix, region in RULES:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break

# bind each synchronizer's flip-flops
# Stages are found by name (chain_TRELLIS_FF_Q, _DI and numbered copies),
# as the driver of the output net where synthesis kept its name, and by
# following D inputs back through flip-flops. A synchronizer with fewer than
# two stages found stops the run, so a renamed or merged chain cannot
# silently lose its binding.
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
nets = {}
for name, net in ctx.nets:
    nets[name] = net
for instance, output, region in SYNCHRONIZERS:
    stage_name = re.compile(re.escape(instance) + r"\.chain_TRELLIS_FF_(Q|DI)(_\d+)?$")
    found = [cell for name, cell in cells.items() if stage_name.match(name)]
    net = nets.get(output)
    if net is not None and net.driver is not None and net.driver.cell is not None:
        found.append(net.driver.cell)
    stages = set()
    while found:
        cell = found.pop()
        if cell.type != "TRELLIS_FF" or cell.name in stages or len(stages) >= 8:
            continue
        stages.add(cell.name)
        for entry in cell.ports:
            if entry.first == "DI" and entry.second.net is not None:
                driver = entry.second.net.driver
                if driver is not None and driver.cell is not None:
                    found.append(driver.cell)
    if len(stages) < 2:
        raise RuntimeError(f"floorplan: {len(stages)} stages found for {instance}")
    for name in stages:
        if cells[name].bel is None:
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1

print("floorplan: " + ", ".join(f"{count} cells in {region}" for region, count in counts.items()))
