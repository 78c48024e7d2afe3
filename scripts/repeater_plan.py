#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import sys
import textwrap

BUFFERS = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
LAYERS = ["Metal3", "Metal4"]
LIBERTY_CORNER = "slow_1p08V_125C"
SPACING_STEP = 5.0
SPACING_LIMIT = 20000.0
SMALLER_CELL_MARGIN = 0.05
SLEW_TOLERANCE = 1e-6
SLEW_ITERATIONS = 50

EXAMPLE_RUNS = [
    ("example_short", 800.0, "Metal3"),
    ("example_long", 3000.0, "Metal4"),
]

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"

warnings = []


def fail(reason):
    sys.exit(f"repeater_plan: {reason}")


def warn(reason):
    if reason not in warnings:
        warnings.append(reason)
        print(f"repeater_plan: warning: {reason}", file=sys.stderr)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed number '{text}' in {where}")


# SIGN-OFF CAPACITANCE SCALE
def slow_capacitance_scale():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common", "parasitics.tcl")
    path = os.path.normpath(path)
    match = re.search(r"^\s*set\s+capacitance_scale\s+\{([^}]*)\}", read_text(path), re.M)
    if not match:
        fail(f"no capacitance_scale in {path}")
    words = match.group(1).split()
    scales = dict(zip(words[0::2], words[1::2]))
    if "slow" not in scales:
        fail(f"capacitance_scale in {path} has no slow corner")
    return number(scales["slow"], path)


# TECHNOLOGY LEF
class Wire:
    def __init__(self, layer, width, pitch, resistance, capacitance):
        self.layer = layer
        self.width = width
        self.pitch = pitch
        self.resistance = resistance  # ohm per um
        self.capacitance = capacitance  # pF per um, scaled


def read_wires(path, scale):
    text = re.sub(r"#.*", "", read_text(path))
    wires = {}
    for layer in LAYERS:
        match = re.search(rf"^\s*LAYER\s+{layer}\s*$(.*?)^\s*END\s+{layer}\b", text, re.M | re.S)
        if not match:
            fail(f"layer {layer} not found in {path}")
        body = match.group(1)
        values = {}
        for key, pattern in (
            ("width", r"^\s*WIDTH\s+(\S+)\s*;"),
            ("pitch", r"^\s*PITCH\s+(\S+)"),
            ("rpersq", r"^\s*RESISTANCE\s+RPERSQ\s+(\S+)\s*;"),
            ("cpersqdist", r"^\s*CAPACITANCE\s+CPERSQDIST\s+(\S+)\s*;"),
            ("edge", r"^\s*EDGECAPACITANCE\s+(\S+)\s*;"),
        ):
            found = re.search(pattern, body, re.M)
            if not found:
                fail(f"no {key.upper()} in layer {layer} of {path}")
            values[key] = number(found.group(1), f"layer {layer} of {path}")
        if values["width"] <= 0:
            fail(f"layer {layer} of {path} has width {values['width']}")
        resistance = values["rpersq"] / values["width"]
        capacitance = (values["cpersqdist"] * values["width"] + 2 * values["edge"]) * scale
        wires[layer] = Wire(layer, values["width"], values["pitch"], resistance, capacitance)
    return wires


# LIBERTY GROUPS
def group_end(text, start):
    depth = 0
    quoted = False
    for index in range(start, len(text)):
        character = text[index]
        if character == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index
    return -1


