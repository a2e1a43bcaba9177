# Placement dump, run by nextpnr before routing
#
# Writes the tile of every cell and the cells on every net, for
# scripts/congestion_map.py. Set PLACEMENT_DUMP to the folder to write.

import os

folder = os.environ.get("PLACEMENT_DUMP", ".")

with open(os.path.join(folder, "cells.tsv"), "w") as handle:
    for name, cell in ctx.cells:
        if cell.bel is None:
            handle.write(f"{name}\t{cell.type}\t-1\t-1\n")
            continue
        location = ctx.getBelLocation(cell.bel)
        handle.write(f"{name}\t{cell.type}\t{location.x}\t{location.y}\n")

with open(os.path.join(folder, "nets.tsv"), "w") as handle:
    for name, net in ctx.nets:
        driver = "-"
        if net.driver is not None and net.driver.cell is not None:
            driver = net.driver.cell.name
        users = []
        for user in net.users:
            users.append(user.cell.name)
        handle.write(f"{name}\t{driver}\t{','.join(users)}\n")

print(f"placement dump written to {folder}")
