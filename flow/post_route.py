# Crossing delays and placement, run by nextpnr after routing
#
# Lists every path from a flip-flop on one clock to a flip-flop data input on
# another, directly or through one LUT, with its routed delay, and the bound
# that applies: the shorter of the two clock periods. Also writes the tile
# of every cell for the placement picture.

import os

PERIODS = [
    ("clk_sram", 1000.0 / 150.0),
    ("clk_core", 20.0),
    ("clk_tx", 8.0),
    ("clk_rx", 8.0),
    ("rxc", 8.0),
    ("usb_clk", 1000.0 / 60.0),
    ("clk_usb", 1000.0 / 60.0),
]


def period_of(clock):
    for key, period in PERIODS:
        if key in clock:
            return period
    return None


def ports_of(cell):
    ports = {}
    for entry in cell.ports:
        ports[entry.first] = entry.second
    return ports


def clock_of(cell):
    port = ports_of(cell).get("CLK")
    if port is None or port.net is None:
        return None
    return port.net.name


def delay_ns(net, user):
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


def main():
    output = os.environ.get("CROSSINGS_REPORT", "crossings.txt")
    flops = {}
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF":
            flops[name] = cell
    rows = []

    def visit(source_name, source_clock, net, delay, through):
        for user in net.users:
            cell = user.cell
            port = str(user.port)
            if cell.type == "TRELLIS_FF" and port in ("DI", "M"):
                clock = clock_of(cell)
                if clock and clock != source_clock:
                    rows.append((source_clock, clock, source_name, cell.name,
                                 delay + delay_ns(net, user), through))
            elif cell.type == "TRELLIS_COMB" and not through and port in ("A", "B", "C", "D"):
                output_port = ports_of(cell).get("F")
                if output_port is not None and output_port.net is not None:
                    visit(source_name, source_clock, output_port.net,
                          delay + delay_ns(net, user) + 0.4, cell.name)

    for name, cell in flops.items():
        clock = clock_of(cell)
        output_port = ports_of(cell).get("Q")
        if clock is None or output_port is None or output_port.net is None:
            continue
        visit(name, clock, output_port.net, 0.0, "")

    failures = 0
    with open(output, "w") as handle:
        handle.write("# from_clock to_clock delay_ns bound_ns verdict source destination through\n")
        for source_clock, clock, source, destination, delay, through in sorted(rows):
            periods = [period for period in (period_of(source_clock), period_of(clock)) if period]
            if len(periods) < 2:
                verdict = "UNKNOWN_CLOCK"
                bound = 0.0
                failures += 1
            else:
                bound = min(periods)
                verdict = "met" if delay <= bound else "VIOLATED"
                failures += verdict != "met"
            handle.write(f"{source_clock} {clock} {delay:.3f} {bound:.3f} {verdict} "
                         f"{source} {destination} {through or '-'}\n")
        handle.write(f"# crossings {len(rows)} failures {failures}\n")
    print(f"crossings: {len(rows)} paths, {failures} failures, written to {output}")

    # write cell placement by unit
    placement = os.path.join(os.path.dirname(output) or ".", "placement.tsv")
    with open(placement, "w") as handle:
        for name, cell in ctx.cells:
            if cell.bel is None:
                continue
            location = ctx.getBelLocation(cell.bel)
            handle.write(f"{location.x}\t{location.y}\t{cell.type}\t{name}\n")


main()
