#!/usr/bin/env python3
import csv
import shutil
import sys
from pathlib import Path

table, name, source, destination = sys.argv[1], sys.argv[2], Path(sys.argv[3]), Path(sys.argv[4])

with open(table, newline="") as handle:
    rows = [row for row in csv.DictReader(handle, delimiter="\t") if row["name"] == name]
if len(rows) != 1:
    sys.exit(f"mutant {name}: {len(rows)} rows in {table}")
row = rows[0]

if destination.exists():
    shutil.rmtree(destination)
shutil.copytree(source, destination)

path = destination / row["file"]
lines = path.read_text().split("\n")
matches = [index for index, line in enumerate(lines) if line.strip() == row["line"]]
if len(matches) != 1:
    sys.exit(f"mutant {name}: line found {len(matches)} times in {row['file']}")
index = matches[0]
indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
lines[index] = indent + row["replacement"].replace("\\n", "\n")
path.write_text("\n".join(lines))
print(f"{row['target']}\t{row['checks']}")
