#!/usr/bin/env python3

import argparse
import bisect
import sys
from dataclasses import dataclass

MAX_ENDPOINTS = 1024
NUM_NEXTHOPS = 256
NUM_PORTS = 8

# CORE REGISTERS
BANK_CONTROL = 0x1004
ENDPOINT_COUNT = (0x1006, 0x1007)
STAGE_LOW = 0x1008
STAGE_HIGH = 0x1009
TABLE_WRITE = 0x100A
TABLE_ENDPOINT, TABLE_NEXTHOP, TABLE_DSCP = 0, 1, 2


class RouteError(Exception):
    pass


@dataclass(frozen=True)
class Endpoint:
    first: int
    nexthop: int
    routed: bool


def parse_address(text):
    parts = text.split(".")
    if len(parts) != 4 or not all(part.isdigit() and len(part) <= 3 for part in parts):
        raise RouteError(f"bad IPv4 address {text!r}")
    value = 0
    for part in parts:
        octet = int(part)
        if octet > 255:
            raise RouteError(f"bad IPv4 address {text!r}")
        value = value << 8 | octet
    return value


def format_address(value):
    return ".".join(str(value >> shift & 0xFF) for shift in (24, 16, 8, 0))


def prefix_mask(length):
    return 0 if length == 0 else (0xFFFFFFFF << (32 - length)) & 0xFFFFFFFF


def parse_prefix(text):
    address, slash, length_text = text.partition("/")
    if not slash or not length_text.isdigit() or int(length_text) > 32:
        raise RouteError(f"bad prefix {text!r}: expected A.B.C.D/LEN with LEN 0 to 32")
    prefix = parse_address(address)
    length = int(length_text)
    if prefix & ~prefix_mask(length) & 0xFFFFFFFF:
        raise RouteError(f"prefix {text} has host bits set")
    return prefix, length


def check_routes(routes):
    seen = {}
    for prefix, length, nexthop in routes:
        if not 0 <= length <= 32 or not 0 <= prefix <= 0xFFFFFFFF:
            raise RouteError(f"bad prefix {prefix:#x}/{length}")
        if prefix & ~prefix_mask(length) & 0xFFFFFFFF:
            raise RouteError(f"prefix {format_address(prefix)}/{length} has host bits set")
        if not 0 <= nexthop < NUM_NEXTHOPS:
            raise RouteError(f"next hop {nexthop} of {format_address(prefix)}/{length} is outside 0 to 255")
        if (prefix, length) in seen:
            raise RouteError(f"prefix {format_address(prefix)}/{length} is given twice")
        seen[(prefix, length)] = nexthop


def parse_route_list(text):
    """Lines of 'A.B.C.D/LEN NEXTHOP'; '#' starts a comment."""
    routes = []
    for number, raw in enumerate(text.splitlines(), 1):
        words = raw.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2 or not words[1].isdigit():
            raise RouteError(f"line {number}: expected 'A.B.C.D/LEN NEXTHOP', got {raw.strip()!r}")
        try:
            prefix, length = parse_prefix(words[0])
        except RouteError as error:
            raise RouteError(f"line {number}: {error}") from None
        routes.append((prefix, length, int(words[1])))
    check_routes(routes)
    return routes


def longest_prefix_match(routes, address):
    """Next hop of the longest prefix covering address, or None. Works from the prefixes directly."""
    best_length, best = -1, None
    for prefix, length, nexthop in routes:
        if length > best_length and address & prefix_mask(length) == prefix:
            best_length, best = length, nexthop
    return best


class PrefixIndex:
    def __init__(self, routes):
        self.by_length = [{} for _ in range(33)]
        for prefix, length, nexthop in routes:
            self.by_length[length][prefix] = nexthop

    def lookup(self, address):
        for length in range(32, -1, -1):
            nexthop = self.by_length[length].get(address & prefix_mask(length))
            if nexthop is not None:
                return nexthop
        return None


def compile_routes(routes, limit=MAX_ENDPOINTS):
    """Sorted endpoints, the first at 0.0.0.0, adjacent equal results merged, no-route ranges explicit."""
    check_routes(routes)
    boundaries = {0}
    for prefix, length, _ in routes:
        boundaries.add(prefix)
        after = prefix + (1 << (32 - length))
        if after <= 0xFFFFFFFF:
            boundaries.add(after)
    index = PrefixIndex(routes)
    endpoints = []
    for first in sorted(boundaries):
        nexthop = index.lookup(first)
        entry = Endpoint(first, nexthop or 0, nexthop is not None)
        if endpoints and (endpoints[-1].nexthop, endpoints[-1].routed) == (entry.nexthop, entry.routed):
            continue
        endpoints.append(entry)
    if len(endpoints) > limit:
        raise RouteError(f"{len(endpoints)} endpoints, more than the {limit} a bank holds")
    return endpoints


