#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

FMAX_LINE = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz "
                       r"\((PASS|FAIL) at ([\d.]+) MHz\)")

# Lines of nextpnr's post-route path report (timing_log.cc in nextpnr 0.11.1)
REPORT_START = re.compile(r"^Info: Critical path report for (clock '[^']*' \(\w+ -> \w+\)|"
                          r"cross-domain path '[^']*' -> '[^']*'):$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_START = re.compile(r"^(ERROR|Warning): Hold/min time violation for (clock '([^']*)'|"
                        r"path '([^']*)' -> '([^']*)'):$")
PATH_HEADER = re.compile(r"^Info: +type curr +total name$")
SEGMENT = re.compile(r"^Info: +(clk-to-clk|clk-skew|clk-to-q|source|logic|routing|setup|hold) +(-?\d+\.\d+) +"
                     r"(-?\d+\.\d+) (Source (\S+)|Net (.*) \(-?\d+,-?\d+\) -> \(-?\d+,-?\d+\))$")
SINK = re.compile(r"^Info: {20,}Sink \S+$")
SOURCE_NOTE = re.compile(r"^Info: {20,}(Defined in:|\S+)$")
VERBOSE_PIP = re.compile(r"^Info: +(-?\d+\.\d{3} \S+|prediction: .*)$")
PATH_END = re.compile(r"^Info: (-?\d+\.\d+) ns logic, (-?\d+\.\d+) ns routing$")
REPORT_END = re.compile(r"^(Info|Warning|ERROR): (Max frequency for |No Fmax available)")
SHOWN_PATHS = 10
# nextpnr keeps a clock period in whole picoseconds, cut down from the
# constraint, so a constrained period may be up to 1 ps shorter than the
# clock list's and never longer.
PERIOD_STEP_NS = 0.001


def clock_net_name(net):
    name = net[len("$glbnet$"):] if net.startswith("$glbnet$") else net
    return name[:-len("$TRELLIS_IO_IN")] if name.endswith("$TRELLIS_IO_IN") else name


def read_clocks(path):
    if not os.path.isfile(path):
        raise ValueError(f"{path}: clock list not found")
    expected = {}
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle), start=2):
            # Each clock is constrained at its fastest legal rate, the nominal
            # rate raised by its tolerance.
            try:
                frequency = float(row["frequency_mhz"]) * (1 + float(row["ppm"]) * 1e-6)
                nets = row["net"].split("|")
            except (KeyError, TypeError, ValueError):
                raise ValueError(f"{path}:{number}: needs clock, net, frequency_mhz and ppm")
            for net in nets:
                expected[net.strip()] = (row["clock"].strip(), frequency)
    if not expected:
        raise ValueError(f"{path}: no clocks")
    return expected


# HOLD
# nextpnr prints its hold violations inside the post-route path report, after
# the setup paths and before the Fmax lines, and prints nothing there when it
# found none. The hold result is therefore taken only from a report that is
# present and read to its end without an unknown line.
def read_hold(lines, problems, offset=0):
    start = next((index for index, line in enumerate(lines) if REPORT_START.match(line)), None)
    if start is None:
        problems.append("nextpnr.log has no post-route path report, so hold cannot be judged")
        return None
    end = next((index for index in range(start, len(lines)) if REPORT_END.match(lines[index])), None)
    if end is None:
        problems.append("nextpnr.log has no Fmax section after the path report, so hold cannot be judged")
        return None

    count = None
    violations = []
    current = None
    unparsed = []
    allowed_fail = False
    for number in range(start, end):
        line = lines[number]
        match = HOLD_START.match(line)
        if match:
            if count is None:
                unparsed.append(number)
            if match.group(1) == "Warning":
                allowed_fail = True
            current = {"clocks": match.group(3) or f"{match.group(4)} -> {match.group(5)}",
                       "segments": [], "complete": False}
            violations.append(current)
            continue
        match = SEGMENT.match(line)
        if match:
            if current is not None:
                current["segments"].append((match.group(1), float(match.group(3)), match.group(5)))
            continue
        match = PATH_END.match(line)
        if match:
            if current is not None:
                current["complete"] = True
                current = None
            continue
        match = HOLD_COUNT.match(line)
        if match:
            if count is not None or violations:
                unparsed.append(number)
            count = int(match.group(1))
            current = None
            continue
        if REPORT_START.match(line):
            if count is not None:
                unparsed.append(number)
            continue
        if not line.strip() or PATH_HEADER.match(line) or SINK.match(line) or VERBOSE_PIP.match(line) \
                or SOURCE_NOTE.match(line):
            continue
        unparsed.append(number)

    if allowed_fail:
        problems.append("nextpnr.log gives hold violations as warnings, so nextpnr ran with --timing-allow-fail")
    for number in unparsed[:3]:
        problems.append(f"nextpnr.log line {offset + number + 1} in the path report is not understood: "
                        f"{lines[number]!r}")
    if unparsed:
        return None
    if count is None:
        return {"count": 0, "violations": []}

    result = {"count": count, "violations": []}
    if count == 0 or len(violations) != min(count, SHOWN_PATHS):
        problems.append(f"nextpnr.log counts {count} hold violations but lists {len(violations)}")
    for violation in violations:
        segments = violation["segments"]
        if not violation["complete"] or not segments or segments[-1][0] != "hold":
            problems.append(f"nextpnr.log hold violation for {violation['clocks']} is cut short")
            continue
        result["violations"].append({"clocks": violation["clocks"], "slack": segments[-1][1],
                                     "endpoint": segments[-1][2]})
    return result


