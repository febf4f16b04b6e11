#!/usr/bin/env python3

import argparse
import json
import re
import sys

# Every clock of the design with its frequency in MHz, as the specification gives it
CLOCK_PORTS = {"clk_25m": 25.0, **{f"rgmii_rxc[{phy}]": 125.0 for phy in range(8)}}
BANK_VOLTAGE = {0: "3.3", 2: "2.5", 3: "2.5", 6: "2.5", 7: "2.5"}
IO_TYPE_VOLTAGE = {"LVCMOS33": "3.3", "LVCMOS25": "2.5"}
EXPECTED_PINS = 123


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--pinout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="router_top")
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
    for port, mhz in CLOCK_PORTS.items():
        if frequency.get(port) != mhz:
            errors += fail(f"clock {port} is constrained to {frequency.get(port)} MHz, not {mhz}")
    for port in frequency:
        if port not in CLOCK_PORTS:
            errors += fail(f"frequency constraint on {port}, which is no clock input")

    checks = 5 * len(ports) + len(CLOCK_PORTS)
    print(f"{checks - errors} passed, {errors} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
