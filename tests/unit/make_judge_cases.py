#!/usr/bin/env python3

import os
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tools"))
sys.path.insert(0, HERE)
import make_stimulus as ms  # noqa: E402
import route_compiler as rc  # noqa: E402
from ideal_trace import ideal_trace  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def small_table(variant=0):
    routes = [(ms.ip("10.0.0.0"), 8, 1), (ms.ip("10.1.0.0"), 16, 2), (ms.ip("10.1.2.3"), 32, 3)]
    nexthops = {1: (2, ms.nexthop_mac(1, variant)), 2: (3, ms.nexthop_mac(2, variant)),
                3: (2, ms.nexthop_mac(3, variant))}
    return ms.Table(routes, nexthops, {0: 0, 46: 1})


def basic_case():
    b = ms.Builder("judge_basic", "1", "ci")
    start = b.configure(small_table())
    time = start
    plan = [
        (0, "10.9.0.1", {}), (0, "10.9.0.2", {"dscp": 46}), (0, "10.200.1.1", {}), (0, "10.9.0.3", {}),
        (1, "10.1.7.7", {}), (1, "10.1.7.8", {"ttl": 1}), (1, "10.1.7.9", {"bad_fcs": True}), (1, "10.1.9.9", {}),
        (4, "10.1.2.3", {}), (4, "11.0.0.1", {}), (4, "10.1.2.3", {"lat": True}), (0, "10.9.0.4", {}),
    ]
    for port, destination, options in plan:
        flags = ("lat",) if options.pop("lat", False) else ()
        frame = b.ipv4(port, ms.ip(destination), 100, **options)
        b.send(port, frame, at=time, flags=flags)
        time += 3000
    b.need(1, ms.DROP_TTL, ms.RX_FCS, ms.FORWARDED)
    b.need(4, ms.DROP_NO_ROUTE)
    b.need(3, *ms.BAD_ENDINGS)
    b.need(2, ms.TX_FRAMES)
    return b.finish(basic=False)


def flip_case():
    b = ms.Builder("judge_flip", "1", "ci")
    start = b.configure(small_table(0))
    b.load(1, small_table(1), at=start)
    b.activate(1, small_table(1))
    stop = b.host_time + 40_000
    b.line_rate(0, start, stop, lambda: (b.ipv4(0, ms.ip("10.9.0.0") | b.rng.getrandbits(16), 64), 2))
    return b.finish(basic=False)


def reload_case(wait=True):
    """Bank 1 takes over under traffic, then bank 0 is reloaded and made active again."""
    b = ms.Builder("judge_reload", "1", "ci")
    start = b.configure(small_table(0))
    b.load(1, small_table(1), at=start)
    b.activate(1, small_table(1))
    if wait:
        b.waitbank(0, estimate=ms.READ_NS)
    else:
        b.busy.discard(0)
    b.load(0, small_table(2))
    b.activate(0, small_table(2))
    stop = b.host_time + 40_000
    b.line_rate(0, start, stop, lambda: (b.ipv4(0, ms.ip("10.9.0.0") | b.rng.getrandbits(16), 64), 2))
    return b.finish(basic=False)


def waitbank_index(stimulus):
    hosts = [line for line in stimulus.splitlines() if line.startswith("host ")]
    return next(n for n, line in enumerate(hosts) if line.split()[2] == "waitbank")


def waitbank_line(stimulus):
    return next(n for n, line in enumerate(stimulus.splitlines(), 1) if line.split()[2:3] == ["waitbank"])


# EDITS
def lines_of(text):
    return text.splitlines()


def frame_bytes(line):
    return bytearray.fromhex(line.split()[4])


def with_bytes(line, data, recompute_fcs=True):
    if recompute_fcs:
        data[-4:] = zlib.crc32(bytes(data[:-4])).to_bytes(4, "little")
    words = line.split()
    words[4] = bytes(data).hex()
    return " ".join(words)


def good_tx(lines, port=None):
    return [n for n, line in enumerate(lines) if line.startswith("tx ") and " good " in line
            and (port is None or line.split()[1] == str(port))]


def fix_checksum(data):
    data[24:26] = b"\0\0"
    data[24:26] = (~ms.ones_sum(data[14:34]) & 0xFFFF).to_bytes(2, "big")


