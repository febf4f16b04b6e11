#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCKS = os.path.join(ROOT, "flow", "clocks.csv")
BANK_VOLTAGE = {0: "3.3", 2: "2.5", 3: "2.5", 6: "2.5", 7: "2.5"}
IO_TYPE_VOLTAGE = {"LVCMOS33": "3.3", "LVCMOS25": "2.5"}
EXPECTED_PINS = 123

# Grouping rule of the pin plan, in PIC tiles between pads
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
RECEIVE_REACH = 6
RGMII_REACH = 27


def clock_ports(path=CLOCKS):
    """Every clock input with its fastest legal frequency in MHz: the nominal
    rate of the clock list raised by its tolerance in ppm."""
    ports = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            for net in row["net"].split("|"):
                net = net.strip()
                if net == "clk_25m" or net.startswith("rgmii_rxc["):
                    ports[net] = round(float(row["frequency_mhz"]) * (1 + float(row["ppm"]) * 1e-6), 6)
    return ports


def clock_errors(frequency, clocks):
    """Each clock input must be constrained at its fastest legal rate, and
    nothing else at all."""
    errors = []
    for port, mhz in clocks.items():
        if port not in frequency or abs(frequency[port] - mhz) > 1e-6:
            errors.append(f"clock {port} is constrained to {frequency.get(port)} MHz, not its fastest legal {mhz}")
    for port in frequency:
        if port not in clocks:
            errors.append(f"frequency constraint on {port}, which is no clock input")
    return errors


def fail(message):
    print(f"check_constraints: FAIL: {message}")
    return 1


def parse_lpf(path):
    locate, iobuf, frequency = {}, {}, {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z]+\d+)";', line)
            if match:
                locate[match[1]] = match[2]
                continue
            match = re.fullmatch(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+);', line)
            if match:
                iobuf[match[1]] = match[2]
                continue
            match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ;', line)
            if match:
                frequency[match[1]] = float(match[2])
                continue
            sys.exit(f"check_constraints: FAIL: {path}:{number}: unparsed line: {raw.rstrip()}")
    return locate, iobuf, frequency


def top_ports(netlist_path, top):
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    ports = {}
    for name, port in netlist["modules"][top]["ports"].items():
        width = len(port["bits"])
        names = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit_name in names:
            ports[bit_name] = port["direction"]
    return ports


def database_pads():
    for root in (os.environ.get("TRELLIS_DB", ""),
                 "/usr/local/share/trellis/database",
                 "/usr/share/trellis/database"):
        path = os.path.join(root, "ECP5", DEVICE, "iodb.json")
        if root and os.path.isfile(path):
            break
    else:
        sys.exit(f"check_constraints: FAIL: Trellis database with ECP5/{DEVICE}/iodb.json not found "
                 "(set TRELLIS_DB)")
    with open(path) as handle:
        iodb = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pads = {}
    for pin, site in iodb["packages"][PACKAGE].items():
        info = metadata.get((site["row"], site["col"], site["pio"]), {})
        pads[pin] = ((site["row"], site["col"]), info.get("bank"), info.get("function", ""))
    return pads


def phy_ports(phy):
    receive = [f"rgmii_rx_ctl[{phy}]"] + [f"rgmii_rxd[{phy * 4 + bit}]" for bit in range(4)]
    transmit = [f"rgmii_txc[{phy}]", f"rgmii_tx_ctl[{phy}]"] + [f"rgmii_txd[{phy * 4 + bit}]"
                                                                 for bit in range(4)]
    return receive, transmit


def grouping_errors(locate, pads):
    """Return (checks, failure messages, reach lines) for the RGMII grouping rule."""
    checks, failures, reach = 0, [], []
    for phy in range(8):
        receive, transmit = phy_ports(phy)
        clock_port = f"rgmii_rxc[{phy}]"
        checks += 4
        clock_pin = locate.get(clock_port)
        if clock_pin not in pads:
            failures.append(f"{clock_port} is on {clock_pin}, which is no pad of {PACKAGE}")
            continue
        (clock_row, clock_col), clock_bank, function = pads[clock_pin]
        if not function.startswith("PCLKT"):
            failures.append(f"{clock_port} is on {clock_pin}, which is no PCLKT pad")
        distance = {}
        for port in receive + transmit:
            pin = locate.get(port)
            if pin not in pads:
                failures.append(f"{port} is on {pin}, which is no pad of {PACKAGE}")
                continue
            (row, col), bank, _ = pads[pin]
            if bank != clock_bank:
                failures.append(f"{port} is in bank {bank}, its clock {clock_port} in bank {clock_bank}")
            distance[port] = abs(row - clock_row) + abs(col - clock_col)
        if not distance:
            continue
        receive_port = max((p for p in receive if p in distance), key=distance.get, default=None)
        rgmii_port = max(distance, key=distance.get)
        if receive_port and distance[receive_port] > RECEIVE_REACH:
            failures.append(f"{receive_port} is {distance[receive_port]} tiles from {clock_port}, "
                            f"the limit is {RECEIVE_REACH}")
        if distance[rgmii_port] > RGMII_REACH:
            failures.append(f"{rgmii_port} is {distance[rgmii_port]} tiles from {clock_port}, "
                            f"the limit is {RGMII_REACH}")
        reach.append(f"PHY {phy}: clock {clock_pin}, receive reach "
                     f"{distance[receive_port] if receive_port else '-'}, RGMII reach {distance[rgmii_port]}")
    return checks, failures, reach


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--pinout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="router_top")
    parser.add_argument("--clocks", default=CLOCKS)
    args = parser.parse_args()

    locate, iobuf, frequency = parse_lpf(args.lpf)
    ports = top_ports(args.netlist, args.top)
    errors = 0

    table = {}
    with open(args.pinout) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("port,"):
                continue
            port, pin, bank, io_type = line.strip().split(",")
            table[port] = (pin, int(bank), io_type)

    if len(ports) != EXPECTED_PINS:
        errors += fail(f"top level has {len(ports)} port bits, the pin plan has {EXPECTED_PINS}")
    for port in sorted(ports):
        if port not in locate:
            errors += fail(f"port {port} has no LOCATE")
        if port not in iobuf:
            errors += fail(f"port {port} has no IO_TYPE")
        if port not in table:
            errors += fail(f"port {port} is not in the pin table")
            continue
        pin, bank, io_type = table[port]
        if locate.get(port) != pin:
            errors += fail(f"port {port} is on {locate.get(port)}, the pin table says {pin}")
        if iobuf.get(port) != io_type:
            errors += fail(f"port {port} has {iobuf.get(port)}, the pin table says {io_type}")
        if IO_TYPE_VOLTAGE.get(io_type) != BANK_VOLTAGE.get(bank):
            errors += fail(f"port {port} is {io_type} in bank {bank} at {BANK_VOLTAGE.get(bank)} V")
    for port in set(locate) | set(iobuf):
        if port not in ports:
            errors += fail(f"constraint names {port}, which is no top-level port")
    sites = list(locate.values())
    if len(set(sites)) != len(sites):
        errors += fail("two ports share a pin")
    clocks = clock_ports(args.clocks)
    for message in clock_errors(frequency, clocks):
        errors += fail(message)

    grouping_checks, failures, reach = grouping_errors(locate, database_pads())
    for line in reach:
        print(f"check_constraints: {line}")
    for message in failures:
        errors += fail(message)

    checks = 5 * len(ports) + len(clocks) + grouping_checks
    print(f"{checks - errors} passed, {errors} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
