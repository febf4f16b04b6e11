#!/usr/bin/env python3
import argparse
import sys
import zlib

LATENCY_LIMIT_PS = 2_000_000


def number(text):
    return int(text, 16) if text.lower().startswith("0x") else int(text)


def read_stimulus(path):
    frames = {port: [] for port in range(8)}
    for line in open(path):
        fields = line.split("#")[0].split()
        if len(fields) == 5 and fields[0] == "frame":
            flags = {}
            if fields[3] != "-":
                for item in fields[3].split(","):
                    key, _, value = item.partition("=")
                    flags[key] = int(value) if value else True
            frames[int(fields[1])].append((bytes.fromhex(fields[4]), flags))
    return frames


def read_trace(path):
    received = {port: {} for port in range(8)}
    sent = {port: [] for port in range(8)}
    errors, done, collisions = [], None, None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "rx":
            received[int(fields[1])][int(fields[2])] = int(fields[3])
        elif fields[0] == "tx":
            sent[int(fields[1])].append((int(fields[2]), fields[3] == "good", bytes.fromhex(fields[4])))
        elif fields[0] == "error":
            errors.append(line.strip())
        elif fields[0] == "done":
            done = int(fields[1])
        elif fields[0] == "collisions":
            collisions = int(fields[1])
    return received, sent, errors, done, collisions


def fcs_good(frame):
    return len(frame) >= 4 and zlib.crc32(frame[:-4]).to_bytes(4, "little") == frame[-4:]


def main():
    parser = argparse.ArgumentParser(description="Checks a trace of the loopback stand-in against its stimulus.")
    parser.add_argument("stimulus")
    parser.add_argument("trace")
    arguments = parser.parse_args()

    frames = read_stimulus(arguments.stimulus)
    received, sent, errors, done, collisions = read_trace(arguments.trace)
    problems = list(errors)
    if done is None:
        problems.append("no done line")
    if collisions != 0:
        problems.append(f"collisions {collisions}")

    # The stand-in sends every frame that has an rx line back out of its own
    # port unchanged and in order, so the FCS verdict must follow the
    # stimulus FCS. A frame cut by its receive clock comes back as a bad prefix.
    checked = 0
    worst = 0
    for port in range(8):
        expected = [(index, frames[port][index]) for index in sorted(received[port])]
        if len(expected) != len(sent[port]):
            problems.append(f"port {port}: {len(expected)} frames received, {len(sent[port])} sent")
        for (index, (frame, flags)), (stamp, good, data) in zip(expected, sent[port]):
            latency = stamp - received[port][index]
            worst = max(worst, latency)
            where = f"port {port} frame {index}"
            if not 0 < latency <= LATENCY_LIMIT_PS:
                problems.append(f"{where}: latency {latency} ps")
            if "cut" in flags:
                if good or not frame.startswith(data) or len(data) > flags["cut"] + 1:
                    problems.append(f"{where}: cut frame did not come back as a bad prefix")
            elif data != frame:
                problems.append(f"{where}: bytes differ from the stimulus")
            elif good != fcs_good(frame):
                problems.append(f"{where}: FCS reported {'good' if good else 'bad'}")
            checked += 1

    for problem in problems[:40]:
        print("loopback_check:", problem)
    print(f"loopback_check: {checked} frames compared, worst latency {worst / 1000:.1f} ns, "
          f"{len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
