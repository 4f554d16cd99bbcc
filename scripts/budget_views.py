#!/usr/bin/env python3
# Slice timing views bounded by the port budgets

import argparse
import csv
import fnmatch
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^()]*)\)\s*\{\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
COMMENT = re.compile(r"^\s*/\*.*\*/\s*$")
QUOTED = re.compile(r'"([^"]*)"')
BUDGET = re.compile(
    r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?\d+(?:\.\d+)?)"
    r"\s+\[get_ports\s+(?:\{([^{}]+)\}|(\S+))\]$")
UNBUDGETED = ("clk", "scan_en")
CORNERS = {
    "ss": {"input": ("setup_rising", "max"), "output": ("rising_edge", "max")},
    "ff": {"input": ("hold_rising", "min"), "output": ("rising_edge", "min")},
}
CHECKS = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "max delay",
    ("output", "min"): "min delay",
}
FIELDS = ["port", "direction", "check", "budget_ps", "bound_at_ideal_clock_ps", "view_worst_ps", "winner"]


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, name, line, parent):
        self.kind = kind
        self.name = name
        self.line = line
        self.parent = parent
        self.attributes = {}
        self.children = []
        self.values = None

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == text[-1] == '"':
        return text[1:-1]
    return text


# Read the view into a group tree
# Lines are kept as read. A table's values are recorded by line range so that
# only the numbers that change are rewritten.
def read_view(path):
    with open(path, newline="") as file:
        lines = file.readlines()
    root = Group("file", "", 0, None)
    current = root
    number = 0
    while number < len(lines):
        text = lines[number].rstrip("\r\n")
        stripped = text.strip()
        if not stripped or COMMENT.match(text):
            number += 1
            continue
        if stripped.startswith("values("):
            first = number
            while not lines[number].rstrip("\r\n").rstrip().endswith(");"):
                number += 1
                if number == len(lines):
                    raise ViewError(f"{path}:{first + 1}: values never closed")
            if current.values is not None:
                raise ViewError(f"{path}:{first + 1}: second values in {current.kind}")
            current.values = (first, number + 1)
            number += 1
            continue
        match = GROUP.match(text)
        if match:
            group = Group(match.group(1), unquote(match.group(2)), number + 1, current)
            current.children.append(group)
            current = group
            number += 1
            continue
        if stripped == "}":
            if current.parent is None:
                raise ViewError(f"{path}:{number + 1}: unmatched closing brace")
            current = current.parent
            number += 1
            continue
        match = ATTRIBUTE.match(text) or COMPLEX.match(text)
        if match and "{" not in text and "}" not in text:
            current.attributes.setdefault(match.group(1), unquote(match.group(2)))
            number += 1
            continue
        raise ViewError(f"{path}:{number + 1}: cannot read '{stripped}'")
    if current is not root:
        raise ViewError(f"{path}: {current.kind}({current.name}) at line {current.line} is not closed")
    return lines, root


# Collect the cell's ports, bus bits included
def view_ports(root, path):
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    cells = libraries[0].find("cell")
    if len(cells) != 1 or cells[0].name != "wab_slice":
        raise ViewError(f"{path}: expected exactly the cell wab_slice, found {[cell.name for cell in cells]}")
    ports = {}
    for group in cells[0].children:
        if group.kind == "pin":
            members = [(group, "")]
        elif group.kind == "bus":
            members = [(pin, group.name) for pin in group.find("pin")]
            if not members:
                raise ViewError(f"{path}: bus {group.name} has no bit pins")
        else:
            continue
        for pin, bus in members:
            if pin.name in ports:
                raise ViewError(f"{path}: pin {pin.name} appears twice")
            direction = pin.attributes.get("direction") or (group.attributes.get("direction") if bus else None)
            if direction not in ("input", "output"):
                raise ViewError(f"{path}: pin {pin.name} has direction {direction}")
            ports[pin.name] = {"pin": pin, "bus": bus, "direction": direction}
    return ports


# Read the budget lines of one SDC
def read_budgets(path):
    budgets = []
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            text = line.split("#", 1)[0].strip()
            if not re.match(r"^set_(input|output)_delay\b", text):
                continue
            match = BUDGET.match(text)
            if not match:
                raise ViewError(f"{path}:{number}: not a budget line this script reads: '{text}'")
            direction, bound, figure, braced, bare = match.groups()
            for pattern in (braced or bare).split():
                budgets.append({"direction": direction, "bound": bound, "figure": float(figure),
                                "pattern": pattern, "line": number})
    if not budgets:
        raise ViewError(f"{path}: no budget lines")
    return budgets


