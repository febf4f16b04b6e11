#!/usr/bin/env python3

import argparse
import json
import os
import sys

from check_constraints import clock_ports

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# PHY pin groups, each placed on the free pads nearest the PHY's receive clock
# pad, receive first because its capture is timed against that clock
RECEIVE_SIGNALS = ["rgmii_rx_ctl"] + [f"rgmii_rxd.{bit}" for bit in range(4)]
TRANSMIT_SIGNALS = ["rgmii_txc", "rgmii_tx_ctl"] + [f"rgmii_txd.{bit}" for bit in range(4)]
SLOW_SIGNALS = ["phy_irq_n", "phy_reset_n"]

# Grouping rule, in PIC tiles between pads. Both receive clock pads of a side
# bank sit in one tile at the bank's end and the bonded pads skip 14 rows in
# the middle of the bank, so the 22 RGMII pads of two PHYs reach 27 tiles.
RECEIVE_REACH = 6
RGMII_REACH = 27

# bank, VCCIO, IO_TYPE, PHYs (each with its PCLKT function), MDIO side
SIDE_BANKS = [
    (7, "2.5", "LVCMOS25", [(0, "PCLKT7_0"), (1, "PCLKT7_1")], 0),
    (6, "2.5", "LVCMOS25", [(2, "PCLKT6_0"), (3, "PCLKT6_1")], None),
    (2, "2.5", "LVCMOS25", [(4, "PCLKT2_0"), (5, "PCLKT2_1")], 1),
    (3, "2.5", "LVCMOS25", [(6, "PCLKT3_0"), (7, "PCLKT3_1")], None),
]
TOP_BANK = 0
TOP_SIGNALS = [("clk_25m", "PCLKT0_0"), ("board_reset_n", None), ("spi_sck", None),
               ("spi_cs_n", None), ("spi_mosi", None), ("spi_miso", None),
               ("host_irq_n", None)]


def database_root():
    for candidate in (os.environ.get("TRELLIS_DB", ""),
                      "/usr/local/share/trellis/database",
                      "/usr/share/trellis/database"):
        if candidate and os.path.isfile(os.path.join(candidate, "ECP5", DEVICE, "iodb.json")):
            return candidate
    sys.exit("make_pinout: Trellis database with ECP5/%s/iodb.json not found (set TRELLIS_DB)" % DEVICE)