def endpoint_lookup(endpoints, address):
    """The design's search: the last endpoint whose first address is at most address."""
    firsts = [endpoint.first for endpoint in endpoints]
    position = bisect.bisect_right(firsts, address) - 1
    if position < 0:
        return None
    endpoint = endpoints[position]
    return endpoint.nexthop if endpoint.routed else None


# HOST REGISTER WRITES
def table_write_word(table, bank, index):
    return table << 30 | bank << 16 | index


class Stage:
    """Tracks STAGE_LOW and STAGE_HIGH so that repeated values are not written again."""

    def __init__(self):
        self.low = None
        self.high = None

    def forget(self):
        self.low = self.high = None

    def entry(self, low, high, table, bank, index):
        writes = []
        if low != self.low:
            writes.append((STAGE_LOW, low))
            self.low = low
        if high != self.high:
            writes.append((STAGE_HIGH, high))
            self.high = high
        writes.append((TABLE_WRITE, table_write_word(table, bank, index)))
        return writes


def endpoint_entry(endpoint):
    return endpoint.first, int(endpoint.routed) << 8 | endpoint.nexthop


def nexthop_entry(port, mac, valid=True):
    if not 0 <= port < NUM_PORTS or not 0 <= mac < 1 << 48:
        raise RouteError(f"bad next hop: port {port}, MAC {mac:#x}")
    return mac & 0xFFFFFFFF, int(valid) << 19 | port << 16 | mac >> 32


def endpoint_writes(bank, endpoints, stage=None, previous=None):
    """Entries that differ from previous (the bank's known contents), then ENDPOINT_COUNT."""
    stage = stage or Stage()
    writes = []
    for index, endpoint in enumerate(endpoints):
        if previous is not None and index < len(previous) and previous[index] == endpoint:
            continue
        writes += stage.entry(*endpoint_entry(endpoint), TABLE_ENDPOINT, bank, index)
    writes.append((ENDPOINT_COUNT[bank], len(endpoints)))
    return writes


def nexthop_writes(bank, nexthops, stage=None, previous=None):
    """nexthops maps index to (port, mac); indices valid in previous but gone now are invalidated."""
    stage = stage or Stage()
    writes = []
    previous = previous or {}
    for index in sorted(set(nexthops) | set(previous)):
        if index in nexthops:
            if previous.get(index) == nexthops[index]:
                continue
            low, high = nexthop_entry(*nexthops[index])
        else:
            low, high = 0, 0
        writes += stage.entry(low, high, TABLE_NEXTHOP, bank, index)
    return writes


def dscp_writes(bank, classes, stage=None, previous=None):
    """classes maps DSCP to 1 for high class, 0 for low."""
    stage = stage or Stage()
    writes = []
    previous = previous or {}
    for dscp in sorted(classes, key=lambda value: (classes[value], value)):
        if previous.get(dscp) == classes[dscp]:
            continue
        writes += stage.entry(classes[dscp], 0, TABLE_DSCP, bank, dscp)
    return writes


def activate_write(bank):
    return BANK_CONTROL, 1 << 31 | bank


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compile a prefix list into the range endpoints of one table bank.")
    parser.add_argument("routes", help="prefix list, one 'A.B.C.D/LEN NEXTHOP' a line")
    parser.add_argument("--bank", type=int, choices=(0, 1), default=0)
    parser.add_argument("--writes", action="store_true", help="print host writes as stimulus lines")
    args = parser.parse_args(argv)
    try:
        with open(args.routes) as handle:
            routes = parse_route_list(handle.read())
        endpoints = compile_routes(routes)
    except (OSError, RouteError) as error:
        print(f"route_compiler: error: {error}", file=sys.stderr)
        return 1
    if args.writes:
        for address, data in endpoint_writes(args.bank, endpoints):
            print(f"host 0 write {address:#06x} {data:#x}")
    else:
        for index, endpoint in enumerate(endpoints):
            result = f"next hop {endpoint.nexthop}" if endpoint.routed else "no route"
            print(f"{index:4d} {format_address(endpoint.first):15s} {result}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
