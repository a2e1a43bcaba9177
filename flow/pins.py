#!/usr/bin/env python3
"""Pin and bank plan of pwe_fpga_top, written as flow/pwe.lpf.

Reads the package pins of the LFE5U-85F CABGA756 from the Trellis database,
places every port of the top level in its bank, and checks each site, bank
and I/O standard. Run it again after any change to the plan and commit the
LPF it writes.
"""

import argparse
import json
import os
import sys

DATABASE = os.environ.get(
    "TRELLIS_DB", "/usr/local/share/trellis/database")
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"

BANK_VCCIO = {0: "2.5", 1: "2.5", 2: "2.5", 3: "2.5", 6: "2.5", 7: "2.5",
              4: "3.3"}

# receive clock of each RGMII port, on its PCLK pin
RGMII_CLOCKS = {
    ("net", 0): "PCLKT7_0", ("net", 1): "PCLKT7_1",
    ("net", 2): "PCLKT6_0", ("net", 3): "PCLKT6_1",
    ("att", 0): "PCLKT2_0", ("att", 1): "PCLKT2_1",
    ("att", 2): "PCLKT3_0", ("att", 3): "PCLKT3_1",
}
RGMII_BANKS = {("net", 0): 7, ("net", 1): 7, ("net", 2): 6, ("net", 3): 6,
               ("att", 0): 2, ("att", 1): 2, ("att", 2): 3, ("att", 3): 3}

# SRAM banks in order of preference
SRAM_BANKS = {0: [7, 6, 0], 1: [2, 3, 1], 2: [0, 1]}


def load_pins():
    path = os.path.join(DATABASE, "ECP5", DEVICE, "iodb.json")
    with open(path) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for name, place in iodb["packages"][PACKAGE].items():
        info = meta[(place["row"], place["col"], place["pio"])]
        pins[name] = {"bank": info["bank"], "row": place["row"],
                      "col": place["col"], "pio": place["pio"],
                      "function": info.get("function", "")}
    return pins


def rgmii_ports(side, port):
    direction = {"rxc": "in", "rx_ctl": "in", "txc": "out", "tx_ctl": "out"}
    names = [f"{side}_rxc[{port}]", f"{side}_rx_ctl[{port}]"]
    names += [f"{side}_rxd[{port * 4 + bit}]" for bit in range(4)]
    names += [f"{side}_txc[{port}]", f"{side}_tx_ctl[{port}]"]
    names += [f"{side}_txd[{port * 4 + bit}]" for bit in range(4)]
    return names


def sram_ports(device):
    names = [f"sram_clk[{device}]", f"sram_ce_n[{device}]",
             f"sram_we_n[{device}]", f"sram_adv_ld[{device}]",
             f"sram_oe_n[{device}]"]
    names += [f"sram_bw_n[{device * 4 + bit}]" for bit in range(4)]
    names += [f"sram_a[{device * 20 + bit}]" for bit in range(20)]
    names += [f"sram_dq[{device * 36 + bit}]" for bit in range(36)]
    return names


def distance(first, second):
    return abs(first["row"] - second["row"]) + abs(first["col"] - second["col"])


def plan(pins):
    free = {name: pin for name, pin in pins.items() if pin["bank"] != 8}
    by_function = {pin["function"]: name for name, pin in pins.items()
                   if pin["function"]}
    placed = {}

    def take(port, site):
        if site not in free:
            sys.exit(f"pins: site {site} for {port} is not free")
        placed[port] = site
        del free[site]

    # place clocks and resets on their dedicated pins
    take("clk_ref", by_function["LLC_GPLL0T_IN"])

    # place each RGMII port around its receive clock pin
    for (side, port), clock in RGMII_CLOCKS.items():
        clock_site = by_function[clock]
        bank = RGMII_BANKS[(side, port)]
        names = rgmii_ports(side, port)
        take(names[0], clock_site)
        nearby = sorted((site for site, pin in free.items()
                         if pin["bank"] == bank and not pin["function"]),
                        key=lambda site: (distance(free[site], pins[clock_site]), site))
        for name, site in zip(names[1:], nearby):
            take(name, site)

    # place board reset and management pins
    def first_free(bank):
        sites = sorted((site for site, pin in free.items()
                        if pin["bank"] == bank and not pin["function"]),
                       key=lambda site: (free[site]["row"], free[site]["col"], site))
        if not sites:
            sites = sorted(site for site, pin in free.items() if pin["bank"] == bank)
        return sites[0]

    for name in ["rst_n", "net_mdc", "net_mdio", "net_phy_rst_n"]:
        take(name, first_free(6))
    for name in ["att_mdc", "att_mdio", "att_phy_rst_n"]:
        take(name, first_free(3))

    # place host and bridge pins in bank 4
    host = ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "host_irq_n",
            "usb_clk", "usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n",
            "usb_oe_n", "usb_siwu_n"] + [f"usb_data[{bit}]" for bit in range(8)]
    for name in host:
        take(name, first_free(4))

    # fill SRAM pins bank by bank, largest claim first
    for device in (0, 1, 2):
        for name in sram_ports(device):
            for bank in SRAM_BANKS[device]:
                if any(pin["bank"] == bank for pin in free.values()):
                    take(name, first_free(bank))
                    break
            else:
                sys.exit(f"pins: no room for {name}")
    return placed


