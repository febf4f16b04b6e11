import re

# Fixed list of fault operators. Each takes one line and returns the faulty
# line, or None where it does not apply.


def negate_condition(line):
    match = re.search(r"\b(if|while)\s*\(", line)
    if not match:
        return None
    start = match.end()
    depth = 1
    for index in range(start, len(line)):
        if line[index] == "(":
            depth += 1
        elif line[index] == ")":
            depth -= 1
            if depth == 0:
                return line[:start] + "!(" + line[start:index] + ")" + line[index:]
    return None


def swap_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def swap_logic(line):
    if "&&" in line:
        return line.replace("&&", "||", 1)
    if "||" in line:
        return line.replace("||", "&&", 1)
    return None


def constant_off_by_one(line):
    code = line.split("//")[0]
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", code)
    if not match or "[" in code[:match.start()] and "]" in code[match.end():]:
        return None
    value = int(match[1])
    return line[:match.start()] + str(value + 1) + line[match.end():]


def stuck_assignment(line):
    match = re.match(r"^(\s*)([\w\[\]\.:]+)\s*(<=|=)\s*([^;]+);(.*)$", line)
    if not match or match[2] in ("assign", "parameter", "localparam"):
        return None
    target = match[2]
    if match[4].strip() == target:
        return None
    return f"{match[1]}{target} {match[3]} {target};{match[5]}"


def lpf_frequency(line):
    match = re.search(r"FREQUENCY PORT \"[^\"]+\" ([\d.]+) MHZ;", line)
    if not match:
        return None
    value = float(match[1]) / 2
    return line[:match.start(1)] + f"{value:g}" + line[match.end(1):]


def lpf_io_type(line):
    if "IO_TYPE=LVCMOS25" in line:
        return line.replace("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25")
    return None


RTL_OPERATORS = {
    "negate_condition": negate_condition,
    "swap_equality": swap_equality,
    "swap_logic": swap_logic,
    "constant_off_by_one": constant_off_by_one,
    "stuck_assignment": stuck_assignment,
}

CONSTRAINT_OPERATORS = {
    "lpf_frequency": lpf_frequency,
    "lpf_io_type": lpf_io_type,
}

OPERATORS = {**RTL_OPERATORS, **CONSTRAINT_OPERATORS}
