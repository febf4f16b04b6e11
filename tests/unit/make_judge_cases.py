#!/usr/bin/env python3

import os
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tools"))
sys.path.insert(0, HERE)
import make_stimulus as ms  # noqa: E402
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


def main():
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


if __name__ == "__main__":
    main()
