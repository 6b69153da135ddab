import argparse
import difflib
import glob
import gzip
import math
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = "constraints/macro_derates.sdc"
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64")
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
REGISTERS = ("DFFHQNx1", "SDFHx1")  # clock to QN, setup and hold on D
BUFFERS = ("BUFx2", "BUFx4")
CORNERS = ("TT", "SS", "FF")
OCV_LATE = 1.05
OCV_EARLY = 0.95
LOADS = {"total_output_net_capacitance"}
AXIS_NAMES = {
    "input_net_transition": "slew",
    "related_pin_transition": "clock slew",
    "constrained_pin_transition": "D slew",
    "total_output_net_capacitance": "load",
}
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|[^\s(){}:;,"]+|[(){}:;,]', re.S)


class LibertyError(Exception):
    pass


# LIBERTY
# A group is (name, arguments, attributes, children); a complex attribute such as index_1 ("...") is kept among the
# attributes with its argument list as the value.
def parse_group(tokens, position, path):
    attributes = {}
    children = []
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            return attributes, children, position + 1
        if position + 1 >= len(tokens):
            raise LibertyError(f"{path}: statement {name} is cut off")
        mark = tokens[position + 1]
        if mark == ":":
            attributes[name] = tokens[position + 2].strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif mark == "(":
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                inner, grandchildren, position = parse_group(tokens, position + 1, path)
                children.append((name, arguments, inner, grandchildren))
            else:
                attributes.setdefault(name, arguments)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise LibertyError(f"{path}: cannot read '{name} {mark}'")
    raise LibertyError(f"{path}: a group is not closed")


def tokenize(text):
    return [token for token in TOKEN.findall(text) if not token.startswith("/*") and token.strip("\\\r\n")]


def numbers(text, path):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{path}: '{text}' is not a list of numbers")


class Library:

    def __init__(self, path):
        self.path = path
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            self.text = file.read()
        self.time_scale = self.unit("time_unit", {"1ps": 1.0, "1ns": 1000.0})
        loads = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", self.text)
        if loads is None or loads.group(1).lower() not in ("ff", "pf"):
            raise LibertyError(f"{path}: no capacitive_load_unit of 1ff or 1pf")
        self.load_scale = 1.0 if loads.group(1).lower() == "ff" else 1000.0
        self.templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", self.text):
            variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", match.group(2)))
            self.templates[match.group(1)] = [variables.get(f"variable_{index}") for index in (1, 2)]

    def unit(self, key, scales):
        match = re.search(key + r'\s*:\s*"?(\w+)"?\s*;', self.text)
        if match is None or match.group(1) not in scales:
            raise LibertyError(f"{self.path}: no {key} among {', '.join(scales)}")
        return scales[match.group(1)]

    def cell(self, name):
        match = re.search(r'\bcell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', self.text)
        if match is None:
            raise LibertyError(f"{self.path}: no cell {name}")
        depth = 0
        for position in range(match.end() - 1, len(self.text)):
            if self.text[position] == "{":
                depth += 1
            elif self.text[position] == "}":
                depth -= 1
                if depth == 0:
                    tokens = tokenize(self.text[match.end():position + 1])
                    return parse_group(tokens, 0, self.path)[1]
        raise LibertyError(f"{self.path}: cell {name} is not closed")

    # Every table of a pin's arcs, as (timing type, table name, axes, values), in ps and fF. An axis is a pair of its
    # variable and its points.
    def tables(self, cell, pin):
        found = []
        for kind, arguments, _, children in self.cell(cell):
            if kind not in ("pin", "bus") or arguments[0] != pin:
                continue
            for timing in (child for child in children if child[0] == "timing"):
                timing_type = timing[2].get("timing_type", "combinational")
                for table, table_arguments, attributes, _ in timing[3]:
                    if "values" not in attributes:
                        continue
                    variables = self.templates.get(table_arguments[0] if table_arguments else "")
                    if variables is None:
                        raise LibertyError(f"{self.path}: {cell}/{pin} {table} has no known template")
                    axes = []
                    for index, variable in zip(("index_1", "index_2"), variables):
                        if variable is None:
                            continue
                        if index not in attributes:
                            raise LibertyError(f"{self.path}: {cell}/{pin} {table} has no {index}")
                        scale = self.load_scale if variable in LOADS else self.time_scale
                        axes.append((variable, [value * scale for value in numbers(attributes[index][0], self.path)]))
                    rows = [[value * self.time_scale for value in numbers(row, self.path)]
                            for row in attributes["values"]]
                    width = len(axes[1][1]) if len(axes) == 2 else len(axes[0][1])
                    height = len(axes[0][1]) if len(axes) == 2 else 1
                    if len(rows) != height or any(len(row) != width for row in rows):
                        raise LibertyError(f"{self.path}: {cell}/{pin} {table} does not match its indices")
                    found.append((timing_type, table, axes, rows))
        if not found:
            raise LibertyError(f"{self.path}: {cell}/{pin} has no timing tables")
        return found

    def pins(self, cell):
        return [arguments[0] for kind, arguments, _, _ in self.cell(cell) if kind in ("pin", "bus")]


# KIT FILES
# The same choice as the KIT LIBERTY rule of the Makefile: the first file by name, without the later SIMPLE release.
def kit_library(platform, group, flavour, corner):
    pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*.lib*")
    paths = sorted(path for path in glob.glob(pattern) if "250407" not in path)
    if not paths:
        raise LibertyError(f"no kit Liberty matches {pattern}")
    return paths[0]


# MACRO RANGES
# The slews and loads that the macros' own tables span, over every arc of both macros.
def macro_ranges(platform):
    slews = []
    loads = []
    for macro in MACROS:
        library = Library(os.path.join(platform, "lib", "NLDM", f"{macro}.lib"))
        for pin in library.pins(macro):
            if pin in ("rclk", "wclk"):
                continue
            for _, _, axes, _ in library.tables(macro, pin):
                for variable, points in axes:
                    (loads if variable in LOADS else slews).extend(points)
    if not slews or not loads:
        raise LibertyError("the macros' tables give no slew or no load range")
    return (min(slews), max(slews)), (min(loads), max(loads))


# The points of an axis at which a table is read: the ends of the macros' range, clipped to the table, and every
# point of the table between them. The tables are bilinear between their points, so a value, and the ratio of two
# tables on the same points, is at its largest and smallest over the range at one of these.
def samples(points, span):
    low = min(max(span[0], points[0]), points[-1])
    high = max(min(span[1], points[-1]), points[0])
    return [low] + [point for point in points if low < point < high] + ([high] if high > low else [])


def interpolate(points, value):
    if len(points) == 1:
        return 0, 0, 0.0
    index = max(0, min(len(points) - 2, sum(1 for point in points if point <= value) - 1))
    return index, index + 1, (value - points[index]) / (points[index + 1] - points[index])


def lookup(axes, rows, where):
    if len(axes) == 1:
        low, high, weight = interpolate(axes[0][1], where[0])
        return rows[0][low] * (1 - weight) + rows[0][high] * weight
    row_low, row_high, row_weight = interpolate(axes[0][1], where[0])
    column_low, column_high, column_weight = interpolate(axes[1][1], where[1])

    def along(row):
        return rows[row][column_low] * (1 - column_weight) + rows[row][column_high] * column_weight

    return along(row_low) * (1 - row_weight) + along(row_high) * row_weight


def selected(axes, slew_span, load_span):
    picks = [samples(points, load_span if variable in LOADS else slew_span) for variable, points in axes]
    if len(picks) == 1:
        return [(value,) for value in picks[0]]
    return [(first, second) for first in picks[0] for second in picks[1]]


def describe(axes, where):
    return ", ".join(f"{AXIS_NAMES.get(variable, variable)} {value:.4g} {'fF' if variable in LOADS else 'ps'}"
                     for (variable, _), value in zip(axes, where))


# CORNER RATIOS
# Delays are compared point by point. A check table changes sign across its points, so the check is compared by its
# largest requirement over the selected points, at each corner.
def kit_ratios(platform, slew_span, load_span):
    libraries = {}

    def library(group, flavour, corner):
        key = (group, flavour, corner)
        if key not in libraries:
            libraries[key] = Library(kit_library(platform, group, flavour, corner))
        return libraries[key]

    delays = []
    checks = []
    for flavour, suffix in FLAVOURS.items():
        arcs = [("SEQ", f"{register}_ASAP7_75t_{suffix}", "QN", "rising_edge") for register in REGISTERS]
        arcs += [("INVBUF", f"{buffer}_ASAP7_75t_{suffix}", "Y", "combinational") for buffer in BUFFERS]
        for group, cell, pin, timing_type in arcs:
            tables = {}
            for corner in CORNERS:
                tables[corner] = {(kind, name): (axes, rows)
                                  for kind, name, axes, rows in library(group, flavour, corner).tables(cell, pin)
                                  if kind == timing_type and name in ("cell_rise", "cell_fall")}
            if not tables["TT"]:
                raise LibertyError(f"{cell}/{pin} has no {timing_type} delay")
            for key, (axes, rows) in tables["TT"].items():
                for corner in ("SS", "FF"):
                    other_axes, other_rows = tables[corner].get(key, (None, None))
                    if other_axes != axes:
                        raise LibertyError(f"{cell} {key[1]} has other points at {corner} than at TT")
                    for where in selected(axes, slew_span, load_span):
                        value = lookup(axes, other_rows, where)
                        typical = lookup(axes, rows, where)
                        delays.append((corner, value / typical, cell, key[1], describe(axes, where), value, typical))

        for register in REGISTERS:
            cell = f"{register}_ASAP7_75t_{suffix}"
            for check in ("setup_rising", "hold_rising"):
                requirement = {}
                for corner in CORNERS:
                    worst = None
                    for kind, name, axes, rows in library("SEQ", flavour, corner).tables(cell, "D"):
                        if kind != check:
                            continue
                        for where in selected(axes, slew_span, load_span):
                            value = lookup(axes, rows, where)
                            if worst is None or value > worst[0]:
                                worst = (value, name, describe(axes, where))
                    if worst is None:
                        raise LibertyError(f"{cell}/D has no {check} table at {corner}")
                    requirement[corner] = worst
                if requirement["TT"][0] <= 0:
                    raise LibertyError(f"{cell}/D {check} requires {requirement['TT'][0]:.2f} ps at TT, so no ratio")
                for corner in ("SS", "FF"):
                    checks.append((check, corner, requirement[corner][0] / requirement["TT"][0], cell,
                                   requirement[corner], requirement["TT"]))
    return delays, checks


def round_up(value):
    return math.ceil(value * 100 - 1e-6) / 100


def round_down(value):
    return math.floor(value * 100 + 1e-6) / 100


# SDC
def derates(platform):
    slew_span, load_span = macro_ranges(platform)
    delays, checks = kit_ratios(platform, slew_span, load_span)
    late = max((entry for entry in delays if entry[0] == "SS"), key=lambda entry: entry[1])
    early = min((entry for entry in delays if entry[0] == "FF"), key=lambda entry: entry[1])
    setup = max((entry for entry in checks if entry[0] == "setup_rising"), key=lambda entry: entry[2])
    hold = max((entry for entry in checks if entry[0] == "hold_rising"), key=lambda entry: entry[2])
    factors = {
        "late_delay": round_up(late[1] * OCV_LATE),
        "early_delay": round_down(early[1] * OCV_EARLY),
        "setup": round_up(setup[2] * OCV_LATE),
        "hold": round_up(hold[2] * OCV_LATE),
    }
    if factors["late_delay"] < 1.10 or factors["early_delay"] > 0.90:
        raise LibertyError(f"delay factors {factors['late_delay']} and {factors['early_delay']} are inside 10%")
    if factors["setup"] <= 1.0 or factors["hold"] <= 1.0:
        raise LibertyError(f"check factors {factors['setup']} and {factors['hold']} would not enlarge the checks")

    cells = "{" + " ".join(f"{macro}/*" for macro in MACROS) + "}"

    def listing(names):
        return ", ".join(names[:-1]) + f" and {names[-1]}"

    def comment(text):
        return textwrap.wrap(text, width=118, initial_indent="# ", subsequent_indent="# ")

    def delay_lines(label, entry):
        corner, ratio, cell, table, point, value, typical = entry
        return comment(f"{corner}/TT {ratio:.3f} {label}: {cell} {table}, {point} "
                       f"({value:.1f} against {typical:.1f} ps)")

    def check_lines(label, entry):
        _, corner, ratio, cell, (value, table, point), (typical, typical_table, typical_point) = entry
        where = f"{table}, {point}"
        if (typical_table, typical_point) == (table, point):
            numbers_text = f"{value:.1f} against {typical:.1f} ps ({where})"
        else:
            numbers_text = f"{value:.1f} ps ({where}) against {typical:.1f} ps ({typical_table}, {typical_point})"
        return comment(f"{label} {corner}/TT {ratio:.3f}: {cell}, {numbers_text}")

    lines = [
        "# Generated by flow/macro_derates.py from the kit's Liberty, and regenerated by running python3 "
        "flow/macro_derates.py",
        "",
        "# REGISTER FILES",
        *comment("The register files have a single typical view, so they take the kit's own corner ratios, read at the "
                 f"macros' slews ({slew_span[0]:g} to {slew_span[1]:g} ps) and loads ({load_span[0]:g} to "
                 f"{load_span[1]:g} fF, clipped to each kit table), times the cells' derate. One file serves every "
                 "corner, so each factor is pessimistic at the corner that it was not taken from. "
                 f"Cells: {listing(REGISTERS + BUFFERS)}, each in {listing(list(FLAVOURS))}."),
        "",
        "# DELAY",
        *delay_lines("at most", late),
        f"set_timing_derate -late {factors['late_delay']:.2f} -cell_delay [get_lib_cells {cells}]",
        *delay_lines("at least", early),
        f"set_timing_derate -early {factors['early_delay']:.2f} -cell_delay [get_lib_cells {cells}]",
        "",
        "# CHECKS",
        *comment("A check is compared by the largest requirement of the flip-flop's D tables at those slews, at each "
                 "corner."),
        *check_lines("Setup", setup),
        f"set_timing_derate -late {factors['setup']:.2f} -cell_check [get_lib_cells {cells}]",
        *check_lines("Hold", hold),
        "# OpenSTA scales a hold check by the early factor, so a factor above 1 makes it larger.",
        f"set_timing_derate -early {factors['hold']:.2f} -cell_check [get_lib_cells {cells}]",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Register-file derates from the kit's corner Liberty.")
    parser.add_argument("--platform", default=None, help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--sdc", default=os.path.join(ROOT, OUTPUT), help=f"SDC to write or check (default {OUTPUT})")
    parser.add_argument("--check", action="store_true", help="compare with the SDC instead of writing it")
    arguments = parser.parse_args()

    platform = arguments.platform
    if platform is None:
        if not os.environ.get("FLOW_HOME"):
            sys.exit("macro_derates: FLOW_HOME is not set")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    try:
        text = derates(platform)
    except (LibertyError, OSError) as error:
        sys.exit(f"macro_derates: {error}")

    if arguments.check:
        if not os.path.isfile(arguments.sdc):
            sys.exit(f"macro_derates: no {arguments.sdc}")
        with open(arguments.sdc) as file:
            committed = file.read()
        if committed != text:
            difference = difflib.unified_diff(committed.splitlines(), text.splitlines(), arguments.sdc, "generated",
                                              lineterm="", n=0)
            for line in list(difference)[:20]:
                print(line)
            sys.exit(f"macro_derates: {arguments.sdc} differs from what the kit gives")
        print(f"macro_derates: {arguments.sdc} matches the kit")
        return

    with open(arguments.sdc, "w") as file:
        file.write(text)
    print(f"macro_derates: wrote {arguments.sdc}")


if __name__ == "__main__":
    main()