# Give every pin its budget figures from the SDC lines
def match_budgets(budgets, ports, path):
    figures = {}
    problems = []
    for budget in budgets:
        hits = [name for name, port in ports.items()
                if fnmatch.fnmatchcase(name, budget["pattern"])
                or (port["bus"] and fnmatch.fnmatchcase(port["bus"], budget["pattern"]))]
        where = f"{path}:{budget['line']}"
        if not hits:
            problems.append(f"{where}: no port in the view matches {budget['pattern']}")
            continue
        for name in hits:
            if ports[name]["direction"] != budget["direction"]:
                problems.append(f"{where}: {budget['direction']} budget {budget['pattern']} "
                                f"covers {name}, an {ports[name]['direction']}")
                continue
            key = (name, budget["bound"])
            if key in figures:
                problems.append(f"{where}: {name} -{budget['bound']} already set at line {figures[key][1]}")
                continue
            figures[key] = (budget["figure"], budget["line"])
    return {key: value[0] for key, value in figures.items()}, problems


# List the figures on which the modes differ
# The bits of a bus that all differ alike are given as one line.
def compare_modes(function, shift, ports, exempt):
    found = {}
    for name in sorted(ports):
        if name in UNBUDGETED or port_base(name) in exempt:
            continue
        for bound in ("max", "min"):
            first = function.get((name, bound))
            second = shift.get((name, bound))
            if first != second:
                found.setdefault((ports[name]["bus"] or name, bound, first, second), []).append(name)
    differences = []
    for (port, bound, first, second), names in found.items():
        if len(names) > 1:
            port = f"{port} ({len(names)} bits)"
        first, second = (format_number(value) if value is not None else "none" for value in (first, second))
        differences.append(f"{port} -{bound}: func {first}, shift {second}")
    return differences


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def format_number(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def parse_number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ViewError(f"{where}: '{text}' is not a number")


# Bound one table in place
# Returns the view's worst entry and how many entries the bound replaced.
def bound_table(lines, table, bound_at, keep, path, index, by_row):
    if table.values is None:
        raise ViewError(f"{path}:{table.line}: {table.kind} has no values")
    first, last = table.values
    worst = None
    replaced = 0
    row = 0
    for number in range(first, last):
        pieces = []
        position = 0
        line = lines[number]
        for match in QUOTED.finditer(line):
            tokens = match.group(1).split(",")
            if by_row and len(index) <= row:
                raise ViewError(f"{path}:{number + 1}: {table.kind} has more rows than its index")
            if not by_row and len(tokens) != len(index):
                raise ViewError(f"{path}:{number + 1}: {table.kind} has {len(tokens)} entries for {len(index)} transitions")
            out = []
            for column, token in enumerate(tokens):
                value = parse_number(token.strip(), f"{path}:{number + 1}")
                worst = value if worst is None else keep(worst, value)
                chosen = keep(value, round(bound_at(index[row] if by_row else index[column]), 2))
                if chosen != value:
                    replaced += 1
                    out.append(format_number(chosen))
                else:
                    out.append(token)
            pieces.append(line[position:match.start(1)])
            pieces.append(",".join(out))
            position = match.end(1)
            row += 1
        pieces.append(line[position:])
        lines[number] = "".join(pieces)
    if by_row and row != len(index):
        raise ViewError(f"{path}:{table.line}: {table.kind} has {row} rows for {len(index)} transitions")
    return worst, replaced


# Clock transitions of a table's first index
# Every bounded table is indexed first by the transition at the clock pin, so
# that the bound can follow the slices' insertion at that transition.
CLOCK_INDEX = ("related_pin_transition", "input_net_transition")


def clock_index(table, templates, path):
    template = templates.get(table.name)
    if template is None:
        raise ViewError(f"{path}:{table.line}: {table.kind} uses an unknown template {table.name}")
    if template.attributes.get("variable_1") not in CLOCK_INDEX:
        raise ViewError(f"{path}:{table.line}: template {table.name} is not indexed first by the clock transition")
    text = table.attributes.get("index_1") or template.attributes.get("index_1")
    if text is None:
        raise ViewError(f"{path}:{table.line}: template {table.name} has no index_1")
    index = [parse_number(token.strip(), f"{path}:{table.line}") for token in unquote(text).split(",")]
    return index, "variable_2" in template.attributes


# Pick the timing groups that a corner bounds
# The view gives each output two rising_edge groups, and the one with an
# sdf_cond carries the early times. A group without a partner serves both
# analyses, so bounding it would move the other side too, which is refused.
def arcs_to_bound(port, name, corner, path):
    pin = port["pin"]
    timing_type, bound = CORNERS[corner][port["direction"]]
    groups = [group for group in pin.find("timing")
              if group.attributes.get("timing_type") == timing_type
              and group.attributes.get("related_pin") == "clk"]
    if not groups:
        raise ViewError(f"{path}: {name} has no {timing_type} arc from clk")
    if port["direction"] == "input":
        tables = ("rise_constraint", "fall_constraint")
    else:
        tables = ("cell_rise", "cell_fall")
        early = [group for group in groups if "sdf_cond" in group.attributes]
        late = [group for group in groups if "sdf_cond" not in group.attributes]
        if len(early) != 1 or len(late) != 1:
            raise ViewError(f"{path}: {name} has {len(late)} late and {len(early)} early "
                            f"{timing_type} groups, one of each is needed")
        groups = early if bound == "min" else late
    found = []
    for group in groups:
        for kind in tables:
            table = group.find(kind)
            if len(table) != 1:
                raise ViewError(f"{path}:{group.line}: {name} {timing_type} has {len(table)} {kind} tables")
            found.append(table[0])
    return found, len(groups)


def envelope_bound(direction, bound, figure, options, insertion):
    if (direction, bound) == ("input", "max"):
        return options.period - options.setup_uncertainty - insertion - figure
    if (direction, bound) == ("input", "min"):
        return insertion + figure - options.hold_uncertainty
    if (direction, bound) == ("output", "max"):
        return (options.period - options.setup_uncertainty + insertion - figure) / options.late_derate
    return (insertion + options.hold_uncertainty - figure) / options.early_derate


# Read the mean register insertion for each clock transition, ps
def read_insertion(path):
    points = []
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            words = line.split()
            if len(words) != 2:
                raise ViewError(f"{path}:{number}: expected a transition and an insertion, found '{line.strip()}'")
            transition, value = (parse_number(word, f"{path}:{number}") for word in words)
            if value <= 0:
                raise ViewError(f"{path}:{number}: insertion {value} ps is not positive")
            if points and transition <= points[-1][0]:
                raise ViewError(f"{path}:{number}: transitions must rise")
            points.append((transition, value))
    if len(points) < 2:
        raise ViewError(f"{path}: {len(points)} points, at least two are needed")
    return points


def insertion_at(points, transition, path):
    if transition < points[0][0] or transition > points[-1][0]:
        raise ViewError(f"{path}: clock transition {transition} ps lies outside {points[0][0]} to {points[-1][0]} ps")
    for (low, low_value), (high, high_value) in zip(points, points[1:]):
        if transition <= high:
            return low_value + (high_value - low_value) * (transition - low) / (high - low)
    return points[-1][1]


def run(options):
    print(f"budget views: reading {options.view}")
    lines, root = read_view(options.view)
    ports = view_ports(root, options.view)
    inputs = sum(1 for port in ports.values() if port["direction"] == "input")
    print(f"budget views: {len(ports)} ports ({inputs} inputs, {len(ports) - inputs} outputs)")

    # Check the mode budgets against each other
    function, problems = match_budgets(read_budgets(options.sdc), ports, options.sdc)
    shift, shift_problems = match_budgets(read_budgets(options.check_sdc), ports, options.check_sdc)
    problems += shift_problems
    problems += [f"{options.check_sdc} differs from {options.sdc}: {text}"
                 for text in compare_modes(function, shift, ports, options.exempt)]
    for name in sorted(ports):
        if name in UNBUDGETED:
            continue
        for bound in ("max", "min"):
            if (name, bound) not in function:
                problems.append(f"{options.sdc}: {name} has no -{bound} budget")
    if problems:
        raise ViewError("\n".join(problems))
    ignored = sorted(name for name in UNBUDGETED if (name, "max") in function or (name, "min") in function)
    if ignored:
        print(f"budget views: budget lines of {' '.join(ignored)} ignored, the view's own arcs are kept")
    print(f"budget views: func and shift budgets agree on every port but {' '.join(UNBUDGETED + tuple(options.exempt))}")

    insertion = read_insertion(options.insertion)
    templates = {group.name: group for group in root.find("library")[0].find("lu_table_template")}
    print(f"budget views: corner {options.corner}, insertion {insertion[0][1]:.1f} to {insertion[-1][1]:.1f} ps "
          f"over clock transitions of {insertion[0][0]:g} to {insertion[-1][0]:g} ps, period {options.period:g} ps, "
          f"margin {options.margin:g} ps, repair hold margin {options.repair_hold_margin:g} ps")

    # Bound the arcs of every budgeted port
    rows = []
    counts = {"bound": 0, "view": 0, "mixed": 0}
    for name in sorted(ports):
        if name in UNBUDGETED:
            continue
        port = ports[name]
        direction = port["direction"]
        bound = CORNERS[options.corner][direction][1]
        figure = function[(name, bound)]
        if bound == "max":
            tightened = figure - options.margin
        else:
            tightened = figure + options.margin - options.repair_hold_margin
        def bound_at(transition):
            return envelope_bound(direction, bound, tightened, options,
                                  insertion_at(insertion, transition, options.insertion))
        limit = bound_at(0)
        keep = min if (direction, bound) == ("output", "min") else max
        tables, groups = arcs_to_bound(port, name, options.corner, options.view)
        if groups > 1:
            print(f"budget views: {name} has {groups} {CORNERS[options.corner][direction][0]} groups, all bounded")
        worst = None
        replaced = 0
        entries = 0
        for table in tables:
            index, by_row = clock_index(table, templates, options.view)
            table_worst, table_replaced = bound_table(lines, table, bound_at, keep, options.view, index, by_row)
            worst = table_worst if worst is None else keep(worst, table_worst)
            replaced += table_replaced
            first, last = table.values
            entries += sum(len(match.group(1).split(",")) for number in range(first, last)
                           for match in QUOTED.finditer(lines[number]))
        winner = "view" if replaced == 0 else "bound" if replaced == entries else "mixed"
        counts[winner] += 1
        rows.append({"port": name, "direction": direction, "check": CHECKS[(direction, bound)],
                     "budget_ps": format_number(figure), "bound_at_ideal_clock_ps": format_number(limit),
                     "view_worst_ps": format_number(worst), "winner": winner})
    print(f"budget views: {len(rows)} ports bounded, the bound won on {counts['bound']}, "
          f"the view on {counts['view']}, mixed on {counts['mixed']}")

    with open(options.out, "w", newline="") as file:
        file.writelines(lines)
    print(f"budget views: wrote {options.out}")
    if options.report:
        with open(options.report, "w", newline="") as file:
            writer = csv.DictWriter(file, fieldnames=FIELDS)
            writer.writeheader()
            writer.writerows(rows)
        print(f"budget views: wrote {options.report}")


def main():
    parser = argparse.ArgumentParser(description="Write a slice timing view bounded by the port budgets")
    parser.add_argument("--view", required=True, help="slice timing view read (.lib)")
    parser.add_argument("--out", required=True, help="bounded view written (.lib)")
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--sdc", required=True, help="functional SDC with the port budgets")
    parser.add_argument("--check-sdc", required=True, help="shift SDC, whose budgets must match")
    parser.add_argument("--insertion", required=True,
                        help="file of clock transitions and the mean register insertion at each, ps")
    parser.add_argument("--period", type=float, default=1176.0)
    parser.add_argument("--setup-uncertainty", type=float, default=35.0)
    parser.add_argument("--hold-uncertainty", type=float, default=10.0)
    parser.add_argument("--late-derate", type=float, default=1.05)
    parser.add_argument("--early-derate", type=float, default=0.95)
    parser.add_argument("--margin", type=float, default=0.0,
                        help="ps taken off every -max figure and added to every -min figure")
    parser.add_argument("--repair-hold-margin", type=float, default=0.0,
                        help="ps of hold margin that the repair adds on its own, given back on every -min figure")
    parser.add_argument("--report", help="CSV of the bound per port")
    parser.add_argument("--exempt", default="",
                        help="comma list of ports whose shift budgets may differ from the functional ones")
    options = parser.parse_args()
    options.exempt = [name for name in options.exempt.split(",") if name]
    try:
        run(options)
    except (ViewError, OSError) as error:
        print(f"budget views: FAILED\n{error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
