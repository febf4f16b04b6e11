#!/usr/bin/env python3

import argparse
import csv
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from faults import OPERATORS  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "mutants", "table.csv")
WORK = os.path.join(ROOT, "build", "mutants")
# The netlist of the speed grade that make was given (build/synth for grade 8)
SPEED = os.environ.get("SPEED", "8")
SYNTH = "synth" if SPEED == "8" else f"synth_grade{SPEED}"


def checks(row):
    # The CI checks that can see a fault of this kind: for RTL the lint, the
    # unit testbenches of the changed unit and the top-level testbench
    if row["check"] == "constraints":
        return [["make", "-o", f"build/{SYNTH}/router_top.json", f"SPEED={SPEED}", "constraints", "pack"]]
    # A unit bench goes with the folder of the file (tb/unit/store for
    # rtl/store) or with the first word of its name (tb/unit/punt for
    # rtl/host/punt_path.sv).
    unit = row["file"].split("/")[1]
    stem = os.path.basename(row["file"]).split("_")[0].split(".")[0]
    runners = sorted(name for name in os.listdir(os.path.join(ROOT, "tb", "unit"))
                     if name == unit or name.startswith(unit + "_") or name == stem)
    return ([["make", "lint"]] + [["bash", f"tb/unit/{name}/run.sh"] for name in runners]
            + [["make", "sim-ci"]])


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                           check=True).stdout.split("\n")
    for name in filter(None, files):
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, name), target)
    os.makedirs(os.path.join(destination, "build"), exist_ok=True)


def plant(destination, row):
    path = os.path.join(destination, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    matches = [index for index, line in enumerate(lines) if line == row["line"]]
    if len(matches) != 1:
        return f"line found {len(matches)} times, the row must follow its line"
    faulty = OPERATORS[row["operator"]](lines[matches[0]])
    if faulty is None or faulty == lines[matches[0]]:
        return "operator no longer applies to the line"
    lines[matches[0]] = faulty
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def run(row):
    destination = os.path.join(WORK, row["id"])
    copy_tree(destination)
    if row["check"] == "constraints":
        # reuse the netlist of the unmodified design; the fault is in the constraints
        synth = os.path.join(ROOT, "build", SYNTH)
        if not os.path.exists(os.path.join(synth, "router_top.json")):
            return row, "error", "netlist of the design missing: run make synth first"
        os.makedirs(os.path.join(destination, "build", SYNTH), exist_ok=True)
        shutil.copy2(os.path.join(synth, "router_top.json"),
                     os.path.join(destination, "build", SYNTH, "router_top.json"))
    problem = plant(destination, row)
    if problem:
        return row, "error", problem
    log_path = os.path.join(destination, "check.log")
    with open(log_path, "w") as log:
        for command in checks(row):
            log.write(f"== {' '.join(command)}\n")
            log.flush()
            result = subprocess.run(command, cwd=destination, stdout=log, stderr=subprocess.STDOUT)
            if result.returncode != 0:
                return row, "caught", f"{' '.join(command)} failed as it must, see {log_path}"
    return row, "survived", f"every check passed, see {log_path}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with open(TABLE) as handle:
        rows = [row for row in csv.DictReader(handle) if row["status"] != "equivalent"]
    if len(rows) < 3:
        print(f"run_mutants: FAIL: {len(rows)} faults in the table, at least 3 are needed")
        return 1
    if not any(row["check"] == "constraints" for row in rows):
        print("run_mutants: FAIL: no fault in the constraints or flow settings")
        return 1

    os.makedirs(WORK, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, rows))
    caught = 0
    for row, outcome, detail in results:
        print(f"{row['id']} {row['operator']} {row['file']}: {outcome}: {detail}")
        caught += outcome == "caught"
    print(f"{caught} passed, {len(results) - caught} failed")
    return 0 if caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
