#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
ENVIRONMENT = dict(os.environ, TMPDIR="/tmp")

# REQUIREMENT ESTIMATES
# line: (instances, LUTs each, block RAMs in all)
# Line 9 is the host packet path, which the requirements leave out and the
# plan puts at about 2,500 LUTs and 6 block RAMs.
ESTIMATES = {1: (1, 1800, 2), 2: (8, 1800, 16), 3: (8, 700, 0), 4: (1, 1500, 6),
             5: (1, 5500, 96), 6: (1, 4500, 0), 7: (8, 1300, 28), 8: (8, 800, 4),
             9: (1, 2500, 6)}

# The chunk store holds the link table of line 4 with the whole of lines 5 and
# 6, so lines 4 to 6 are compared as one group.
GROUPS = {"1": (1,), "2": (2,), "3": (3,), "4 to 6": (4, 5, 6), "7": (7,), "8": (8,), "9": (9,), "none": ()}

# UNITS
# (top module, instances, estimate group, top parameters, instance paths in
# the synthesized router_top with indices written as [*])
UNITS = [
    ("host_bus", 1, "1", {}, ["management"]),
    ("core_registers", 1, "1", {}, ["core.registers"]),
    ("counter_bank", 1, "1", {}, ["core.counters"]),
    ("rgmii_rx_mac", 8, "2", {}, ["core.g_port[*].rx_mac"]),
    ("rgmii_tx_mac", 8, "2", {}, ["core.g_port[*].tx_mac"]),
    ("async_fifo", 16, "2", {}, ["core.g_port[*].rx_fifo", "core.g_port[*].tx_fifo"]),
    ("port_control", 8, "2", {}, ["core.g_port[*].control"]),
    ("tx_event_receiver", 8, "2", {}, ["core.g_port[*].tx_events"]),
    ("chunk_writer", 8, "3", {}, ["core.g_port[*].writer"]),
    ("free_list", 1, "4 to 6", {}, ["core.free_chunks"]),
    ("chunk_store", 1, "4 to 6", {}, ["core.store"]),
    ("ipv4_engine", 8, "7", {}, ["core.g_port[*].engine"]),
    ("table_copy", 4, "7", {}, ["core.g_tables[*].tables"]),
    ("egress_port", 8, "8", {}, ["core.g_port[*].egress"]),
    ("nexthop_mac_table", 1, "8", {}, ["core.nexthop_macs"]),
    ("descriptor_crossbar", 1, "none", {}, ["core.crossbar"]),
    ("punt_path", 1, "9", {}, ["core.punt"]),
    ("inject_path", 1, "9", {}, ["core.inject"]),
    ("counter_merge", 8, "none", {"SOURCES": 5}, ["core.g_port[*].merge"]),
    ("clock_reset", 1, "none", {}, ["clocks"]),
]
REST = "router_core and router_top"

CELL_TYPES = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "MULT18X18D")


class SizeError(Exception):
    pass


def logic(cells):
    return cells["LUT4"] + 2 * cells["CCU2C"]