def io_type(port, bank):
    voltage = BANK_VCCIO[bank]
    return "LVCMOS33" if voltage == "3.3" else "LVCMOS25"


def write_lpf(pins, placed, path):
    lines = ["# Pin and bank plan of pwe_fpga_top",
             "# Written by flow/pins.py from the Trellis database, do not edit",
             "",
             "BLOCK RESETPATHS;",
             "BLOCK ASYNCPATHS;",
             ""]
    for port in sorted(placed, key=lambda name: (pins[placed[name]]["bank"], name)):
        site = placed[port]
        bank = pins[site]["bank"]
        standard = io_type(port, bank)
        lines.append(f'LOCATE COMP "{port}" SITE "{site}";')
        lines.append(f'IOBUF PORT "{port}" IO_TYPE={standard};')
    lines += ["",
              "# clocks at the pins, the PLL outputs are derived from clk_ref",
              'FREQUENCY PORT "clk_ref" 25 MHz;']
    for (side, port) in RGMII_CLOCKS:
        lines.append(f'FREQUENCY PORT "{side}_rxc[{port}]" 125 MHz;')
    lines.append('FREQUENCY PORT "usb_clk" 60 MHz;')
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def check(pins, placed):
    errors = []
    sites = list(placed.values())
    if len(set(sites)) != len(sites):
        errors.append("a site is used twice")
    banks = {}
    for port, site in placed.items():
        bank = pins[site]["bank"]
        banks.setdefault(bank, 0)
        banks[bank] += 1
        if bank == 8:
            errors.append(f"{port} is in the configuration bank")
        if port.startswith(("spi", "usb", "host")) and bank != 4:
            errors.append(f"{port} must be in bank 4")
        if port.startswith("net_") and bank not in (6, 7):
            errors.append(f"{port} must be on the left edge")
        if port.startswith("att_") and bank not in (2, 3):
            errors.append(f"{port} must be on the right edge")
    for (side, port), clock in RGMII_CLOCKS.items():
        site = placed[f"{side}_rxc[{port}]"]
        if pins[site]["function"] != clock:
            errors.append(f"{side}_rxc[{port}] is not on {clock}")
    if len(placed) != 319:
        errors.append(f"{len(placed)} pins placed, the plan has 319")
    return errors, banks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default=os.path.join(os.path.dirname(__file__), "pwe.lpf"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed LPF instead of writing it")
    arguments = parser.parse_args()

    print("pins: reading the Trellis database")
    pins = load_pins()
    placed = plan(pins)
    errors, banks = check(pins, placed)
    for bank in sorted(banks):
        print(f"pins: bank {bank}: {banks[bank]} pins at {BANK_VCCIO[bank]} V")
    if errors:
        for error in errors:
            print(f"pins: error: {error}")
        sys.exit(1)

    if arguments.check:
        scratch = arguments.lpf + ".new"
        write_lpf(pins, placed, scratch)
        same = open(scratch).read() == open(arguments.lpf).read()
        os.remove(scratch)
        if not same:
            print("pins: error: the committed LPF differs from the plan")
            sys.exit(1)
        print(f"pins: {len(placed)} pins match {arguments.lpf}")
    else:
        write_lpf(pins, placed, arguments.lpf)
        print(f"pins: wrote {len(placed)} pins to {arguments.lpf}")


if __name__ == "__main__":
    main()
