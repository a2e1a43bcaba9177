# Floorplan, run by nextpnr before placement
#
# Every cell carries its unit instance in its name, because synthesis keeps
# the unit hierarchy until the end, so a unit is bound by the prefix of its
# cells. Block RAM lies in four rows (y 22, 46, 70 and 82).

# regions by tile, x across and y down
# MAC ports are bound whole next to their pins and to the RAM row nearest to
# them. Unbound, a receive port's frame-start logic followed its Gray count
# into the core and missed the receive clock by 4 ns.
# SRAM controllers are bound whole beside their control and address pins,
# because their data pins spread along a whole edge and an unbound
# controller was drawn out over 40 columns. The side regions are 17 columns
# wide, 3 more than before the memory test units, and overlap the corner of
# the first port regions, because at 14 the placer's legalisation failed.
# The USB bridge is bound beside its bank 4 pins, because its output
# flip-flops followed the trace buffer RAMs up to 80 columns away, and the
# bridge's setup needs the shortest route to the pins.
# The middle units are left free. Binding their block RAMs to one row
# stretch each pulled the engine's RAMs 40 rows from its logic.
REGIONS = {
    "sram_left": (1, 1, 17, 22),
    "sram_right": (109, 1, 125, 22),
    "sram_top": (34, 1, 58, 22),
    "port_left_1": (15, 16, 34, 34),
    "port_left_0": (1, 33, 34, 47),
    "port_left_2": (1, 46, 30, 60),
    "port_left_3": (1, 60, 30, 72),
    "port_right_1": (92, 16, 111, 34),
    "port_right_0": (100, 33, 125, 47),
    "port_right_2": (100, 46, 125, 60),
    "port_right_3": (96, 60, 125, 72),
    "usb_bridge": (96, 76, 125, 94),
}

RULES = [
    ("subsystem.sram[0].", "sram_left"),
    ("subsystem.sram[1].", "sram_right"),
    ("subsystem.sram[2].", "sram_top"),
]
RULES.append(("subsystem.trace.bridge.", "usb_bridge"))
for port in range(8):
    side = "left" if port < 4 else "right"
    RULES.append((f"subsystem.rx_port[{port}].", f"port_{side}_{port % 4}"))
    RULES.append((f"subsystem.tx_port[{port}].", f"port_{side}_{port % 4}"))

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name in REGIONS}
rams = {name: 0 for name in REGIONS}
for name, cell in ctx.cells:
    if cell.bel is not None:
        continue
    for prefix, region in RULES:
        if not name.startswith(prefix):
            continue
        ctx.constrainCellToRegion(name, region)
        counts[region] += 1
        rams[region] += cell.type == "DP16KD"
        break

# check every region against its RAM sites
sites = {name: 0 for name in REGIONS}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "DP16KD":
        continue
    location = ctx.getBelLocation(bel)
    for name, (x0, y0, x1, y1) in REGIONS.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[name] += 1
for region in REGIONS:
    if counts[region] == 0:
        raise RuntimeError(f"floorplan: nothing bound to {region}")
    if rams[region] > sites[region]:
        raise RuntimeError(f"floorplan: {rams[region]} block RAMs bound to {region}, "
                           f"which has {sites[region]} sites")

print("floorplan: " + ", ".join(f"{region} {counts[region]} cells, {rams[region]} of "
                                f"{sites[region]} RAM sites" for region in REGIONS))
