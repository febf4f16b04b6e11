#!/usr/bin/env python3
import argparse
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tools"))
import make_stimulus as ms  # noqa: E402
import route_compiler as rc  # noqa: E402
from make_stimulus import NUM_PORTS, PORT_COUNTERS, ip, mac_text, port_mac, host_mac, fcs, wire_ns  # noqa: E402

# HOST PATH REGISTERS
PUNT_CONTROL = 0x1020
HOST_PATH_STATUS = 0x1021
POLICER_RATE = 0x1030
POLICER_BURST = 0x1031
INJECT_WINDOW = 0x1800
DISCARDED_WORD = 380
PUNT_INTERRUPT = 1 << 8

# PUNT REASONS
ARP, LINK_LOCAL, LOCAL, TTL, NO_ROUTE = range(5)
ALL_REASONS = 0x1F

# COUNTERS
PUNTED, PUNT_POLICED, PUNT_FULL, PUNT_WITHDRAWN = 9, 22, 27, 31
INJECTED, INJECT_REFUSED = 258, 266
INGRESS_COUNTERS = (ms.RX_FRAMES, PUNTED, ms.DROP_NO_BUFFER, ms.DROP_DA, ms.DROP_NOT_IPV4, ms.DROP_HEADER,
                    ms.DROP_CHECKSUM, ms.DROP_TTL, ms.DROP_DEST, ms.DROP_NO_ROUTE, ms.DROP_NO_TABLE,
                    ms.DROP_SHORT, ms.FORWARDED, PUNT_POLICED, PUNT_FULL, PUNT_WITHDRAWN)
EGRESS_COUNTERS = (ms.DROP_QUEUE_LIMIT, ms.TX_FRAMES, ms.TX_UNDERRUN, ms.TX_BAD_ENDED, ms.TX_ECC)

# HOST TIMING ESTIMATES (ns)
# A byte on SPI takes 8 bits of 160 ns. Inject and punt figures follow the
# testbench's sequences, with the STATUS reads around each.
SPI_BYTE_NS = 1280
CORE_NS = 12.8
HOST_NEXTHOP = 100
BROADCAST = 0xFFFFFFFFFFFF


