#!/usr/bin/env python3

import re
import sys

# A unit testbench passes when it printed its closing line and every check it
# missed is a listed miss. A listed miss that now passes fails too, so that the
# list stays true.


def main():
    name, log_path, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
    known = {}
    with open("tests/known_misses.txt") as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            unit, rest = line.split(None, 1)
            check, reason = re.split(r"\s{2,}", rest.strip(), maxsplit=1)
            if unit == name:
                known[check] = reason
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    closing = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    if not closing:
        print(f"unit {name}: FAIL, no closing line in {log_path}")
        return 1
    passed, failed = (int(value) for value in closing[-1])
    missed = re.findall(r"^\s*missed: (.+?)\s*$", text, re.M)
    unlisted = [miss for miss in missed if miss not in known]
    passing = [check for check in known if check not in missed]
    print(f"unit {name}: {passed} passed, {failed} failed"
          + (f", of them listed misses: {', '.join(missed)}" if missed else ""))
    if status != 0 and failed == 0:
        print(f"unit {name}: FAIL, exit status {status} with no failed check")
        return 1
    if failed != len(missed) or unlisted:
        print(f"unit {name}: FAIL, misses not listed in tests/known_misses.txt: {', '.join(unlisted) or failed}")
        return 1
    if passing:
        print(f"unit {name}: FAIL, listed misses now pass, take them off the list: {', '.join(passing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