# ONE SEED
def read_seed(directory):
    seed = {"name": os.path.basename(os.path.normpath(directory)), "clocks": {}, "hold": None,
            "problems": []}
    problems = seed["problems"]

    # Report
    report_path = os.path.join(directory, "report.json")
    report = None
    if not os.path.isfile(report_path):
        problems.append("report.json missing")
    else:
        try:
            with open(report_path) as handle:
                report = json.load(handle)
        except (OSError, json.JSONDecodeError) as error:
            problems.append(f"report.json unreadable ({error})")
    if report is not None:
        fmax = report.get("fmax")
        if not isinstance(fmax, dict) or not fmax:
            problems.append("report.json has no fmax section")
        else:
            for net, entry in fmax.items():
                try:
                    achieved = float(entry["achieved"])
                    target = float(entry["constraint"])
                except (KeyError, TypeError, ValueError):
                    problems.append(f"report.json fmax entry for {net} unparsed")
                    continue
                if achieved <= 0 or target <= 0:
                    problems.append(f"report.json fmax entry for {net} is not positive")
                    continue
                seed["clocks"][clock_net_name(net)] = {
                    "achieved": achieved, "target": target,
                    "slack": 1000.0 / target - 1000.0 / achieved,
                    "pass": achieved >= target,
                }
        if not isinstance(report.get("critical_paths"), list):
            problems.append("report.json has no critical_paths section")
        elif report.get("fmax"):
            same_clock = {path.get("from") for path in report["critical_paths"]
                          if isinstance(path, dict) and path.get("from") == path.get("to")}
            for net in report["fmax"]:
                if f"posedge {net}" not in same_clock and f"negedge {net}" not in same_clock:
                    problems.append(f"report.json has no critical path for {net}")

    # Log
    log_path = os.path.join(directory, "nextpnr.log")
    if not os.path.isfile(log_path):
        problems.append("nextpnr.log missing")
        return seed
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    routed = [index for index, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
    if not routed:
        problems.append("nextpnr.log has no completed routing")
        return seed
    after = lines[routed[-1]:]
    seed["hold"] = read_hold(after, problems, routed[-1])
    logged = {}
    for line in after:
        match = FMAX_LINE.match(line)
        if match:
            logged[clock_net_name(match.group(2))] = (float(match.group(3)), float(match.group(5)))
        elif line.startswith("ERROR:") and not HOLD_START.match(line):
            problems.append("nextpnr error: " + line[len("ERROR:"):].strip())
    if not any(line.startswith("Info: Program finished normally.") for line in after):
        problems.append("nextpnr.log does not end normally")
    if not logged:
        problems.append("nextpnr.log has no routed Fmax lines")
    elif seed["clocks"]:
        if set(logged) != set(seed["clocks"]):
            problems.append("log and report name different clocks")
        for name, (achieved, target) in logged.items():
            entry = seed["clocks"].get(name)
            if entry and (abs(entry["achieved"] - achieved) > 0.006 or abs(entry["target"] - target) > 0.006):
                problems.append(f"log and report disagree for {name}")
    return seed


def hold_clean(seed):
    return seed["hold"] is not None and seed["hold"]["count"] == 0


def seed_passes(seed):
    return not seed["problems"] and seed["clocks"] and hold_clean(seed) \
        and all(entry["pass"] for entry in seed["clocks"].values())


# CHECKS
def judge(seeds, expected):
    failures = []
    for seed in seeds:
        for problem in seed["problems"]:
            failures.append(f"{seed['name']}: {problem}")
        hold = seed["hold"]
        if hold and hold["count"]:
            worst = min(hold["violations"], key=lambda violation: violation["slack"], default=None)
            text = f"{seed['name']}: {hold['count']} hold violation{'s' if hold['count'] > 1 else ''}"
            if worst:
                text += f", worst {worst['slack']:+.3f} ns at {worst['endpoint']} ({worst['clocks']})"
            failures.append(text)
        if expected is not None and seed["clocks"]:
            for net, entry in seed["clocks"].items():
                if net not in expected:
                    failures.append(f"{seed['name']}: clock {net} is not in the clock list")
                elif not PERIOD_STEP_NS > 1000.0 / expected[net][1] - 1000.0 / entry["target"] >= -1e-6:
                    failures.append(f"{seed['name']}: {net} constrained at {entry['target']:.4f} MHz, "
                                    f"its fastest legal rate is {expected[net][1]:.4f} MHz")
            for clock in sorted({value[0] for value in expected.values()}):
                aliases = [net for net, value in expected.items() if value[0] == clock]
                if not any(alias in seed["clocks"] for alias in aliases):
                    failures.append(f"{seed['name']}: clock {clock} ({'|'.join(aliases)}) not reported")

    committed = seeds[0]
    for net, entry in sorted(committed["clocks"].items()):
        if not entry["pass"]:
            failures.append(f"committed seed {committed['name']} misses {net}: "
                            f"{entry['achieved']:.2f} MHz against {entry['target']:.2f} MHz")
    if not any(seed_passes(seed) for seed in seeds[1:]):
        failures.append("no other seed meets every clock")
    return sorted(set(failures), key=failures.index)


# OUTPUT
def hold_text(seed):
    hold = seed["hold"]
    if hold is None:
        return "not judged"
    if not hold["count"]:
        return "none"
    text = f"{hold['count']} violation{'s' if hold['count'] > 1 else ''}"
    worst = min((violation["slack"] for violation in hold["violations"]), default=None)
    return text if worst is None else f"{text}, worst {worst:+.3f} ns"


def table(seeds, expected):
    rows = []
    for seed in seeds:
        for net, entry in sorted(seed["clocks"].items()):
            label = net if expected is None or net not in expected else f"{expected[net][0]} ({net})"
            rows.append((seed["name"], label, f"{entry['target']:.3f}", f"{entry['achieved']:.2f}",
                         f"{entry['slack']:+.3f}", "pass" if entry["pass"] else "FAIL"))
        if not seed["clocks"]:
            rows.append((seed["name"], "(no report)", "", "", "", "FAIL"))
    return rows


def hold_table(seeds):
    return [(seed["name"], hold_text(seed), "pass" if hold_clean(seed) else "FAIL") for seed in seeds]


def print_table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print("  ".join("-" * width for width in widths))
    for row in rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())


