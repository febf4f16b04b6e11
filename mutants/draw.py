#!/usr/bin/env python3

import argparse
import csv
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from faults import CONSTRAINT_OPERATORS, RTL_OPERATORS  # noqa: E402

TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "table.csv")
FIELDS = ["id", "file", "line", "operator", "check", "status", "note"]


def tracked(pattern_prefix, suffix):
    files = subprocess.run(["git", "ls-files", pattern_prefix], capture_output=True, text=True,
                           check=True).stdout.split()
    return sorted(name for name in files if name.endswith(suffix))


def candidates(files, operators):
    found = []
    for name in files:
        with open(name) as handle:
            lines = handle.read().split("\n")
        for line in lines:
            stripped = line.strip()
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue
            if lines.count(line) != 1:
                continue
            for operator, function in operators.items():
                if function(line) not in (None, line):
                    found.append((name, line, operator))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--rtl", type=int, default=0)
    parser.add_argument("--constraints", type=int, default=0)
    parser.add_argument("--under", default="rtl", help="draw RTL lines only from files under this path")
    args = parser.parse_args()

    rows = []
    if os.path.exists(TABLE):
        with open(TABLE) as handle:
            rows = list(csv.DictReader(handle))
    taken = {(row["file"], row["line"]) for row in rows}
    generator = random.Random(args.seed)

    draws = [("rtl", args.rtl, tracked(args.under, ".sv"), RTL_OPERATORS, "sim"),
             ("constraints", args.constraints, tracked("constraints", ".lpf"),
              CONSTRAINT_OPERATORS, "constraints")]
    for _, count, files, operators, check in draws:
        pool = [item for item in candidates(files, operators) if (item[0], item[1]) not in taken]
        for name, line, operator in generator.sample(pool, count):
            rows.append({"id": f"F{len(rows) + 1:03d}", "file": name, "line": line,
                         "operator": operator, "check": check, "status": "listed", "note": ""})
            taken.add((name, line))

    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"draw: {len(rows)} rows in {TABLE}")


if __name__ == "__main__":
    main()