def inject_ns(length):
    return 4 * ms.READ_NS + ms.WRITE_NS + (3 + 4 * ((length + 3) // 4)) * SPI_BYTE_NS + 2000


def punt_ns(length, answered=False):
    read = 3 * ms.READ_NS + ms.WRITE_NS + (4 + 4 * ((length + 3) // 4 + 4)) * SPI_BYTE_NS + 2000
    return read + (inject_ns(max(60, length - 4)) if answered else 0)


def rate_value(tokens_per_second):
    """POLICER_RATE: tokens per 1024 core cycles, 8 integer and 16 fraction bits."""
    return min(round(tokens_per_second * 1024 * CORE_NS * 1e-9 * 65536), (1 << 24) - 1)


def router_address(port):
    return ip(f"192.168.{port}.1")


def neighbour_address(port):
    return ip(f"192.168.{port}.2")


def with_router(table):
    """The table with a /32 host route for each port's router address."""
    table.routes = list(table.routes) + [(router_address(port), 32, HOST_NEXTHOP + port) for port in range(NUM_PORTS)]
    table.nexthops = dict(table.nexthops)
    for port in range(NUM_PORTS):
        table.nexthops[HOST_NEXTHOP + port] = (port, port_mac(port))
    table.hosts = {HOST_NEXTHOP + port for port in range(NUM_PORTS)}
    return table


def checksum(data):
    return ~ms.ones_sum(data) & 0xFFFF


class HostBuilder(ms.Builder):
    def __init__(self, name, seed, scale):
        super().__init__(name, seed, scale)
        self.host_ports = set()

    def text(self):
        first, rest = super().text().split("\n", 1)
        command = f"tb/linerate_stimulus.py --case {self.name} --seed {self.seed} --scale {self.scale}"
        return f"{first}\n# written by {command}\n{rest}"

    # TABLES WITH HOST NEXT HOPS
    def load(self, bank, table, at=0, part=None):
        hosts = getattr(table, "hosts", set())
        if bank in self.busy:
            raise RuntimeError(f"bank {bank} is loaded while frames may be in flight on it; wait for it first")
        if part is None:
            for prefix, length, nexthop in table.routes:
                self.model(f"route {bank} {rc.format_address(prefix)}/{length} {nexthop}")
            for index, (port, mac) in sorted(table.nexthops.items()):
                self.model(f"nexthop {bank} {index} {port} {mac_text(mac)}" + (" host" if index in hosts else ""))
            for dscp, high in sorted(table.classes.items()):
                self.model(f"dscp {bank} {dscp} {high}")
        endpoints = rc.compile_routes(table.routes)
        nexthops = {index: (port, mac, index in hosts) for index, (port, mac) in table.nexthops.items()}
        previous = self.contents[bank] or (None, {}, None)
        writes = rc.endpoint_writes(bank, endpoints, self.stage, previous[0])
        for index in sorted(set(nexthops) | set(previous[1])):
            if previous[1].get(index) == nexthops.get(index):
                continue
            low, high = 0, 0
            if index in nexthops:
                port, mac, host = nexthops[index]
                low, high = rc.nexthop_entry(port, mac)
                high |= int(host) << 20
            writes += self.stage.entry(low, high, rc.TABLE_NEXTHOP, bank, index)
        writes += rc.dscp_writes(bank, table.classes, self.stage, previous[2])
        if part is not None:
            writes = writes[: int(len(writes) * part)]
        for number, (address, data) in enumerate(writes):
            self.write(address, data, at if number == 0 else 0)
        self.contents[bank] = None if part is not None else (endpoints, nexthops, dict(table.classes))

    def address_for(self, egress, table=None):
        table = table or self.table
        hosts = getattr(table, "hosts", set())
        forwarding = ms.Table([route for route in table.routes if route[2] not in hosts], table.nexthops, table.classes)
        return super().address_for(egress, forwarding)

    # HOST PATH CONFIGURATION
    def host_path(self, enables=ALL_REASONS, arp_rate=20_000, arp_burst=8, byte_rate=1_000_000,
                  byte_burst=16_000, rates=None, at=0):
        """Policers, PUNT_CONTROL and the reset-seen bit cleared; rates maps a reason to (rate, burst)."""
        settings = {ARP: (arp_rate, arp_burst)}
        settings.update({reason: (byte_rate, byte_burst) for reason in (LINK_LOCAL, LOCAL, TTL, NO_ROUTE)})
        settings.update(rates or {})
        for number, reason in enumerate(sorted(settings)):
            rate, burst = settings[reason]
            self.write(POLICER_RATE + 2 * reason, rate_value(rate), at if number == 0 else 0)
            self.write(POLICER_BURST + 2 * reason, burst)
        self.write(PUNT_CONTROL, enables)
        self.write(HOST_PATH_STATUS, 1)
        return self.host_time + ms.SETTLE_NS

    def configure_host(self, table=None, poll_ns=20_000, answer=1, **settings):
        table = table or with_router(ms.table_a())
        self.model(f"controlplane {poll_ns} {answer}")
        for port in range(NUM_PORTS):
            self.model(f"routeraddr {rc.format_address(router_address(port))} {port}")
        self.configure(table)
        return self.host_path(**settings)

    def reconfigure(self, table, **settings):
        self.port_macs()
        self.load(0, table)
        self.activate(0, table)
        return self.host_path(**settings)

    # FRAMES
    def frame_id(self, port):
        sequence = self.sequence[port]
        self.sequence[port] += 1
        return sequence, (port << 24 | sequence).to_bytes(4, "big")

    def arp_request(self, port, target, broadcast=True, operation=1):
        _, frame_id = self.frame_id(port)
        ethernet = (BROADCAST if broadcast else port_mac(port)).to_bytes(6, "big")
        ethernet += host_mac(port).to_bytes(6, "big") + b"\x08\x06"
        arp = bytes.fromhex("000108000604") + operation.to_bytes(2, "big")
        arp += host_mac(port).to_bytes(6, "big") + neighbour_address(port).to_bytes(4, "big")
        arp += bytes(6) + target.to_bytes(4, "big")
        body = (ethernet + arp + frame_id).ljust(60, b"\0")
        return body + fcs(body)

    def echo_request(self, port, destination, length, ttl=64, bad_checksum=False):
        """An ICMP echo request of LENGTH bytes with FCS."""
        sequence, frame_id = self.frame_id(port)
        total = length - 18
        header = bytearray(20)
        header[0] = 0x45
        header[2:4] = total.to_bytes(2, "big")
        header[4:6] = (sequence & 0xFFFF).to_bytes(2, "big")
        header[8] = ttl
        header[9] = 1
        header[12:16] = neighbour_address(port).to_bytes(4, "big")
        header[16:20] = destination.to_bytes(4, "big")
        value = checksum(header)
        header[10:12] = (value ^ (0x0101 if bad_checksum else 0)).to_bytes(2, "big")
        message = bytearray(b"\x08\x00\x00\x00" + (0x4000 | port).to_bytes(2, "big") +
                            (sequence & 0xFFFF).to_bytes(2, "big") + frame_id)
        message += self.rng.randbytes(total - 20 - len(message))
        message[2:4] = checksum(message).to_bytes(2, "big")
        body = port_mac(port).to_bytes(6, "big") + host_mac(port).to_bytes(6, "big") + b"\x08\x00"
        body += bytes(header) + bytes(message)
        return body + fcs(body)

    def link_local(self, port, length, group=5, ttl=1, destination=None):
        address = destination if destination is not None else ip("224.0.0.0") | group
        return self.ipv4(port, address, length, ttl=ttl, da=0x01005E000000 | group)

    def ttl_expired(self, port, egress, length, ttl=1):
        return self.ipv4(port, self.address_for(egress), length, ttl=ttl)

    def no_route(self, port, length, ttl=64):
        return self.ipv4(port, self.unrouted_address(), length, ttl=ttl)

    def inject_frame(self, port, length):
        """Bytes without FCS, as the host writes them."""
        _, frame_id = self.frame_id(port)
        data = ms.nexthop_mac(port, 3).to_bytes(6, "big") + port_mac(port).to_bytes(6, "big") + b"\x88\xb5" + frame_id
        return (data + self.rng.randbytes(max(0, length - len(data))))[:length]

    # HOST LINES
    def inject(self, port, high, data, at=0):
        self.host_ports.add(port)
        return self.host(f"inject {port} {high} {data.hex()}", at, inject_ns(len(data)))

    def controlplane_work(self, duration):
        """Holds later host lines back by the control plane's estimated share of the bus."""
        self.host_time += duration

    # TRAFFIC
    def stream(self, port, egress, start, stop, lengths, specials=(), flags=(), gap=0, dscp=0):
        """Frames from PORT to EGRESS from START to STOP, each special (time, frame) sent in their place at its time."""
        pending = sorted(specials, key=lambda item: item[0])
        time = start
        while True:
            if pending and pending[0][0] <= max(time, self.port_time[port]):
                self.send(port, pending.pop(0)[1], at=time)
            else:
                frame = self.ipv4(port, self.address_for(egress), lengths(), dscp=dscp)
                if max(time, self.port_time[port]) + wire_ns(len(frame)) > stop:
                    self.sequence[port] -= 1
                    break
                self.send(port, frame, at=time, flags=flags, egress=egress)
            time = self.port_time[port] + (self.rng.randint(0, gap) if gap else 0)
        for _, frame in pending:
            self.send(port, frame)

    def need_host(self, ingress=range(NUM_PORTS), egress=range(NUM_PORTS)):
        for port in ingress:
            self.need(port, *INGRESS_COUNTERS)
        for port in egress:
            self.need(port, *EGRESS_COUNTERS)
        for port in sorted(self.host_ports | set(egress)):
            self.counters.update((INJECTED + port, INJECT_REFUSED + port))


CASES = {}


def case(function):
    CASES[function.__name__[5:]] = function
    return function


def spread(b, start, stop, count):
    return sorted(start + b.rng.uniform(0.05, 0.95) * (stop - start) for _ in range(count))


# CASES
@case
def case_tb_host_path(b):
    # A few ARP requests and pings answered on ports 0 and 1, one punt of
    # each other reason and a refused and two accepted injects, beside
    # flows from ports 2 and 3 to idle ports 6 and 7. The accepted injects
    # follow window writes that break the word run, which their own word 0
    # starts again.
    # The buckets start empty, and each IPv4 punt needs 1552 bytes of them at
    # its head, so the punts wait until 300 us of the byte rate have filled them.
    start = b.configure_host(poll_ns=20_000, arp_rate=20_000, byte_rate=15_000_000)
    at = start + 300_000
    specials = {
        0: [(at, b.arp_request(0, router_address(0))),
            (at + 40_000, b.echo_request(0, router_address(0), 98)),
            (at + 80_000, b.arp_request(0, ip("192.168.0.77")))],
        1: [(at + 20_000, b.arp_request(1, router_address(1), broadcast=False)),
            (at + 60_000, b.echo_request(1, router_address(1), 150, ttl=1)),
            (at + 100_000, b.link_local(1, 90))],
        2: [(at + 30_000, b.ttl_expired(2, 6, 120))],
        3: [(at + 50_000, b.no_route(3, 200))],
    }
    for port in (0, 1):
        for time, frame in specials[port]:
            b.send(port, frame, at=time)
    for port, egress in ((2, 6), (3, 7)):
        b.stream(port, egress, start, at + 200_000, lambda: b.rng.randint(64, 300), specials[port],
                 flags=("lat",), gap=3000)
    b.inject(4, 0, b.inject_frame(4, 59), at=at + 150_000)
    b.write(INJECT_WINDOW + DISCARDED_WORD, 0x5A5A5A5A)
    b.inject(4, 0, b.inject_frame(4, 60))
    for word in range(6):
        b.write(INJECT_WINDOW + word, 0xA5A5A5A5)
    b.write(INJECT_WINDOW + DISCARDED_WORD, 0x5A5A5A5A)
    b.inject(5, 1, b.inject_frame(5, 1518))
    b.need_host(ingress=range(4), egress=(0, 1, 4, 5, 6, 7))
    return b.finish()


@case
def case_host_answer_linerate(b):
    # Every port forwards at line rate to the next one and sends an ARP
    # request and a ping for its router address among its frames
    start = b.configure_host(byte_rate=15_000_000, byte_burst=16_000)
    stop = start + ms.scaled(b, 5000, 500)
    for port in range(NUM_PORTS):
        middle = (start + stop) // 2
        specials = [(b.rng.randint(start + 200_000, middle), b.arp_request(port, router_address(port),
                                                                          broadcast=port % 2 == 0)),
                    (b.rng.randint(middle, stop - 100_000),
                     b.echo_request(port, router_address(port), b.rng.randint(64, 400)))]
        b.stream(port, (port + 1) % NUM_PORTS, start, stop, lambda: b.rng.randint(64, 1518), specials)
    b.need_host()
    return b.finish()


@case
def case_host_punt_reasons(b):
    # Every reason and its overlaps with the earlier checks, first with every
    # reason enabled, then with ARP and local alone, then with none, beside
    # flows to idle ports. A PUNT_CONTROL write can wait for the control
    # plane's answer to a frame, so the next phase's frames begin 1 ms after it.
    start = b.configure_host(byte_rate=15_000_000, byte_burst=40_000)
    phase = ms.scaled(b, 3000, 1500)
    rng = b.rng

    def punts(port):
        egress = (port + 1) % NUM_PORTS
        kinds = [
            b.ttl_expired(port, egress, rng.randint(64, 300)),
            b.ttl_expired(port, egress, 64, ttl=0),
            b.no_route(port, rng.randint(64, 300)),
            b.no_route(port, 64, ttl=1),
            b.link_local(port, rng.randint(64, 200)),
            b.link_local(port, 80, group=0xFB, ttl=255),
            b.link_local(port, 80, destination=ip("224.0.1.1")),
            b.ipv4(port, ip("224.0.0.5"), 80, da=0x01005E000105),
            b.echo_request(port, router_address(port), 64, ttl=1),
            b.echo_request(port, router_address(port), 90, bad_checksum=True),
            b.arp_request(port, ip(f"192.168.{port}.9")),
            b.arp_request(port, router_address(port), broadcast=port % 2 == 1),
        ]
        if b.full:
            return kinds
        return [kinds[(port + k) % len(kinds)] for k in range(0, len(kinds), 4)]

    time = start
    for enables in (ALL_REASONS, 1 << ARP | 1 << LOCAL, 0):
        if enables != ALL_REASONS:
            b.write(PUNT_CONTROL, enables, at=time)
            time = b.host_time + 30_000
        stop = time + phase
        for port in range(NUM_PORTS):
            frames = punts(port)
            specials = list(zip(spread(b, time + 1_000_000, stop - 20_000, len(frames)), frames))
            b.stream(port, (port + 1) % NUM_PORTS, time, stop, lambda: rng.randint(64, 600), specials,
                     flags=("lat",), gap=4000)
        time = max(stop, b.host_time) + 30_000
    b.need_host()
    return b.finish()


@case
def case_host_punt_flood(b):
    # Every port at line rate, half of it punts of every reason far over
    # the policers, half flows to the next port, which no other port uses.
    # The host reads the ring only once the ports are quiet.
    start = b.configure_host(poll_ns=1_000_000_000, arp_rate=1000, arp_burst=2, byte_rate=200_000,
                             byte_burst=3100)
    stop = start + ms.scaled(b, 2000, 200)
    rng = b.rng
    for port in range(NUM_PORTS):
        egress = (port + 1) % NUM_PORTS
        time = start
        count = 0
        while True:
            if count % 2:
                kind = count // 2 % 5
                length = rng.randint(64, 1518)
                frame = (b.arp_request(port, router_address(port)),
                         b.link_local(port, length),
                         b.echo_request(port, router_address(port), length),
                         b.ttl_expired(port, egress, length),
                         b.no_route(port, length))[kind]
                flags, target = (), None
            else:
                frame, target = b.flow_frame(port, egress, rng.randint(64, 1518))
                flags = ("lat",)
            if max(time, b.port_time[port]) + wire_ns(len(frame)) > stop:
                b.sequence[port] -= 1
                break
            b.send(port, frame, at=time if count == 0 else None, flags=flags, egress=target)
            count += 1
    b.need_host()
    return b.finish()


@case
def case_host_arp_policer(b):
    # Long pings to the router from every port far over the local policer,
    # ARP requests for the router within theirs, and ARP for other
    # addresses, which is dropped
    start = b.configure_host(arp_rate=20_000, arp_burst=8, rates={LOCAL: (100_000, 3100)})
    stop = start + ms.scaled(b, 6000, 800)
    rng = b.rng
    for port in range(NUM_PORTS):
        arps = 2 if b.full else 1
        specials = [(time, b.arp_request(port, router_address(port), broadcast=rng.random() < 0.7))
                    for time in spread(b, start + 400_000, stop, arps)]
        specials += [(time, b.arp_request(port, ip(f"192.168.{port}.{rng.randint(3, 250)}")))
                     for time in spread(b, start, stop, 2)]
        specials.sort(key=lambda item: item[0])
        time = start + rng.randint(0, 20_000)
        while True:
            if specials and specials[0][0] <= max(time, b.port_time[port]):
                b.send(port, specials.pop(0)[1], at=time)
            else:
                frame = b.echo_request(port, router_address(port), rng.randint(1400, 1518))
                if max(time, b.port_time[port]) + wire_ns(len(frame)) > stop:
                    b.sequence[port] -= 1
                    break
                b.send(port, frame, at=time)
            time = b.port_time[port] + rng.randint(10_000, 30_000)
        for _, frame in specials:
            b.send(port, frame)
    b.need_host(egress=range(NUM_PORTS))
    return b.finish()


@case
def case_host_inject_lengths(b):
    # Injects of 59 to 64 and 1515 to 1519 bytes in both classes on ports 0
    # to 3 while ports 4 to 7 send to ports 0 to 3 and the other way round
    start = b.configure_host()
    lengths = [59, 60, 61, 62, 63, 64, 1515, 1516, 1517, 1518, 1519] if b.full else [59, 60, 1518, 1519]
    at = start + 20_000
    for number, length in enumerate(lengths):
        b.inject(number % 4, number // 4 % 2, b.inject_frame(number % 4, length), at=at if number == 0 else 0)
    stop = b.host_time
    for port in range(4, NUM_PORTS):
        b.stream(port, port - 4, start, stop, lambda: b.rng.randint(64, 1518), gap=20_000)
    b.need_host(ingress=range(4, NUM_PORTS), egress=range(4))
    return b.finish()


@case
def case_host_inject_linerate(b):
    # Injects on every port while every port forwards at line rate to the
    # next, then injects to port 1 while ports 0, 2 and 3 hold its queue at
    # the limit with 1518-byte frames
    start = b.configure_host()
    rng = b.rng
    first = ms.scaled(b, 2000, 300)
    count = 2 if b.full else 1
    for round_number in range(count):
        for port in range(NUM_PORTS):
            at = start + 30_000 if round_number == 0 and port == 0 else 0
            b.inject(port, rng.randint(0, 1), b.inject_frame(port, rng.randint(60, 300)), at=at)
    middle = max(start + first, b.host_time)
    ms.line_rate_all(b, start, middle, lambda port: rng.randint(64, 1518), lambda port: (port + 1) % NUM_PORTS,
                     flags=("hold",))

    at = middle + 20_000
    for number in range(2 * count):
        b.inject(1, number % 2, b.inject_frame(1, rng.choice((60, 200, 1000))), at=at + 400_000 if number == 0 else 0)
    stop = max(middle + ms.scaled(b, 2500, 800), b.host_time)
    for port in (0, 2, 3):
        b.line_rate(port, at, stop, lambda p=port: b.flow_frame(p, 1, 1518), flags=("hold",))
    b.stream(4, 5, at, stop, lambda: rng.choice((64, 128, 256, 512, 1518)), flags=("lat",), gap=8000)
    b.need_host()
    return b.finish()


@case
def case_host_table_flip(b):
    # Bank 1 is loaded and activated while pings, traceroute probes and
    # frames without a route are punted, an inject goes to every port during
    # the flip, and bank 0 is reloaded once its count is zero
    table = with_router(ms.table_a())
    start = b.configure_host(table)
    rng = b.rng
    b.load(1, with_router(ms.table_b()), at=start + 100_000)
    b.activate(1, with_router(ms.table_b()))
    for port in range(NUM_PORTS):
        b.inject(port, 0, b.inject_frame(port, 64))
    b.waitbank(0)
    b.load(0, with_router(ms.table_c()))
    b.activate(0, with_router(ms.table_c()))
    b.waitbank(1)
    stop = b.host_time + ms.scaled(b, 300, 100)

    for port in range(NUM_PORTS):
        destination = (port + 1) % NUM_PORTS
        probes = []
        for _ in range(2 if b.full else 1):
            probes.append(b.echo_request(port, router_address(port), rng.randint(64, 200)))
            for ttl in (1, 2, 3):
                address = ip(f"10.{destination}.0.0") | rng.getrandbits(15)
                probes.append(b.ipv4(port, address, 100, ttl=ttl))
            probes.append(b.no_route(port, rng.randint(64, 200)))
        specials = list(zip(spread(b, start + 150_000, stop - 100_000, len(probes)), probes))

        time = start
        while True:
            if specials and specials[0][0] <= max(time, b.port_time[port]):
                b.send(port, specials.pop(0)[1], at=time)
            else:
                address = ip(f"10.{destination}.0.0") | rng.getrandbits(15)
                frame = b.ipv4(port, address, rng.choice((64, 200, 512, 1518)), dscp=46)
                if max(time, b.port_time[port]) + wire_ns(len(frame)) > stop:
                    b.sequence[port] -= 1
                    break
                b.send(port, frame, at=time)
            time = b.port_time[port] + rng.randint(0, 3000)
        for _, frame in specials:
            b.send(port, frame)
    b.need_host()
    return b.finish()


@case
def case_host_core_reset(b):
    # A soft reset while ports 0 to 3 punt at line rate and ports 4 to 7
    # forward, an inject while the reset-seen bit is still set, and the
    # configuration again
    table = with_router(ms.table_a())
    start = b.configure_host(table, rates={NO_ROUTE: (4_000_000, 4000)})
    rng = b.rng
    reset_at = start + ms.scaled(b, 600, 200)
    b.core_reset(at=reset_at)
    b.waitready(estimate=ms.SOFT_READY_NS)
    # The inject is refused, so the status shows the reset and the refusal,
    # which stays until a descriptor is accepted.
    b.inject(5, 0, b.inject_frame(5, 60))
    b.read(HOST_PATH_STATUS, 0x5)
    b.reconfigure(table, rates={NO_ROUTE: (4_000_000, 4000)})
    b.inject(5, 0, b.inject_frame(5, 60))
    stop = b.host_time + ms.scaled(b, 600, 200)
    for port in range(4):
        b.line_rate(port, start, stop, lambda p=port: (b.no_route(p, rng.randint(64, 600)), None))
    ms.line_rate_all(b, start, stop, lambda port: rng.randint(64, 1518), lambda port: 4 + (port - 2) % 4,
                     flags=(), ports=range(4, NUM_PORTS))
    for port in range(NUM_PORTS):
        b.need(port, ms.RX_ABORT)
    b.need_host()
    return b.finish()


@case
def case_host_pll_unlock(b):
    # A PLL unlock in the middle of the window write of a 1518-byte inject
    # and another in the middle of the window read of a 1518-byte ping, each
    # followed by an inject while the reset-seen bit is set and the
    # configuration again
    table = with_router(ms.table_a())
    start = b.configure_host(table)
    rng = b.rng

    # Unlock in the inject's window write
    at = start + 100_000
    b.inject(2, 0, b.inject_frame(2, 1518), at=at)
    b.pll_unlock(at + 1_000_000)
    b.waitready(at=at + 2_200_000)
    b.inject(2, 0, b.inject_frame(2, 60))
    b.reconfigure(table)
    b.inject(2, 0, b.inject_frame(2, 1518))

    # Unlock in the punt read
    at = b.host_time + 200_000
    b.send(3, b.echo_request(3, router_address(3), 1518), at=at)
    b.pll_unlock(at + 1_000_000)
    b.waitready(at=at + 2_200_000)
    b.inject(3, 1, b.inject_frame(3, 60))
    b.reconfigure(table)
    at = b.host_time + 50_000
    b.send(3, b.echo_request(3, router_address(3), rng.randint(64, 300)), at=at)
    b.send(0, b.arp_request(0, router_address(0)), at=at + 10_000)
    b.controlplane_work(2 * punt_ns(300, answered=True))

    # Flows from ports 4 to 7 beside, to ports 0, 1, 5 and 6
    stop = b.host_time
    for port, egress in ((4, 0), (5, 1), (6, 5), (7, 6)):
        b.stream(port, egress, start, stop, lambda: rng.randint(64, 1518), gap=30_000)
    for port in range(NUM_PORTS):
        b.need(port, ms.RX_ABORT, *ms.BAD_ENDINGS)
    b.need_host()
    return b.finish()


@case
def case_host_burst_past_end(b):
    # Frames without a route from ports 0 to 3, so that a copy is often
    # writing behind the frame that the host reads to four words past its
    # end, and ports 4 to 7 at line rate to each other
    start = b.configure_host(poll_ns=2000, answer=0, byte_rate=4_000_000, byte_burst=16_000)
    stop = start + ms.scaled(b, 6000, 1000)
    rng = b.rng
    for port in range(4):
        time = start + rng.randint(0, 100_000)
        while True:
            length = rng.randint(64, 1518) if rng.random() < 0.1 else rng.randint(64, 300)
            frame = b.no_route(port, length)
            if max(time, b.port_time[port]) + wire_ns(length) > stop:
                b.sequence[port] -= 1
                break
            b.send(port, frame, at=time)
            time = b.port_time[port] + rng.randint(200_000, 900_000)
    ms.line_rate_all(b, start, stop, lambda port: rng.randint(64, 1518), lambda port: 4 + (port - 3) % 4,
                     ports=range(4, NUM_PORTS))
    b.need_host()
    return b.finish()


def generate(name, seed, scale="full"):
    if name not in CASES:
        raise KeyError(f"unknown case {name!r}; cases: {', '.join(sorted(CASES))}")
    return CASES[name](HostBuilder(name, seed, scale))


# LOOPBACK THROUGHPUT
def loopback(arguments):
    generator = random.Random(arguments.seed)
    payload = bytes(generator.randrange(256) for _ in range(arguments.maximum))
    with open(arguments.output, "w") as stimulus:
        stimulus.write(f"case linerate {arguments.seed}\n")
        for port in range(8):
            stimulus.write(f"ppm {port} {generator.uniform(-100, 100):.3f}\n")
            stimulus.write(f"drift {port} {generator.uniform(-50, 50):.3f}\n")
        # Every frame of a port has the same AT, so the port sends back to
        # back with the 12-byte gap from that time on.
        start = arguments.start * 1000.0
        budget = arguments.microseconds * 1000.0 / 8.0
        for port in range(8):
            used = 0.0
            index = 0
            while True:
                length = generator.randint(arguments.minimum, arguments.maximum)
                if used + length + 20 > budget:
                    break
                used += length + 20
                body = bytes([2, 0, 0, 0, 0, 1, 2, 0, 0, 0, 0, port, 8, 0])
                body += bytes([index & 0xFF]) + payload[: length - 19]
                frame = body + zlib.crc32(body).to_bytes(4, "little")
                stimulus.write(f"frame {port} {start:.0f} - {frame.hex()}\n")
                index += 1
        stimulus.write(f"end {start + arguments.microseconds * 1000.0:.0f}\n")


def main():
    parser = argparse.ArgumentParser(
        description="Writes back-to-back frames on all eight ports for testbench throughput runs, "
                    "or with --case one of the host packet path cases.")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--case", help="host packet path case; --list names them")
    parser.add_argument("--list", action="store_true", help="print the host packet path cases")
    parser.add_argument("--scale", choices=("full", "ci"), default="full")
    parser.add_argument("--microseconds", type=float, default=1000.0, help="traffic length")
    parser.add_argument("--start", type=float, default=60.0, help="first frame, us after reset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--minimum", type=int, default=64)
    parser.add_argument("--maximum", type=int, default=1518)
    arguments = parser.parse_args()
    if arguments.list:
        print("\n".join(sorted(CASES)))
        return 0
    if arguments.output is None:
        parser.error("an output file is needed")
    if arguments.case is None:
        loopback(arguments)
        return 0
    try:
        text = generate(arguments.case, arguments.seed, arguments.scale)
    except (KeyError, rc.RouteError, ValueError, RuntimeError) as error:
        print(f"linerate_stimulus: error: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