def groups(text, kind, name=None):
    label = r'\s*"?[^)"]*"?\s*' if name is None else rf'\s*"?{re.escape(name)}"?\s*'
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(({label})\)\s*\{{", text):
        end = group_end(text, match.end() - 1)
        if end < 0:
            fail(f"unbalanced braces in group {kind} ({match.group(1).strip()})")
        found.append((match.group(1).strip().strip('"'), text[match.end():end]))
    return found


def top_level(body):
    kept = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;", top_level(body))
    return match.group(1).strip() if match else None


def number_list(text, where):
    return [number(item, where) for item in text.replace('"', "").replace(" ", "").split(",") if item]


class Table:
    def __init__(self, slews, loads, values):
        self.slews = slews
        self.loads = loads
        self.values = values

    # Past the indices the end segments are extended, and the caller is told.
    def lookup(self, slew, load):
        row, slew_out = segment(self.slews, slew)
        column, load_out = segment(self.loads, load)
        x0, x1 = self.slews[row], self.slews[row + 1]
        y0, y1 = self.loads[column], self.loads[column + 1]
        u = (slew - x0) / (x1 - x0)
        v = (load - y0) / (y1 - y0)
        values = self.values
        value = (
            (1 - u) * (1 - v) * values[row][column]
            + u * (1 - v) * values[row + 1][column]
            + (1 - u) * v * values[row][column + 1]
            + u * v * values[row + 1][column + 1]
        )
        return value, slew_out or load_out


def segment(indices, value):
    last = len(indices) - 2
    for index in range(last + 1):
        if value <= indices[index + 1]:
            break
    outside = value < indices[0] * (1 - 1e-9) or value > indices[-1] * (1 + 1e-9)
    return index, outside


class Buffer:
    def __init__(self, name, area, input_capacitance, tables):
        self.name = name
        self.area = area
        self.input_capacitance = input_capacitance
        self.tables = tables

    def drive(self, slew, load):
        results = {}
        outside = []
        for kind, table in self.tables.items():
            results[kind], beyond = table.lookup(slew, load)
            if beyond:
                outside.append(kind)
        delay = max(results["cell_rise"], results["cell_fall"])
        transition = max(results["rise_transition"], results["fall_transition"])
        return delay, transition, outside


# LIBERTY UNITS
TIME_UNITS = {"ps": 1e-3, "ns": 1.0, "us": 1e3}
CAPACITANCE_UNITS = {"ff": 1e-3, "pf": 1.0, "nf": 1e3}


def liberty_units(text, path):
    match = re.search(rf'\btime_unit\s*:\s*"\s*({NUMBER})\s*(\w+)\s*"\s*;', text)
    if not match or match.group(2).lower() not in TIME_UNITS:
        fail(f"no time_unit that can be read in {path}")
    time = number(match.group(1), path) * TIME_UNITS[match.group(2).lower()]
    match = re.search(rf"\bcapacitive_load_unit\s*\(\s*({NUMBER})\s*,\s*(\w+)\s*\)", text)
    if not match or match.group(2).lower() not in CAPACITANCE_UNITS:
        fail(f"no capacitive_load_unit that can be read in {path}")
    capacitance = number(match.group(1), path) * CAPACITANCE_UNITS[match.group(2).lower()]
    return time, capacitance


def read_templates(text):
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        templates[name] = body
    return templates


def read_table(cell, kind, timing, templates, time_unit, capacitance_unit, path):
    found = groups(timing, kind)
    if len(found) != 1:
        fail(f"{len(found)} {kind} tables for A to X of {cell} in {path}, expected one")
    template_name, body = found[0]
    template = templates.get(template_name)
    if template is None:
        fail(f"template {template_name} of {cell} {kind} not found in {path}")
    where = f"{cell} {kind} in {path}"
    indices = {}
    for index in ("index_1", "index_2"):
        match = re.search(rf"\b{index}\s*\(\s*\"([^\"]*)\"\s*\)", body) or re.search(
            rf"\b{index}\s*\(\s*\"([^\"]*)\"\s*\)", template
        )
        if not match:
            fail(f"no {index} for {where}")
        indices[index] = number_list(match.group(1), where)
    match = re.search(r"\bvalues\s*\((.*?)\)\s*;", body, re.S)
    if not match:
        fail(f"no values for {where}")
    rows = [number_list(row, where) for row in re.findall(r'"([^"]*)"', match.group(1))]

    variables = [attribute(template, "variable_1"), attribute(template, "variable_2")]
    if variables == ["input_net_transition", "total_output_net_capacitance"]:
        slews, loads = indices["index_1"], indices["index_2"]
    elif variables == ["total_output_net_capacitance", "input_net_transition"]:
        slews, loads = indices["index_2"], indices["index_1"]
        if len(rows) != len(loads) or any(len(row) != len(slews) for row in rows):
            fail(f"{where} has values that do not match its indices")
        rows = [list(column) for column in zip(*rows)]
    else:
        fail(f"template {template_name} of {where} has variables {variables}")
    if len(slews) < 2 or len(loads) < 2:
        fail(f"{where} is not a two-dimensional table")
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        fail(f"{where} has values that do not match its indices")

    slews = [value * time_unit for value in slews]
    loads = [value * capacitance_unit for value in loads]
    rows = [[value * time_unit for value in row] for row in rows]
    return Table(slews, loads, rows)


def read_buffers(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    time_unit, capacitance_unit = liberty_units(text, path)
    templates = read_templates(text)

    buffers = {}
    for name in BUFFERS:
        found = groups(text, "cell", name)
        if len(found) != 1:
            fail(f"cell {name} not found in {path}")
        cell = found[0][1]
        area = attribute(cell, "area")
        if area is None:
            fail(f"no area for {name} in {path}")

        pins = groups(cell, "pin", "A")
        if len(pins) != 1:
            fail(f"pin A of {name} not found in {path}")
        rise = attribute(pins[0][1], "rise_capacitance")
        fall = attribute(pins[0][1], "fall_capacitance")
        plain = attribute(pins[0][1], "capacitance")
        if rise is not None and fall is not None:
            input_capacitance = max(number(rise, path), number(fall, path))
        elif plain is not None:
            input_capacitance = number(plain, path)
        else:
            fail(f"no capacitance on pin A of {name} in {path}")

        pins = groups(cell, "pin", "X")
        if len(pins) != 1:
            fail(f"pin X of {name} not found in {path}")
        arcs = [body for _, body in groups(pins[0][1], "timing") if attribute(body, "related_pin") == "A"]
        if len(arcs) != 1:
            fail(f"{len(arcs)} timing arcs from A to X of {name} in {path}, expected one")
        tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            tables[kind] = read_table(name, kind, arcs[0], templates, time_unit, capacitance_unit, path)
        buffers[name] = Buffer(name, number(area, path), input_capacitance * capacitance_unit, tables)
    return buffers


# MEASURED WIRES
# The LEF's capacitance leaves out the neighbouring wires of a routed channel, and
# its resistance the vias. Both factors are taken from the medians that
# eco/wire_capacitance.tcl reports for long routed nets, against the LEF's
# figures for Metal3, whose extraction already carries the slow scale.
def measured_factors(path, wires):
    text = read_text(path)
    capacitance = re.search(r"median_ff_per_um (\S+)", text)
    resistance = re.search(r"median_ohm_per_um (\S+)", text)
    if not capacitance or not resistance:
        fail(f"no median capacitance and resistance in {path}")
    metal3 = wires["Metal3"]
    coupling = number(capacitance.group(1), path) / 1000 / metal3.capacitance
    resistance_scale = number(resistance.group(1), path) / metal3.resistance
    return round(max(coupling, 1.0), 2), round(max(resistance_scale, 1.0), 2)


# REPEATED WIRE
# Ohms times picofarads are picoseconds. The buffer tables see the whole wire as a
# lumped load, which ignores resistive shielding and so overstates the driver's
# delay somewhat on long spacings. The library measures slew from 20% to 80%,
# which a single RC pole takes ln 4 = 1.39 time constants to cross.
def stage(buffer, wire, length, slew, sink_capacitance):
    wire_resistance = wire.resistance * length
    wire_capacitance = wire.capacitance * length
    delay, transition, outside = buffer.drive(slew, wire_capacitance + sink_capacitance)
    wire_delay = (0.38 * wire_resistance * wire_capacitance + 0.69 * wire_resistance * sink_capacitance) / 1000
    elmore = wire_resistance * (wire_capacitance / 2 + sink_capacitance) / 1000
    end_slew = math.hypot(transition, math.log(4.0) * elmore)
    return delay + wire_delay, end_slew, outside


def steady_state(buffer, wire, spacing):
    slew = buffer.tables["rise_transition"].slews[0]
    for _ in range(SLEW_ITERATIONS):
        delay, end_slew, outside = stage(buffer, wire, spacing, slew, buffer.input_capacitance)
        if abs(end_slew - slew) < SLEW_TOLERANCE:
            return delay, end_slew, outside
        slew = end_slew
    fail(f"slew of {buffer.name} on {wire.layer} at {spacing:g} um did not converge in {SLEW_ITERATIONS} iterations")


class Point:
    def __init__(self, spacing, delay, slew):
        self.spacing = spacing
        self.delay = delay
        self.slew = slew
        self.delay_per_mm = delay / spacing * 1000


class Survey:
    def __init__(self, buffer, wire, slew_target):
        self.buffer = buffer
        self.wire = wire
        points = []
        table_edge = False
        steps = int(SPACING_LIMIT / SPACING_STEP)
        for step in range(1, steps + 1):
            spacing = step * SPACING_STEP
            delay, slew, outside = steady_state(buffer, wire, spacing)
            if outside:
                if points:
                    table_edge = True
                    break
                continue
            points.append(Point(spacing, delay, slew))
        if not points:
            fail(f"{buffer.name} on {wire.layer} has no spacing inside its tables")

        self.best = min(points, key=lambda point: point.delay_per_mm)
        if table_edge and self.best is points[-1]:
            warn(f"best spacing of {buffer.name} on {wire.layer} lies at the edge of its tables ({self.best.spacing:g} um)")

        within = []
        for point in points:
            if point.slew > slew_target:
                break
            within.append(point)
        self.longest = within[-1] if within else None
        self.planned = min(within, key=lambda point: point.delay_per_mm) if within else None
        if self.longest is points[-1]:
            edge = self.longest.spacing
            warn(f"{buffer.name} on {wire.layer} stays within {slew_target:g} ns up to the edge of its tables ({edge:g} um)")


def choose(surveys, layer, slew_target):
    eligible = [survey for survey in surveys if survey.planned]
    if not eligible:
        fail(f"no buffer stays within a slew of {slew_target:g} ns on {layer}")
    fastest = min(survey.planned.delay_per_mm for survey in eligible)
    close = [survey for survey in eligible if survey.planned.delay_per_mm <= fastest * (1 + SMALLER_CELL_MARGIN)]
    return min(close, key=lambda survey: survey.buffer.area)


# RUNS
def read_runs(path):
    runs = []
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path} line {line_number}"
        if len(words) != 3:
            fail(f"expected 'name length_um layer' in {where}, got '{line.strip()}'")
        name, length, layer = words
        length = number(length, where)
        if length <= 0:
            fail(f"run {name} has length {length:g} um in {where}")
        if layer not in LAYERS:
            fail(f"unknown layer '{layer}' in {where}, expected {' or '.join(LAYERS)}")
        runs.append((name, length, layer))
    if not runs:
        fail(f"no runs in {path}")
    return runs


# The first driver takes the chain's own steady slew at its input, and the
# repeaters stand evenly along the run.
def run_timing(name, length, choice):
    buffer = choice.buffer
    spacing = choice.planned.spacing
    repeaters = max(0, math.ceil(length / spacing - 1e-9) - 1)
    segment_length = length / (repeaters + 1)
    slew = choice.planned.slew
    total = 0.0
    for _ in range(repeaters + 1):
        delay, slew, outside = stage(buffer, choice.wire, segment_length, slew, buffer.input_capacitance)
        total += delay
        if outside:
            warn(f"run {name} extrapolates {', '.join(outside)} of {buffer.name}")
    return repeaters, total, slew


# REPORT
def list_table(lines, header, rows):
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")


def paragraph(lines, text):
    lines += textwrap.wrap(text, 78) + [""]


def report(arguments, scale, wires, surveys, choices, runs, example):
    liberty = os.path.basename(arguments.liberty)
    lines = [
        ".. generated by scripts/repeater_plan.py; do not edit by hand",
        f".. {shlex.join(sys.argv)}",
        "",
    ]
    paragraph(
        lines,
        f"Buffers are timed from {liberty}. Wires are of minimum width, from the technology LEF, "
        f"with capacitance scaled by {scale:g} as in sign-off at the slow corner"
        + (f" and by {arguments.coupling:g} for coupling to neighbouring wires" if arguments.coupling != 1.0 else "")
        + (f", and resistance scaled by {arguments.resistance_scale:g} for the vias of a routed wire" if arguments.resistance_scale != 1.0 else "")
        + (f", both measured on the routed wires of {os.path.basename(arguments.measured)}. " if arguments.measured else ". ")
        + f"The slew target is {arguments.slew_ns:g} ns.",
    )

    list_table(
        lines,
        ["Layer", "Width (um)", "Pitch (um)", "R (ohm/um)", "C (fF/um)"],
        [
            [layer, f"{wire.width:g}", f"{wire.pitch:g}", f"{wire.resistance:.3f}", f"{wire.capacitance * 1000:.4f}"]
            for layer, wire in wires.items()
        ],
    )

    rows = []
    for layer in LAYERS:
        for survey in surveys[layer]:
            best = survey.best
            longest = survey.longest
            rows.append(
                [
                    layer,
                    f"``{survey.buffer.name}``",
                    f"{best.spacing:.0f}",
                    f"{best.delay_per_mm:.3f}",
                    f"{best.slew:.3f}",
                    f"{longest.spacing:.0f}" if longest else "none",
                    f"{longest.delay_per_mm:.3f}" if longest else "",
                ]
            )
    list_table(
        lines,
        [
            "Layer",
            "Cell",
            "Best spacing (um)",
            "Delay (ns/mm)",
            "Slew (ns)",
            f"Spacing at {arguments.slew_ns:g} ns slew (um)",
            "Delay there (ns/mm)",
        ],
        rows,
    )

    paragraph(
        lines,
        "The planned cell has the least delay per mm within the slew target, "
        f"or is the smallest cell within {SMALLER_CELL_MARGIN * 100:g}% of it.",
    )
    list_table(
        lines,
        ["Layer", "Cell", "Spacing (um)", "Delay (ns/mm)", "Slew (ns)"],
        [
            [
                layer,
                f"``{choice.buffer.name}``",
                f"{choice.planned.spacing:.0f}",
                f"{choice.planned.delay_per_mm:.3f}",
                f"{choice.planned.slew:.3f}",
            ]
            for layer, choice in choices.items()
        ],
    )

    if example:
        paragraph(lines, "These runs are an example only, since no list of runs was given.")
    else:
        paragraph(
            lines,
            f"The runs are read from {arguments.runs}. Each is timed from the first driver's input "
            "to a buffer input at the far end.",
        )
    rows = []
    for name, length, layer in runs:
        repeaters, delay, slew = run_timing(name, length, choices[layer])
        rows.append([f"``{name}``", layer, f"{length:.0f}", f"{repeaters}", f"{delay:.3f}", f"{slew:.3f}"])
    list_table(lines, ["Run", "Layer", "Length (um)", "Repeaters", "Delay (ns)", "End slew (ns)"], rows)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs")
    parser.add_argument("--slew-ns", default="0.5")
    parser.add_argument("--out")
    parser.add_argument("--lef")
    parser.add_argument("--liberty")
    parser.add_argument("--coupling", default="1.0")
    parser.add_argument("--resistance-scale", default="1.0")
    parser.add_argument("--measured")
    arguments = parser.parse_args()

    if not (arguments.lef and arguments.liberty):
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
        arguments.lef = arguments.lef or os.path.join(platform, "lef", "sg13g2_tech.lef")
        arguments.liberty = arguments.liberty or os.path.join(platform, "lib", f"sg13g2_stdcell_{LIBERTY_CORNER}.lib")
    arguments.slew_ns = number(arguments.slew_ns, "--slew-ns")
    if arguments.slew_ns <= 0:
        fail(f"--slew-ns must be positive, got {arguments.slew_ns:g}")

    example = arguments.runs is None
    runs = EXAMPLE_RUNS if example else read_runs(arguments.runs)
    scale = slow_capacitance_scale()
    wires = read_wires(arguments.lef, scale)
    if arguments.measured:
        arguments.coupling, arguments.resistance_scale = measured_factors(arguments.measured, wires)
    arguments.coupling = number(str(arguments.coupling), "--coupling")
    if arguments.coupling < 1.0:
        fail(f"--coupling must be at least 1, got {arguments.coupling:g}")
    arguments.resistance_scale = number(str(arguments.resistance_scale), "--resistance-scale")
    if arguments.resistance_scale < 1.0:
        fail(f"--resistance-scale must be at least 1, got {arguments.resistance_scale:g}")
    for wire in wires.values():
        wire.capacitance *= arguments.coupling
        wire.resistance *= arguments.resistance_scale
    buffers = read_buffers(arguments.liberty)

    surveys = {}
    choices = {}
    for layer in LAYERS:
        surveys[layer] = [Survey(buffers[name], wires[layer], arguments.slew_ns) for name in BUFFERS]
        choices[layer] = choose(surveys[layer], layer, arguments.slew_ns)

    text = report(arguments, scale, wires, surveys, choices, runs, example)
    if arguments.out:
        try:
            with open(arguments.out, "w") as handle:
                handle.write(text)
        except OSError as error:
            fail(f"cannot write {arguments.out}: {error.strerror}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