def edit_ttl(lines):
    n = good_tx(lines)[0]
    data = frame_bytes(lines[n])
    data[22] += 1
    fix_checksum(data)
    lines[n] = with_bytes(lines[n], data)


def edit_checksum(lines):
    n = good_tx(lines)[1]
    data = frame_bytes(lines[n])
    data[25] ^= 0x01
    lines[n] = with_bytes(lines[n], data)


def edit_mac(lines):
    n = good_tx(lines)[0]
    data = frame_bytes(lines[n])
    data[5] ^= 0x01
    lines[n] = with_bytes(lines[n], data)


def edit_source_mac(lines):
    n = good_tx(lines)[0]
    data = frame_bytes(lines[n])
    data[11] ^= 0x02
    lines[n] = with_bytes(lines[n], data)


def edit_reorder(lines):
    first, second = [n for n in good_tx(lines, 2) if frame_bytes(lines[n])[15] >> 2 == 0][:2]
    a, b = lines[first].split(), lines[second].split()
    a[2], b[2] = b[2], a[2]
    lines[first], lines[second] = " ".join(b), " ".join(a)


def edit_missing(lines):
    del lines[good_tx(lines, 3)[0]]


def edit_bad_frame_good_fcs(lines):
    n = next(n for n, line in enumerate(lines) if line.startswith("tx ") and " bad " in line)
    words = lines[n].split()
    words[3] = "good"
    lines[n] = with_bytes(" ".join(words), frame_bytes(lines[n]))


def frame_id(data):
    start = 14 + 4 * (data[14] & 15)
    return int.from_bytes(data[start:start + 4], "big")


def edit_latency(lines):
    # Frame 4/2 is flagged lat; it leaves 2.5 us later than it should
    n = next(n for n in good_tx(lines, 2) if frame_id(frame_bytes(lines[n])) == 4 << 24 | 2)
    words = lines[n].split()
    words[2] = str(int(words[2]) + 2_500_000)
    lines[n] = " ".join(words)


def edit_leak(lines):
    n = max(n for n, line in enumerate(lines) if line.startswith("read 0x1001 "))
    lines[n] = "read 0x1001 3071"


