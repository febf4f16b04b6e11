"""Worst register-to-register paths of a routed design, per group of start and end points, from nextpnr's SDF."""
import re
import sys
from collections import defaultdict

CLOCK_PINS = {"CLK", "CLKA", "CLKB"}


def value(triple):
    return float(triple.split(":")[-1] or 0) / 1000.0   # slow corner, ns


def unescape(name):
    return name.replace("\\", "")


def group(name):
    name = re.sub(r"\[\d+\]", "[]", name)
    name = re.sub(r"\.ram\.memory.*", ".ram", name)
    name = re.sub(r"_(LUT4|TRELLIS|CCU2C|DP16KD).*", "", name)
    name = re.sub(r"\$.*", "", name)
    return name


def parse(path):
    edges = defaultdict(list)       # sink pin -> [(source pin, delay, kind)]
    starts = {}                     # clocked output pin -> clock-to-out
    setups = {}                     # checked input pin -> setup
    instance = None
    text = open(path).read()
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE"):
            instance = unescape(line[len("(INSTANCE"):].rstrip(")").strip())
        elif line.startswith("(INTERCONNECT"):
            parts = line.split()
            source, sink = unescape(parts[1]), unescape(parts[2])
            edges[sink].append((source, value(parts[3].strip("()")), "routing"))
        elif line.startswith("(IOPATH"):
            parts = line.split()
            pin_in, pin_out = parts[1], parts[2]
            delay = value(parts[3].strip("()"))
            if pin_in in CLOCK_PINS:
                starts[f"{instance}/{pin_out}"] = max(delay, starts.get(f"{instance}/{pin_out}", 0.0))
            else:
                edges[f"{instance}/{pin_out}"].append((f"{instance}/{pin_in}", delay, "logic"))
        elif line.startswith("(SETUPHOLD") or line.startswith("(SETUP "):
            match = re.match(r"\((SETUPHOLD|SETUP) \((?:posedge|negedge) (\S+)\) \(posedge (\S+)\) \(([\d:.]+)\)", line)
            if match and match.group(3) in CLOCK_PINS:
                pin = f"{instance}/{match.group(2)}"
                setups[pin] = max(value(match.group(4)), setups.get(pin, 0.0))
    return edges, starts, setups


def arrival(pin, edges, starts, memo):
    stack = [pin]
    while stack:
        node = stack[-1]
        if node in memo:
            stack.pop()
            continue
        if node in starts:
            memo[node] = (starts[node], None, "clk-to-q")
            stack.pop()
            continue
        pending = [source for source, _, _ in edges.get(node, []) if source not in memo]
        if pending:
            stack.extend(pending)
            continue
        best = (None, None, None)
        for source, delay, kind in edges.get(node, []):
            if memo[source][0] is None:
                continue
            total = memo[source][0] + delay
            if best[0] is None or total > best[0]:
                best = (total, source, kind)
        memo[node] = best
        stack.pop()
    return memo[pin]


def trace(pin, memo):
    steps = []
    while pin is not None:
        total, source, kind = memo[pin]
        steps.append((pin, total, kind))
        pin = source
    return list(reversed(steps))


def main():
    path, frequency = sys.argv[1], float(sys.argv[2])
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 10
    period = 1000.0 / frequency
    edges, starts, setups = parse(path)
    memo = {}
    worst = {}
    for pin, setup in setups.items():
        total = arrival(pin, edges, starts, memo)[0]
        if total is None:
            continue
        steps = trace(pin, memo)
        key = (group(steps[0][0].split("/")[0]), group(pin.split("/")[0]))
        slack = period - total - setup
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, total + setup, steps)
    print(f"period {period:.3f} ns at {frequency:g} MHz; worst path per start and end group, slow corner")
    for rank, (key, (slack, total, steps)) in enumerate(sorted(worst.items(), key=lambda item: item[1][0])[:count], 1):
        logic = sum(1 for _, _, kind in steps if kind == "logic")
        routing = sum(b[1] - a[1] for a, b in zip(steps, steps[1:]) if b[2] == "routing")
        print(f"{rank:2}. slack {slack:6.3f} ns, {total:6.3f} ns, {logic} cells, {routing:5.2f} ns routing: "
              f"{key[0]} -> {key[1]}")


if __name__ == "__main__":
    main()