# SOURCES
# Each unit reads only the files its top needs, found by name in the design's
# file list, as the out-of-context flow does.
def catalogue():
    names = [line.split("#")[0].strip() for line in (ROOT / "flow/rtl_files.f").read_text().splitlines()]
    names = [name for name in names if name] + ["flow/ecp5_blackboxes.sv"]
    declared, tokens = {}, {}
    for name in names:
        path = ROOT / name
        if not path.is_file():
            raise SizeError(f"{name} is listed in flow/rtl_files.f but missing")
        text = re.sub(r"/\*.*?\*/", " ", path.read_text(errors="replace"), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for design in re.findall(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", text, re.M):
            declared.setdefault(design, name)
        tokens[name] = set(re.findall(r"\b[A-Za-z_]\w*\b", text))
    return names, declared, tokens


def sources_of(top, names, declared, tokens):
    if top not in declared:
        raise SizeError(f"module {top} is declared in no file of flow/rtl_files.f")
    needed = {declared[top]}
    pending = [declared[top]]
    while pending:
        for word in tokens[pending.pop()]:
            name = declared.get(word)
            if name and name not in needed:
                needed.add(name)
                pending.append(name)
    return [name for name in names if name in needed]


# ONE UNIT ALONE
def cells_of_stat(stat, module):
    entry = stat.get("modules", {}).get(f"\\{module}")
    if entry is None or "num_cells_by_type" not in entry:
        raise SizeError(f"{module}: no cell counts in the yosys statistics")
    if entry.get("num_submodules", 0):
        raise SizeError(f"{module}: {entry['num_submodules']} submodules left after synthesis")
    found = entry["num_cells_by_type"]
    return {kind: int(found.get(kind, 0)) for kind in CELL_TYPES}


def synthesize(top, parameters, files, build):
    directory = build / top
    directory.mkdir(parents=True, exist_ok=True)
    stat_file = directory / "stat.json"
    stat_file.unlink(missing_ok=True)
    overrides = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    script = (f"read_slang -D SYNTHESIS {overrides} {' '.join(files)} --top {top}; "
              f"synth_ecp5 -nowidelut -top {top}; tee -q -o {stat_file} stat -json")
    log = directory / "yosys.log"
    with open(log, "w") as output:
        code = subprocess.call(["yosys", "-q", "-p", script], cwd=ROOT, env=ENVIRONMENT,
                               stdout=output, stderr=subprocess.STDOUT)
    if code != 0 or not stat_file.is_file():
        errors = [line for line in log.read_text(errors="replace").splitlines() if "rror" in line]
        raise SizeError(f"{top}: yosys ended with {code} ({' / '.join(errors[:2]) or log})")
    return cells_of_stat(json.loads(stat_file.read_text()), top)


# WHOLE DESIGN
def parse_design_stat(text, top="router_top"):
    start = text.find(f"=== {top} ===")
    if start < 0:
        raise SizeError(f"no '=== {top} ===' section in the whole design's statistics")
    counts = {}
    for line in text[start:].splitlines()[1:]:
        if line.startswith("==="):
            break
        match = re.fullmatch(r"\s*(\d+)\s+(\S+)\s*", line)
        if match:
            counts[match[2]] = int(match[1])
    for kind in ("LUT4", "TRELLIS_FF", "DP16KD"):
        if kind not in counts:
            raise SizeError(f"no {kind} count in the whole design's statistics")
    return {kind: counts.get(kind, 0) for kind in CELL_TYPES}


# Cells of the flattened netlist are given to a unit by the instance path in
# their names. A LUT on a unit boundary takes the name of the net it drives,
# which may belong to the neighbour, so these figures are approximate.
def cells_by_instance(netlist, top="router_top"):
    paths = {re.escape(path).replace(r"\[\*\]", r"\[\d+\]"): unit
             for unit, _, _, _, instances in UNITS for path in instances}
    pattern = re.compile(r"^(" + "|".join(sorted(paths, key=len, reverse=True)) + r")\.")
    lookup = [(re.compile("^" + path + "$"), unit) for path, unit in paths.items()]
    totals = {unit[0]: dict.fromkeys(CELL_TYPES, 0) for unit in UNITS}
    totals[REST] = dict.fromkeys(CELL_TYPES, 0)
    cells = netlist.get("modules", {}).get(top, {}).get("cells")
    if not cells:
        raise SizeError(f"no cells of {top} in the whole design's netlist")
    for name, cell in cells.items():
        if cell["type"] not in CELL_TYPES:
            continue
        match = pattern.match(name)
        unit = next(unit for path, unit in lookup if path.match(match[1])) if match else REST
        totals[unit][cell["type"]] += 1
    return totals


def design_figures(skip_make):
    if not skip_make:
        code = subprocess.call(["make", "-s", "synth"], cwd=ROOT, env=ENVIRONMENT, stdout=subprocess.DEVNULL)
        if code != 0:
            raise SizeError(f"make synth ended with {code}")
    stat, netlist = ROOT / "build/synth/stat.txt", ROOT / "build/synth/router_top.json"
    for path in (stat, netlist):
        if not path.is_file():
            raise SizeError(f"{path.relative_to(ROOT)} is missing, so there is no whole-design figure")
    design = parse_design_stat(stat.read_text())
    inside = cells_by_instance(json.loads(netlist.read_text()))
    for kind in CELL_TYPES:
        attributed = sum(cells[kind] for cells in inside.values())
        if attributed != design[kind]:
            raise SizeError(f"the netlist has {attributed} {kind} cells, the statistics {design[kind]}")
    return design, inside


# TABLES
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def number(value):
    return f"{value:,}"


def unit_table(alone, inside):
    header = ("Unit", "Line", "Count", "LUT4 each", "FF each", "DP16KD each", "LUT4 all", "FF all",
              "DP16KD all", "LUT4 in design", "FF in design")
    rows = []
    for top, count, group, _, _ in UNITS:
        cells = alone[top]
        rows.append((f"``{top}``", group, count, number(logic(cells)), number(cells["TRELLIS_FF"]),
                     cells["DP16KD"], number(count * logic(cells)), number(count * cells["TRELLIS_FF"]),
                     count * cells["DP16KD"], number(logic(inside[top])), number(inside[top]["TRELLIS_FF"])))
    rest = inside[REST]
    rows.append((REST, "none", 1, "", "", "", "", "", "", number(logic(rest)), number(rest["TRELLIS_FF"])))
    return rst_table(header, rows)


def estimate_table(alone, inside, design):
    header = ("Line", "Estimate LUTs", "Estimate RAMs", "LUT4 alone", "LUT4 in design", "FF alone", "DP16KD")
    rows = []
    totals = [0] * 6
    for group, lines in GROUPS.items():
        members = [(top, count) for top, count, unit_group, _, _ in UNITS if unit_group == group]
        figures = [sum(ESTIMATES[line][0] * ESTIMATES[line][1] for line in lines),
                   sum(ESTIMATES[line][2] for line in lines),
                   sum(count * logic(alone[top]) for top, count in members),
                   sum(logic(inside[top]) for top, _ in members) + (logic(inside[REST]) if group == "none" else 0),
                   sum(count * alone[top]["TRELLIS_FF"] for top, count in members),
                   sum(count * alone[top]["DP16KD"] for top, count in members)]
        totals = [total + figure for total, figure in zip(totals, figures)]
        estimate = (number(figures[0]), figures[1]) if lines else ("-", "-")
        rows.append((group, *estimate, *(number(figure) for figure in figures[2:5]), figures[5]))
    rows.append(("all", number(totals[0]), totals[1], *(number(total) for total in totals[2:5]), totals[5]))
    rows.append(("whole design", "", "", "", number(logic(design)), number(design["TRELLIS_FF"]), design["DP16KD"]))
    return rst_table(header, rows)


def commit_line():
    try:
        head = subprocess.check_output(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, text=True).strip()
        dirty = subprocess.call(["git", "diff", "--quiet", "HEAD", "--", "rtl", "flow"], cwd=ROOT) != 0
    except (OSError, subprocess.CalledProcessError):
        return "commit unknown"
    return f"commit {head}" + (", with uncommitted changes under rtl/ or flow/" if dirty else "")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cells of every unit synthesized alone, against the estimates.")
    parser.add_argument("--build", default="build/unit_sizes")
    parser.add_argument("--jobs", type=int, default=2, help="yosys runs at once")
    parser.add_argument("--skip-make", action="store_true",
                        help="take build/synth as it is instead of running make synth first")
    arguments = parser.parse_args(argv)

    try:
        names, declared, tokens = catalogue()
        jobs = {top: (top, parameters, sources_of(top, names, declared, tokens), ROOT / arguments.build)
                for top, _, _, parameters, _ in UNITS}
        alone, failures = {}, []
        with ThreadPoolExecutor(max(1, arguments.jobs)) as pool:
            futures = {top: pool.submit(synthesize, *job) for top, job in jobs.items()}
            for top, future in futures.items():
                try:
                    alone[top] = future.result()
                except SizeError as error:
                    failures.append(str(error))
        if failures:
            raise SizeError("; ".join(failures))
        design, inside = design_figures(arguments.skip_make)
    except SizeError as error:
        print(f"unit_sizes: FAIL, {error}", file=sys.stderr)
        return 1

    print(f"Units synthesized alone with synth_ecp5 -nowidelut, {commit_line()}.")
    print("LUT4 counts each CCU2C as two LUT4. 'In design' figures come from the cell names of build/synth.\n")
    print("\n".join(unit_table(alone, inside)))
    print()
    print("\n".join(estimate_table(alone, inside, design)))
    print()
    lut_ram = sum(count * alone[top]["TRELLIS_DPR16X4"] for top, count, _, _, _ in UNITS)
    multipliers = sum(count * alone[top]["MULT18X18D"] for top, count, _, _, _ in UNITS)
    print(f"TRELLIS_DPR16X4: {lut_ram} in the units alone, {design['TRELLIS_DPR16X4']} in the design. "
          f"MULT18X18D: {multipliers} alone, {design['MULT18X18D']} in the design.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
