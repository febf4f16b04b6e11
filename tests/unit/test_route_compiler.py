import random
import subprocess
import sys

import pytest

import route_compiler as rc
from route_compiler import Endpoint, RouteError

ip = rc.parse_address


def mismatches(routes, endpoints, addresses):
    return [address for address in addresses
            if rc.endpoint_lookup(endpoints, address) != rc.longest_prefix_match(routes, address)]


def probe_addresses(routes, rng, count):
    addresses = {0, 0xFFFFFFFF}
    for prefix, length, _ in routes:
        last = prefix + (1 << (32 - length)) - 1
        addresses.update(value & 0xFFFFFFFF for value in (prefix - 1, prefix, prefix + 1, last, last + 1))
    addresses.update(rng.getrandbits(32) for _ in range(count))
    return sorted(addresses)


def test_nested_prefixes_give_the_specified_endpoints():
    routes = [(ip("10.0.0.0"), 8, 1), (ip("10.1.0.0"), 16, 2)]
    assert rc.compile_routes(routes) == [
        Endpoint(0, 0, False), Endpoint(ip("10.0.0.0"), 1, True), Endpoint(ip("10.1.0.0"), 2, True),
        Endpoint(ip("10.2.0.0"), 1, True), Endpoint(ip("11.0.0.0"), 0, False)]


def test_deep_nesting():
    routes = [(ip("10.0.0.0"), 8, 1), (ip("10.1.0.0"), 16, 2), (ip("10.1.2.0"), 24, 3), (ip("10.1.2.3"), 32, 4)]
    endpoints = rc.compile_routes(routes)
    assert [e.first for e in endpoints] == [0, ip("10.0.0.0"), ip("10.1.0.0"), ip("10.1.2.0"), ip("10.1.2.3"),
                                            ip("10.1.2.4"), ip("10.1.3.0"), ip("10.2.0.0"), ip("11.0.0.0")]
    assert rc.endpoint_lookup(endpoints, ip("10.1.2.3")) == 4
    assert rc.endpoint_lookup(endpoints, ip("10.1.2.4")) == 3
    assert rc.endpoint_lookup(endpoints, ip("10.1.255.0")) == 2
    assert rc.endpoint_lookup(endpoints, ip("11.0.0.0")) is None


def test_default_route():
    endpoints = rc.compile_routes([(0, 0, 7), (ip("192.168.0.0"), 16, 3)])
    assert endpoints == [Endpoint(0, 7, True), Endpoint(ip("192.168.0.0"), 3, True), Endpoint(ip("192.169.0.0"), 7, True)]


def test_slash_zero_alone():
    assert rc.compile_routes([(0, 0, 5)]) == [Endpoint(0, 5, True)]


def test_host_routes_at_both_ends():
    endpoints = rc.compile_routes([(0, 32, 1), (0xFFFFFFFF, 32, 2)])
    assert endpoints == [Endpoint(0, 1, True), Endpoint(1, 0, False), Endpoint(0xFFFFFFFF, 2, True)]


def test_adjacent_ranges_with_one_result_merge():
    routes = [(ip("10.0.0.0"), 9, 1), (ip("10.128.0.0"), 9, 1), (ip("11.0.0.0"), 8, 1)]
    assert rc.compile_routes(routes) == [Endpoint(0, 0, False), Endpoint(ip("10.0.0.0"), 1, True),
                                         Endpoint(ip("12.0.0.0"), 0, False)]


def test_nested_prefix_with_the_same_next_hop_adds_nothing():
    routes = [(ip("10.0.0.0"), 8, 1), (ip("10.1.0.0"), 16, 1)]
    assert len(rc.compile_routes(routes)) == 3


def test_no_route_ranges_are_explicit():
    endpoints = rc.compile_routes([(ip("10.0.0.0"), 8, 1), (ip("12.0.0.0"), 8, 2)])
    assert [e.routed for e in endpoints] == [False, True, False, True, False]


def test_empty_list_is_one_no_route_endpoint():
    assert rc.compile_routes([]) == [Endpoint(0, 0, False)]


def test_overflow_is_refused():
    routes = [((10 << 24) + 4 * n, 32, 1) for n in range(512)]
    with pytest.raises(RouteError, match="1025 endpoints, more than the 1024"):
        rc.compile_routes(routes)
    assert len(rc.compile_routes(routes[:511])) == 1023


@pytest.mark.parametrize("text, message", [
    ("10.0.0.1/8 1", "host bits"),
    ("10.0.0.0/33 1", "LEN 0 to 32"),
    ("10.0.0.0/8 256", "outside 0 to 255"),
    ("10.0.0/8 1", "bad IPv4 address"),
    ("10.0.0.0/8", "expected"),
    ("10.0.0.0/8 1\n10.0.0.0/8 2", "given twice"),
    ("300.0.0.0/8 1", "bad IPv4 address"),
])
def test_bad_input_is_refused(text, message):
    with pytest.raises(RouteError, match=message):
        rc.parse_route_list(text)