def bank_pins(iodb):
    package = iodb["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    banks = {}
    for pin, site in package.items():
        info = metadata.get((site["row"], site["col"], site["pio"]))
        if info is None:
            continue
        banks.setdefault(info["bank"], []).append(
            ((site["row"], site["col"], site["pio"]), pin, info.get("function", "")))
    for pins in banks.values():
        pins.sort()
    return banks


def pad_distance(site, other):
    return abs(site[0] - other[0]) + abs(site[1] - other[1])


def port_name(signal, phy):
    if "." in signal:
        base, bit = signal.split(".")
        return f"{base}[{phy * 4 + int(bit)}]"
    return f"{signal}[{phy}]"


def assign(banks):
    rows = []  # (port, pin, bank, io_type)
    reach = []  # (phy, clock pin, largest receive distance, largest RGMII distance)
    for bank, vccio, io_type, phys, mdio_side in SIDE_BANKS:
        pins = banks[bank]
        order = [pin for _, pin, _ in pins]
        site = {pin: position for position, pin, _ in pins}
        function = {pin: func for _, pin, func in pins}
        clock_pins = {}
        for phy, pclk in phys:
            matches = [pin for pin in order if function[pin] == pclk]
            if len(matches) != 1:
                sys.exit(f"make_pinout: {pclk} not found once in bank {bank}")
            clock_pins[phy] = matches[0]
        free = [pin for pin in order if pin not in clock_pins.values()]
        placed = {phy: {"rgmii_rxc": clock_pins[phy]} for phy, _ in phys}

        # RGMII groups, then the slow pins
        for signals in (RECEIVE_SIGNALS, TRANSMIT_SIGNALS, SLOW_SIGNALS):
            for phy, _ in phys:
                clock = clock_pins[phy]
                nearest = sorted(free, key=lambda pin: (pad_distance(site[pin], site[clock]),
                                                        abs(order.index(pin) - order.index(clock)),
                                                        order.index(pin)))
                if len(nearest) < len(signals):
                    sys.exit(f"make_pinout: bank {bank} is short of pins for PHY {phy}")
                for signal, pin in zip(signals, nearest):
                    placed[phy][signal] = pin
                    free.remove(pin)

        for phy, _ in phys:
            clock = clock_pins[phy]
            receive = max(pad_distance(site[placed[phy][s]], site[clock]) for s in RECEIVE_SIGNALS)
            rgmii = max(pad_distance(site[placed[phy][s]], site[clock])
                        for s in RECEIVE_SIGNALS + TRANSMIT_SIGNALS)
            if receive > RECEIVE_REACH or rgmii > RGMII_REACH:
                sys.exit(f"make_pinout: PHY {phy} reaches {receive} tiles on receive and {rgmii} on "
                         f"RGMII, the rule allows {RECEIVE_REACH} and {RGMII_REACH}")
            reach.append((phy, clock, receive, rgmii))
            for signal in ["rgmii_rxc"] + RECEIVE_SIGNALS + TRANSMIT_SIGNALS + SLOW_SIGNALS:
                rows.append((port_name(signal, phy), placed[phy][signal], bank, io_type))

        if mdio_side is not None:
            if len(free) < 2:
                sys.exit(f"make_pinout: bank {bank} is short of pins for MDIO")
            rows.append((f"mdc[{mdio_side}]", free[0], bank, io_type))
            rows.append((f"mdio[{mdio_side}]", free[1], bank, io_type))

    pins = banks[TOP_BANK]
    order = [pin for _, pin, _ in pins]
    function = {pin: func for _, pin, func in pins}
    used = set()
    for signal, pclk in TOP_SIGNALS:
        if pclk:
            pin = next(p for p in order if function[p] == pclk)
        else:
            pin = next(p for p in reversed(order) if p not in used and not function[p].startswith("PCLK"))
        used.add(pin)
        rows.append((signal, pin, TOP_BANK, "LVCMOS33"))
    return rows, reach


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    with open(os.path.join(database_root(), "ECP5", DEVICE, "iodb.json")) as handle:
        iodb = json.load(handle)
    rows, reach = assign(bank_pins(iodb))
    pins = [pin for _, pin, _, _ in rows]
    if len(set(pins)) != len(pins):
        sys.exit("make_pinout: a pin is assigned twice")

    with open(args.lpf, "w") as lpf:
        lpf.write("# Generated by tools/make_pinout.py from the Trellis database and flow/clocks.csv; do not edit.\n\n")
        lpf.write("# CLOCKS\n")
        # Each clock at its fastest legal rate, the nominal rate of the clock
        # list raised by its tolerance, so every setup check uses the shortest period
        for port, mhz in clock_ports().items():
            lpf.write(f'FREQUENCY PORT "{port}" {mhz:.6f}'.rstrip("0") + ' MHZ;\n')
        lpf.write("\n# PINS\n")
        for port, pin, bank, io_type in rows:
            lpf.write(f'LOCATE COMP "{port}" SITE "{pin}";\n')
            lpf.write(f'IOBUF PORT "{port}" IO_TYPE={io_type};\n')

    with open(args.table, "w") as table:
        table.write("# Generated by tools/make_pinout.py from the Trellis database; do not edit.\n")
        table.write("port,pin,bank,io_type\n")
        for port, pin, bank, io_type in rows:
            table.write(f"{port},{pin},{bank},{io_type}\n")

    with open(args.rst, "w") as rst:
        rst.write(".. Generated by tools/make_pinout.py from the Trellis database; do not edit.\n\n")
        rst.write("Each PHY's RGMII pins take the free pads nearest its receive clock pad, the\n"
                  "receive pins (``rgmii_rx_ctl``, ``rgmii_rxd``) first, then the transmit pins.\n"
                  "Distances are counted in PIC tiles between pads on the die. A receive pin\n"
                  f"must lie within {RECEIVE_REACH} tiles of its clock pad and every RGMII pin "
                  f"within {RGMII_REACH}.\n"
                  "Both receive clock pads of a side bank are in the tile at the bank's end, and\n"
                  "the bonded pads leave a gap of 14 rows in the middle of the bank, so the\n"
                  "transmit pins of two PHYs cannot all be nearer.\n\n")
        rst.write("=====  =========  ==================  ================\n")
        rst.write("PHY    RXC pin    Receive reach       RGMII reach\n")
        rst.write("=====  =========  ==================  ================\n")
        for phy, clock, receive, rgmii in sorted(reach):
            rst.write(f"{phy:<5}  {clock:<9}  {receive:<18}  {rgmii}\n")
        rst.write("=====  =========  ==================  ================\n\n")
        rst.write(".. list-table::\n   :header-rows: 1\n\n")
        rst.write("   * - Port\n     - Pin\n     - Bank\n     - I/O standard\n")
        for port, pin, bank, io_type in rows:
            rst.write(f"   * - ``{port}``\n     - {pin}\n     - {bank}\n     - {io_type}\n")

    print(f"make_pinout: {len(rows)} pins")
    for phy, clock, receive, rgmii in sorted(reach):
        print(f"make_pinout: PHY {phy} clock {clock}, receive reach {receive}, RGMII reach {rgmii}")


if __name__ == "__main__":
    main()