CLOCK_HEADER = ("seed", "clock", "target MHz", "achieved MHz", "slack ns", "result")
HOLD_HEADER = ("seed", "hold", "result")


def markdown(rows, holds, seeds, failures):
    lines = ["| " + " | ".join(CLOCK_HEADER) + " |", "|---" * len(CLOCK_HEADER) + "|"]
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    lines += ["", "| " + " | ".join(HOLD_HEADER) + " |", "|---" * len(HOLD_HEADER) + "|"]
    lines += ["| " + " | ".join(row) + " |" for row in holds]
    lines.append("")
    passing = [seed["name"] for seed in seeds[1:] if seed_passes(seed)]
    lines.append(f"Committed seed {seeds[0]['name']}: {'meets every clock' if seed_passes(seeds[0]) else 'FAILS'}. "
                 f"Other seeds meeting every clock: {', '.join(passing) if passing else 'none'}.")
    lines.append("Hold is read from nextpnr's post-route path report, which lists hold violations only when there "
                 "are some; 'none' means that report was present and read to its end. nextpnr gives global clock "
                 "nets no delay, so clock skew is not in this result.")
    if failures:
        lines.append("")
        lines += [f"- FAIL: {failure}" for failure in failures]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Summarize nextpnr timing over seed directories; "
                                                 "the first directory is the committed seed.")
    parser.add_argument("directories", nargs="+", help="seed directories with report.json and nextpnr.log")
    parser.add_argument("--clocks", help="clock list to check the constraints against (default flow/clocks.csv)")
    parser.add_argument("--markdown", help="write a markdown excerpt to this file")
    args = parser.parse_args(argv)

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        expected = read_clocks(args.clocks or os.path.join(root, "flow", "clocks.csv"))
    except ValueError as error:
        print(f"timing_summary: {error}", file=sys.stderr)
        return 2

    seeds = [read_seed(directory) for directory in args.directories]
    failures = judge(seeds, expected)
    rows = table(seeds, expected)
    holds = hold_table(seeds)
    print_table(rows, CLOCK_HEADER)
    print()
    print_table(holds, HOLD_HEADER)
    print()
    for failure in failures:
        print("FAIL: " + failure)
    if not failures:
        print(f"pass: committed seed {seeds[0]['name']} meets every clock, and so does at least one other seed; "
              "no seed has a hold violation")
    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write(markdown(rows, holds, seeds, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