def test_command_line_fails_clearly(tmp_path):
    path = tmp_path / "routes.txt"
    path.write_text("10.0.0.0/8 1\n10.0.0.1/32 2\n10.0.0.3/8 4\n")
    result = subprocess.run([sys.executable, rc.__file__, str(path)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "line 3" in result.stderr and "host bits" in result.stderr
    path.write_text("# core\n10.0.0.0/8 1\n10.1.0.0/16 2\n")
    result = subprocess.run([sys.executable, rc.__file__, str(path), "--writes", "--bank", "1"],
                            capture_output=True, text=True)
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == "host 0 write 0x1007 0x5"


@pytest.mark.parametrize("seed", range(8))
def test_endpoint_lookup_agrees_with_longest_prefix_match(seed):
    rng = random.Random(seed)
    routes = {}
    for _ in range(rng.randint(1, 300)):
        length = rng.choice([0, 1, 7, 8, 12, 16, 20, 23, 24, 28, 31, 32]) if rng.random() < 0.3 else rng.randint(8, 32)
        base = rng.choice(list(routes))[0] if routes and rng.random() < 0.5 else rng.getrandbits(32)
        prefix = base & rc.prefix_mask(length)
        routes[(prefix, length)] = rng.randrange(4)
    routes = [(prefix, length, nexthop) for (prefix, length), nexthop in routes.items()]
    endpoints = rc.compile_routes(routes)
    firsts = [e.first for e in endpoints]
    assert firsts == sorted(set(firsts)) and firsts[0] == 0
    assert all((a.nexthop, a.routed) != (b.nexthop, b.routed) for a, b in zip(endpoints, endpoints[1:]))
    assert mismatches(routes, endpoints, probe_addresses(routes, rng, 3000)) == []


def test_cross_check_sees_a_wrong_endpoint_list():
    routes = [(ip("10.0.0.0"), 8, 1), (ip("10.1.0.0"), 16, 2)]
    endpoints = rc.compile_routes(routes)
    addresses = probe_addresses(routes, random.Random(1), 100)
    assert mismatches(routes, endpoints[:3] + endpoints[4:], addresses)
    assert mismatches(routes, [e if e.first != ip("10.1.0.0") else Endpoint(e.first, 1, True) for e in endpoints],
                      addresses)


def decode(writes):
    """Apply host writes to a model of the staged table RAMs."""
    stage = {rc.STAGE_LOW: 0, rc.STAGE_HIGH: 0}
    ram = {}
    counts = {}
    for address, data in writes:
        if address in stage:
            stage[address] = data
        elif address == rc.TABLE_WRITE:
            ram[(data >> 30, data >> 16 & 1, data & 0x3FF)] = stage[rc.STAGE_HIGH] << 32 | stage[rc.STAGE_LOW]
        elif address in rc.ENDPOINT_COUNT:
            counts[rc.ENDPOINT_COUNT.index(address)] = data
    return ram, counts


def test_host_writes_encode_the_entries():
    routes = [(ip("10.0.0.0"), 8, 1), (ip("10.1.0.0"), 16, 2)]
    endpoints = rc.compile_routes(routes)
    stage = rc.Stage()
    writes = rc.endpoint_writes(1, endpoints, stage)
    writes += rc.nexthop_writes(1, {1: (2, 0x0211223344AA), 2: (7, 0x0211223344BB)}, stage)
    writes += rc.dscp_writes(1, {0: 0, 46: 1, 10: 0}, stage)
    ram, counts = decode(writes)
    assert counts == {1: 5}
    for index, endpoint in enumerate(endpoints):
        entry = ram[(rc.TABLE_ENDPOINT, 1, index)]
        assert entry & 0xFFFFFFFF == endpoint.first
        assert entry >> 32 & 0xFF == endpoint.nexthop and bool(entry >> 40 & 1) == endpoint.routed
    assert ram[(rc.TABLE_NEXTHOP, 1, 1)] == 1 << 51 | 2 << 48 | 0x0211223344AA
    assert ram[(rc.TABLE_NEXTHOP, 1, 2)] == 1 << 51 | 7 << 48 | 0x0211223344BB
    assert ram[(rc.TABLE_DSCP, 1, 46)] == 1 and ram[(rc.TABLE_DSCP, 1, 0)] == 0
    assert writes.index((rc.ENDPOINT_COUNT[1], 5)) > max(n for n, w in enumerate(writes) if w[0] == rc.TABLE_WRITE
                                                        and w[1] >> 30 == rc.TABLE_ENDPOINT)


def test_difference_writes_touch_only_changed_entries():
    old = rc.compile_routes([(ip("10.0.0.0"), 8, 1)])
    new = rc.compile_routes([(ip("10.0.0.0"), 8, 2)])
    writes = rc.endpoint_writes(0, new, rc.Stage(), previous=old)
    assert [w for w in writes if w[0] == rc.TABLE_WRITE] == [(rc.TABLE_WRITE, 1)]
    writes = rc.nexthop_writes(0, {2: (1, 5)}, rc.Stage(), previous={1: (1, 5)})
    ram, _ = decode(writes)
    assert ram[(rc.TABLE_NEXTHOP, 0, 1)] == 0 and ram[(rc.TABLE_NEXTHOP, 0, 2)] >> 51 == 1