def edit_unparsed(lines):
    lines.insert(len(lines) // 2, "tx 2 frame lost")


def edit_error(lines):
    lines.insert(len(lines) // 2, "error PHY model 3: preamble shorter than 7 bytes")


def edit_collisions(lines):
    lines[:] = [line.replace("collisions 0", "collisions 3") for line in lines]


def edit_no_done(lines):
    lines[:] = [line for line in lines if not line.startswith("done ")]


def edit_counter(lines):
    n = next(n for n, line in enumerate(lines) if line.startswith(f"counter {32 + ms.DROP_TTL} "))
    lines[n] = f"counter {32 + ms.DROP_TTL} 0"


def edit_fcs_flag(lines):
    n = good_tx(lines)[2]
    data = frame_bytes(lines[n])
    data[-1] ^= 0xFF
    lines[n] = with_bytes(lines[n], data, recompute_fcs=False)


def edit_wrong_port(lines):
    n = good_tx(lines, 3)[0]
    words = lines[n].split()
    words[1] = "5"
    lines[n] = " ".join(words)


def edit_duplicate(lines):
    n = good_tx(lines, 2)[0]
    words = lines[n].split()
    words[2] = str(int(words[2]) + 30_000_000)
    lines.insert(n + 1, " ".join(words))


def edit_refused(lines):
    lines.insert(len(lines) // 2, "refused")


def edit_read(lines):
    n = next(n for n, line in enumerate(lines) if line.startswith("read 0x1002 "))
    lines[n] = "read 0x1002 24"


def edit_old_table(lines):
    # The first frame that took the new table is followed by one that takes the old one
    old_mac = ms.nexthop_mac(1, 0).to_bytes(6, "big")
    new_mac = ms.nexthop_mac(1, 1).to_bytes(6, "big")
    sent = good_tx(lines, 2)
    first_new = next(i for i, n in enumerate(sent) if frame_bytes(lines[n])[0:6] == new_mac)
    n = sent[first_new + 1]
    data = frame_bytes(lines[n])
    data[0:6] = old_mac
    lines[n] = with_bytes(lines[n], data)


def without_counter(stimulus, number):
    return "".join(line + "\n" for line in stimulus.splitlines() if line.strip() != f"host 0 counter {number}")


def write_case(name, stimulus, trace):
    with open(os.path.join(CASES, f"judge_{name}.stim"), "w") as handle:
        handle.write(stimulus)
    with open(os.path.join(CASES, f"judge_{name}.trace"), "w") as handle:
        handle.write(trace)


# HOST PACKET PATH
# These cases carry their own trace, written from the outcome planned for each
# frame and inject, because the ideal trace has no punt or inject path.
PUNTED, PUNT_POLICED, PUNT_FULL, PUNT_WITHDRAWN = 9, 22, 27, 31
INJECTED, INJECT_REFUSED = 258, 266
PUNT_CONTROL, HOST_PATH_STATUS = 0x1020, 0x1021
PUNT_ARP, PUNT_LINK_LOCAL, PUNT_LOCAL, PUNT_TTL, PUNT_NO_ROUTE = range(5)
HOST_NEXTHOPS = {4: 0, 5: 1}  # next hop index to the port whose router address it serves
ROUTER_ADDRESSES = {0: "10.0.0.1", 1: "10.1.0.1"}
POLL_NS = 20_000
HOST_NS = {"write": ms.WRITE_NS, "read": ms.READ_NS, "counter": ms.COUNTER_NS, "waitready": ms.READY_NS}


def inject_ns(length):
    return (24 + 32 * ((length + 3) // 4) + 56 + 64) * ms.SPI_BIT_NS + 2_000


def host_table():
    table = small_table()
    for index, port in HOST_NEXTHOPS.items():
        table.routes.append((ms.ip(ROUTER_ADDRESSES[port]), 32, index))
        table.nexthops[index] = (port, ms.port_mac(port))
    return table


def with_fcs(body):
    return bytes(body) + ms.fcs(bytes(body))


def arp_request(port, target, da=0xFFFFFFFFFFFF):
    body = bytearray(60)
    body[0:6] = da.to_bytes(6, "big")
    body[6:12] = ms.host_mac(port).to_bytes(6, "big")
    body[12:14] = b"\x08\x06"
    body[14:22] = bytes.fromhex("0001080006040001")
    body[22:28] = ms.host_mac(port).to_bytes(6, "big")
    body[28:32] = (ms.ip("198.18.0.1") | port << 8).to_bytes(4, "big")
    body[38:42] = ms.ip(target).to_bytes(4, "big")
    return with_fcs(body)


def icmp_echo(b, port, destination, ttl=64, length=98):
    frame = bytearray(b.ipv4(port, ms.ip(destination), length, ttl=ttl))
    frame[23] = 1
    fix_checksum(frame)
    icmp_end = 14 + int.from_bytes(frame[16:18], "big")
    frame[34:42] = bytes([8, 0, 0, 0]) + (0x4000 | port).to_bytes(2, "big") + bytes(frame[18:20])
    frame[36:38] = (~ms.ones_sum(bytes(frame[34:icmp_end])) & 0xFFFF).to_bytes(2, "big")
    return with_fcs(frame[:-4])


def link_local(b, port, group, ttl=1):
    frame = bytearray(b.ipv4(port, ms.ip(group), 90, ttl=ttl, da=0x01005E000000 | ms.ip(group) & 0xFF))
    return bytes(frame)


def arp_reply(request, port):
    own = ms.port_mac(port).to_bytes(6, "big")
    body = bytearray(60)
    body[0:6] = request[6:12]
    body[6:12] = own
    body[12:22] = bytes.fromhex("08060001080006040002")
    body[22:28] = own
    body[28:32] = request[38:42]
    body[32:38] = request[22:28]
    body[38:42] = request[28:32]
    return bytes(body)


def echo_reply(request, port):
    body = bytearray(request[:-4])
    body[0:6] = request[6:12]
    body[6:12] = ms.port_mac(port).to_bytes(6, "big")
    body[26:30], body[30:34] = request[30:34], request[26:30]
    body[22] = 64
    fix_checksum(body)
    icmp_end = 14 + int.from_bytes(body[16:18], "big")
    body[34] = 0
    body[36:38] = b"\0\0"
    body[36:38] = (~ms.ones_sum(bytes(body[34:icmp_end])) & 0xFFFF).to_bytes(2, "big")
    return bytes(body)


def forward(frame, egress, nexthop_index):
    out = bytearray(frame)
    out[0:6] = ms.nexthop_mac(nexthop_index, 0).to_bytes(6, "big")
    out[6:12] = ms.port_mac(egress).to_bytes(6, "big")
    out[22] -= 1
    fix_checksum(out)
    return with_fcs(out[:-4])


def host_case():
    """Every punt reason, control-plane replies, and injects of 59, 60, 200 and 1518 bytes."""
    b = ms.Builder("judge_host", "1", "ci")
    table = host_table()
    b.waitready()
    b.port_macs()
    b.write(ms.QUEUE_FRACTION, 8)
    b.load(0, table)
    b.items = [(time, order, text + " host" if any(text.startswith(f"nexthop 0 {index} ") for index in HOST_NEXTHOPS)
                else text) for time, order, text in b.items]
    for index, port in HOST_NEXTHOPS.items():
        low, high = rc.nexthop_entry(port, ms.port_mac(port))
        for address, data in b.stage.entry(low, high | 1 << 20, rc.TABLE_NEXTHOP, 0, index):
            b.write(address, data)
    b.activate(0, table)
    b.write(PUNT_CONTROL, 0x1F)
    b.write(HOST_PATH_STATUS, 1)
    b.add(0, f"controlplane {POLL_NS} 1")
    for port, address in ROUTER_ADDRESSES.items():
        b.add(0, f"routeraddr {address} {port}")
    start = b.host_time + ms.SETTLE_NS

    plan = [
        (0, b.ipv4(0, ms.ip("10.9.0.1"), 100), ("forward", 2, 1)),
        (0, arp_request(0, "10.0.0.1"), ("punt", PUNT_ARP)),
        (0, icmp_echo(b, 0, "10.0.0.1"), ("punt", PUNT_LOCAL)),
        (0, b.ipv4(0, ms.ip("10.9.0.2"), 100, ttl=1), ("punt", PUNT_TTL)),
        (0, b.ipv4(0, ms.ip("11.0.0.1"), 100), ("punt", PUNT_NO_ROUTE)),
        (0, arp_request(0, "10.9.9.9"), ("drop", ms.DROP_NOT_IPV4)),
        (1, link_local(b, 1, "224.0.0.5"), ("punt", PUNT_LINK_LOCAL)),
        (1, icmp_echo(b, 1, "10.1.0.1", ttl=1), ("punt", PUNT_LOCAL)),
        (1, b.ipv4(1, ms.ip("10.1.7.7"), 100), ("forward", 3, 2)),
        (1, b.ipv4(1, ms.ip("10.1.0.1"), 100, bad_fcs=True), ("withdrawn", PUNT_LOCAL)),
    ]
    time = start
    frames = []
    for port, frame, outcome in plan:
        b.send(port, frame, at=time)
        frames.append((port, time, frame, outcome))
        time += 3000

    injects = []
    b.host_time = max(b.host_time, time)
    for port, high, length in ((3, 0, 60), (3, 1, 200), (5, 0, 59), (5, 0, 1518)):
        data = bytearray(b.rng.randbytes(length))
        data[0:6] = ms.nexthop_mac(port, 3).to_bytes(6, "big")
        data[6:12] = ms.port_mac(port).to_bytes(6, "big")
        data[12:14] = b"\x88\xb5"
        begin = b.host(f"inject {port} {high} {bytes(data).hex()}", 0, inject_ns(length))
        injects.append((port, high, bytes(data), begin + inject_ns(length)))

    for port in range(ms.NUM_PORTS):
        b.need(port, ms.RX_FRAMES, *range(ms.DROP_NO_BUFFER, ms.DROP_SHORT + 1), ms.FORWARDED, PUNTED, PUNT_POLICED,
               PUNT_FULL, PUNT_WITHDRAWN, ms.DROP_QUEUE_LIMIT, ms.TX_FRAMES, ms.TX_UNDERRUN, ms.TX_BAD_ENDED,
               ms.TX_ECC, ms.RX_FCS)
        b.counters.update((INJECTED + port, INJECT_REFUSED + port))
    return b.finish(basic=False), frames, injects


def host_control_case():
    """Unrouted frames around a write that enables the no-route reason."""
    b = ms.Builder("judge_host_control", "1", "ci")
    start = b.configure(small_table())
    b.add(0, f"controlplane {POLL_NS} 0")
    write_start = b.write(PUNT_CONTROL, 1 << PUNT_NO_ROUTE, at=start + 30_000)
    write_end = write_start + ms.WRITE_NS
    frames = []
    for number in range(20):
        at = start + 3000 * number
        frame = b.ipv4(0, ms.ip("11.0.0.0") | number, 100)
        b.send(0, frame, at=at)
        new = at > write_end + 1000
        frames.append((0, at, frame, ("punt", PUNT_NO_ROUTE) if new else ("drop", ms.DROP_NO_ROUTE)))
    b.need(0, ms.RX_FRAMES, ms.DROP_NO_ROUTE, ms.FORWARDED, PUNTED, PUNT_POLICED, PUNT_FULL, PUNT_WITHDRAWN)
    return b.finish(basic=False), frames, []


def host_trace(stimulus, frames, injects):
    """Trace lines of a router that does what the plan of host_case says."""
    events = []
    counters = {}

    def count(number, amount=1):
        counters[number] = counters.get(number, 0) + amount

    def emit(time_ps, text):
        events.append((time_ps, len(events), text))

    index = [0] * ms.NUM_PORTS
    punts = []
    for port, at, frame, outcome in frames:
        rx = at * 1000 + 64_000
        emit(rx, f"rx {port} {index[port]} {rx}")
        index[port] += 1
        count(port * 32 + ms.RX_FRAMES)
        if outcome[0] == "forward":
            egress, nexthop_index = outcome[1:]
            emit(rx + 836_000, f"tx {egress} {rx + 836_000} good {forward(frame, egress, nexthop_index).hex()}")
            count(port * 32 + ms.FORWARDED)
            count(egress * 32 + ms.TX_FRAMES)
        elif outcome[0] == "drop":
            count(port * 32 + outcome[1])
        elif outcome[0] == "withdrawn":
            count(port * 32 + ms.RX_FCS)
            count(port * 32 + PUNT_WITHDRAWN)
        else:
            punt_at = rx + len(frame) * 8_000 + POLL_NS * 1000
            punts.append((punt_at, port, outcome[1], frame))
            count(port * 32 + PUNTED)

    replies = []
    for punt_at, port, reason, frame in punts:
        emit(punt_at, f"punt {port} {reason} {punt_at} {frame.hex()}")
        router = ms.ip(ROUTER_ADDRESSES[port]).to_bytes(4, "big")
        if reason == PUNT_ARP and frame[38:42] == router:
            replies.append((port, 0, arp_reply(frame, port), punt_at + 40_000_000))
        if reason == PUNT_LOCAL and frame[23] == 1:
            replies.append((port, 0, echo_reply(frame, port), punt_at + 40_000_000))

    for port, high, data, written in [(p, h, d, t * 1000) for p, h, d, t in injects] + replies:
        accepted = 60 <= len(data) <= 1518
        emit(written, f"inject {port} {high} {written} {'accepted' if accepted else 'refused'} {data.hex()}")
        if accepted:
            sent = written + 3_000_000
            emit(sent, f"tx {port} {sent} good {with_fcs(data).hex()}")
            count(INJECTED + port)
            count(port * 32 + ms.TX_FRAMES)
        else:
            count(INJECT_REFUSED + port)

    # Host operations in order, with the same estimates as the builder
    host_end = 0
    number = 0
    for line in stimulus.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "end":
            host_end = max(host_end, int(words[1]))
        if words[0] != "host":
            continue
        verb = words[2]
        length = inject_ns(len(words[5]) // 2) if verb == "inject" else HOST_NS[verb]
        begin = max(int(words[1]), host_end)
        host_end = begin + length
        emit(begin * 1000, f"host {number} {begin * 1000} {host_end * 1000}")
        if verb == "counter":
            emit(begin * 1000 + 1, f"counter {words[3]} {counters.get(int(words[3]), 0)}")
        elif verb == "read":
            emit(begin * 1000 + 1, f"read {words[3]} {int(words[4], 0)}")
        number += 1
    emit(host_end * 1000, "collisions 0")
    emit(host_end * 1000 + 2000, f"done {host_end * 1000 + 2000}")
    return "".join(text + "\n" for _, _, text in sorted(events))


def trace_lines(trace, key):
    return [n for n, line in enumerate(trace) if line.startswith(key + " ")]


def edit_punt_bytes(lines):
    n = [n for n in trace_lines(lines, "punt") if lines[n].split()[2] == str(PUNT_NO_ROUTE)][0]
    words = lines[n].split()
    data = bytearray.fromhex(words[4])
    data[60] ^= 0x20
    words[4] = with_fcs(data[:-4]).hex()
    lines[n] = " ".join(words)


def edit_punt_reason(lines):
    n = [n for n in trace_lines(lines, "punt") if lines[n].split()[2] == str(PUNT_TTL)][0]
    words = lines[n].split()
    words[2] = str(PUNT_NO_ROUTE)
    lines[n] = " ".join(words)


def edit_punt_order(lines):
    ttl, no_route = [[n for n in trace_lines(lines, "punt") if lines[n].split()[2] == str(reason)][0]
                     for reason in (PUNT_TTL, PUNT_NO_ROUTE)]
    a, b = lines[ttl].split(), lines[no_route].split()
    a[3], b[3] = b[3], a[3]
    lines[ttl], lines[no_route] = " ".join(b), " ".join(a)


def inject_tx(lines, port, high):
    inject = next(n for n in trace_lines(lines, "inject")
                  if lines[n].split()[1:3] == [str(port), str(high)] and " accepted " in lines[n])
    body = lines[inject].split()[5]
    return inject, next(n for n in trace_lines(lines, "tx") if lines[n].split()[4].startswith(body))


def edit_inject_missing(lines):
    del lines[inject_tx(lines, 3, 1)[1]]


def edit_inject_bytes(lines):
    n = inject_tx(lines, 5, 0)[1]
    words = lines[n].split()
    data = bytearray.fromhex(words[4])
    data[700] ^= 0x01
    words[4] = with_fcs(data[:-4]).hex()
    lines[n] = " ".join(words)


def edit_inject_refused(lines):
    # Refused with its counters moved to match, so that only the refusal rule can see it
    inject, tx = inject_tx(lines, 3, 0)
    lines[inject] = lines[inject].replace(" accepted ", " refused ")
    del lines[tx]
    for number, change in ((INJECTED + 3, -1), (INJECT_REFUSED + 3, 1), (3 * 32 + ms.TX_FRAMES, -1)):
        n = next(n for n in trace_lines(lines, "counter") if lines[n].split()[1] == str(number))
        lines[n] = f"counter {number} {int(lines[n].split()[2]) + change}"


def edit_identity(lines):
    number = 1 * 32 + PUNT_POLICED
    n = next(n for n in trace_lines(lines, "counter") if lines[n].split()[1] == str(number))
    lines[n] = f"counter {number} 1"


def edit_counter_by(lines, number, change):
    n = next(n for n in trace_lines(lines, "counter") if lines[n].split()[1] == str(number))
    lines[n] = f"counter {number} {int(lines[n].split()[2]) + change}"


def edit_control_early(lines, frames):
    # The first frame, long before the write, is punted as if the write had taken effect
    port, at, frame, _ = frames[0]
    lines.append(f"punt {port} {PUNT_NO_ROUTE} {(at + 100) * 1000} {frame.hex()}")
    edit_counter_by(lines, ms.DROP_NO_ROUTE, -1)
    edit_counter_by(lines, PUNTED, 1)


def edit_control_skipped(lines, frames):
    # The last frame, long after the write, is dropped as if the write had not taken effect
    n = trace_lines(lines, "punt")[-1]
    del lines[n]
    edit_counter_by(lines, ms.DROP_NO_ROUTE, 1)
    edit_counter_by(lines, PUNTED, -1)


def write_host_cases():
    stimulus, frames, injects = host_case()
    trace = host_trace(stimulus, frames, injects)
    write_case("host_good", stimulus, trace)
    edits = {
        "host_punt_bytes": edit_punt_bytes, "host_punt_reason": edit_punt_reason,
        "host_punt_order": edit_punt_order, "host_inject_missing": edit_inject_missing,
        "host_inject_bytes": edit_inject_bytes, "host_inject_refused": edit_inject_refused,
        "host_identity": edit_identity,
    }
    for name, edit in edits.items():
        lines = lines_of(trace)
        edit(lines)
        write_case(name, stimulus, "\n".join(lines) + "\n")

    stimulus, frames, injects = host_control_case()
    trace = host_trace(stimulus, frames, injects)
    write_case("host_control_good", stimulus, trace)
    for name, edit in (("host_control_early", edit_control_early), ("host_control_skipped", edit_control_skipped)):
        lines = lines_of(trace)
        edit(lines, frames)
        write_case(name, stimulus, "\n".join(lines) + "\n")


def main():
    if sys.argv[1:] == ["host"]:
        write_host_cases()
        return
    basic = basic_case()
    basic_trace = ideal_trace(basic)
    flip = flip_case()
    flip_trace = ideal_trace(flip)
    write_case("good", basic, basic_trace)
    write_case("flip_good", flip, flip_trace)

    edits = {
        "wrong_ttl": edit_ttl, "wrong_checksum": edit_checksum, "wrong_mac": edit_mac,
        "wrong_source_mac": edit_source_mac, "reordered": edit_reorder, "missing": edit_missing,
        "bad_frame_good_fcs": edit_bad_frame_good_fcs, "over_latency": edit_latency, "leak": edit_leak,
        "unparsed_trace": edit_unparsed, "error_line": edit_error, "collisions": edit_collisions,
        "no_done": edit_no_done, "counter": edit_counter, "fcs_flag": edit_fcs_flag, "wrong_port": edit_wrong_port,
        "duplicate": edit_duplicate, "refused": edit_refused, "read_value": edit_read,
    }
    for name, edit in edits.items():
        lines = lines_of(basic_trace)
        edit(lines)
        write_case(name, basic, "\n".join(lines) + "\n")

    stimulus_lines = lines_of(basic)
    stimulus_lines.insert(len(stimulus_lines) // 2, "frame 9 0 - 00")
    write_case("unparsed_stim", "\n".join(stimulus_lines) + "\n", basic_trace)
    short = without_counter(basic, 32 + ms.RX_FCS)
    write_case("missing_counter", short, ideal_trace(short))
    reserved = 32 + 9
    extra = basic.replace(f"host 0 counter {32 + ms.RX_FCS}\n",
                          f"host 0 counter {32 + ms.RX_FCS}\nhost 0 counter {reserved}\n")
    lines = lines_of(ideal_trace(extra))
    n = lines.index(f"counter {reserved} 0")
    lines[n] = f"counter {reserved} 1"
    write_case("reserved_counter", extra, "\n".join(lines) + "\n")
    lines = lines_of(flip_trace)
    edit_old_table(lines)
    write_case("flip_old_table", flip, "\n".join(lines) + "\n")
    lines = [line for line in lines_of(flip_trace) if not line.startswith("host ")]
    write_case("flip_no_host_times", flip, "\n".join(lines) + "\n")

    reload = reload_case()
    reload_trace = ideal_trace(reload)
    write_case("waitbank_good", reload, reload_trace)
    index = waitbank_index(reload)
    lines = [line for line in lines_of(reload_trace) if not line.startswith(f"host {index} ")]
    write_case("waitbank_no_host_line", reload, "\n".join(lines) + "\n")
    lines = lines_of(reload_trace)
    n = next(n for n, line in enumerate(lines) if line.startswith(f"host {index} "))
    words = lines[n].split()
    lines[n] = " ".join([words[0], words[1], words[3], words[2]])
    write_case("waitbank_bad_host_line", reload, "\n".join(lines) + "\n")
    lines = lines_of(reload_trace)
    lines.insert(n, f"error waitbank of stimulus line {waitbank_line(reload)}: bank 0 still has 3 frames in flight "
                    "after 5000 us")
    write_case("waitbank_timeout", reload, "\n".join(lines) + "\n")
    write_case("waitbank_bad_bank", reload.replace(" waitbank 0\n", " waitbank 2\n"), reload_trace)
    unsafe = reload_case(wait=False)
    write_case("reload_without_wait", unsafe, ideal_trace(unsafe))
    write_host_cases()


if __name__ == "__main__":
    main()
