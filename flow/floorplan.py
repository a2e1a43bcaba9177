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

# reset synchronizers whose release fans out to an edge unit, by output net
SYNCHRONIZERS = [
    ("subsystem.sram[0].rst_device_n", "left"),
    ("subsystem.sram[1].rst_device_n", "right"),
    ("subsystem.sram[2].rst_device_n", "top"),
]
for port in range(8):
    side = "left" if port < 4 else "right"
    SYNCHRONIZERS.append((f"subsystem.rx_port[{port}].port.rst_rx_n", side))
    SYNCHRONIZERS.append((f"subsystem.tx_port[{port}].port.rst_tx_n", side))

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

# follow each synchronizer back from its output net, flip-flop by flip-flop
# A listed net that is missing stops the run, so a renamed signal cannot
# silently drop its binding.
nets = {}
for name, net in ctx.nets:
    nets[name] = net
for net_name, region in SYNCHRONIZERS:
    net = nets.get(net_name)
    if net is None:
        raise RuntimeError(f"floorplan: no net {net_name}")
    for stage in range(6):
        if net is None or net.driver is None or net.driver.cell is None:
            break
        cell = net.driver.cell
        if cell.type != "TRELLIS_FF" or cell.bel is not None:
            break
        ctx.constrainCellToRegion(cell.name, region)
        counts[region] += 1
        net = None
        for entry in cell.ports:
            if entry.first == "DI":
                net = entry.second.net

print("floorplan: " + ", ".join(f"{count} cells in {region}" for region, count in counts.items()))
