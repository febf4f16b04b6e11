import json
import re
import sys
from collections import defaultdict
from pathlib import Path

out = Path(sys.argv[1])
frequency = float(sys.argv[2])
required = sys.argv[3].split()
split = sys.argv.index("--")
arrangements, seeds = sys.argv[4:split], sys.argv[split + 1:]
status = 0


def group(name):
    name = re.sub(r"\[\d+\]", "[]", name)
    name = re.sub(r"\.ram\.memory.*", ".ram", name)
    name = re.sub(r"_(LUT4|TRELLIS).*", "", name)
    return name


def location(cell):
    match = re.match(r"X(\d+)/Y(\d+)", cell["attributes"].get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


print(f"required at {frequency:g} MHz on every seed: {' '.join(required)}")
print(f"{'run':12} {'Fmax MHz':>9} {'LUT4':>6} {'FF':>6} {'DP16KD':>6}  worst path")
for name in arrangements:
    stat = (out / f"{name}.stat.txt").read_text()
    counts = {kind: int(re.search(rf"(\d+)\s+{kind}\b", stat).group(1)) for kind in ("LUT4", "TRELLIS_FF", "DP16KD")}
    for seed in seeds:
        base = out / f"{name}_seed{seed}"
        log = base.with_suffix(".nextpnr.log").read_text() if base.with_suffix(".nextpnr.log").exists() else ""
        fmax = re.findall(r"Max frequency for clock 'clock': ([\d.]+) MHz", log)
        if not fmax or not base.with_suffix(".report.json").exists():
            print(f"{name}_seed{seed}: no result from nextpnr")
            status |= name in required
            continue
        report = json.loads(base.with_suffix(".report.json").read_text())
        path = report["critical_paths"][0]
        start, end = path["path"][0]["from"], path["path"][-1]["to"]
        levels = sum(1 for step in path["path"] if step["type"] == "logic")
        routing = sum(step["delay"] for step in path["path"] if step["type"] == "routing")
        fmax_value = float(fmax[-1])
        if fmax_value < frequency and name in required:
            status = 1
        print(f"{name}_seed{seed:<4} {fmax_value:9.2f} {counts['LUT4']:6} {counts['TRELLIS_FF']:6} {counts['DP16KD']:6}"
              f"  {group(start['cell'])} {tuple(start['loc'])} -> {group(end['cell'])} {tuple(end['loc'])},"
              f" {levels} LUT levels, {routing:.2f} ns routing")

# PATH GROUPS AND SPREAD OF THE FIRST SEED
for name in arrangements:
    base = out / f"{name}_seed{seeds[0]}"
    if not base.with_suffix(".report.json").exists():
        continue
    report = json.loads(base.with_suffix(".report.json").read_text())
    worst = defaultdict(float)
    for net in report.get("detailed_net_timings", []):
        for endpoint in net["endpoints"]:
            key = (group(net["driver"]), group(endpoint["cell"]))
            worst[key] = max(worst[key], max(endpoint["delay"]))
    print(f"\n{name}_seed{seeds[0]}: latest arrival by start and end group (ns, period {1000 / frequency:.2f})")
    for (start, end), delay in sorted(worst.items(), key=lambda item: -item[1])[:8]:
        print(f"  {delay:6.2f}  {start} -> {end}")
    placed = json.loads(base.with_suffix(".placed.json").read_text())
    cells = next(iter(placed["modules"].values()))["cells"]
    rows = defaultdict(list)
    for cell_name, cell in cells.items():
        if cell["type"] == "DP16KD":
            row = int(re.search(r"rows\[(\d)\]", cell_name).group(1))
            rows[row].append(location(cell))
    for row in sorted(rows):
        xs = [x for x, _ in rows[row]]
        ys = sorted({y for _, y in rows[row]})
        print(f"  row {row}: {len(rows[row])} blocks, X {min(xs)} to {max(xs)}, EBR rows at Y {ys}")
    decoder = [location(cell) for cell_name, cell in cells.items()
               if cell_name.startswith("decoder.") and cell["type"] == "TRELLIS_FF"]
    decoder = [point for point in decoder if point]
    if decoder:
        print(f"  decoder flops: X {min(x for x, _ in decoder)} to {max(x for x, _ in decoder)},"
              f" Y {min(y for _, y in decoder)} to {max(y for _, y in decoder)}")

sys.exit(status)
