#!/usr/bin/env python3
"""Put the measured clock-to-output arcs of flow/scripts/fast_arcs.tcl into a timing view.

Each output's own arc of write_timing_model gets the slowest paths' tables,
and a second arc with the condition !scan_en gets the fastest paths' tables.
"""
import re
import sys

# The columns of the measured table after port and load
COLUMNS = ("clock", "fast_rise", "fast_rise_slew", "fast_fall", "fast_fall_slew",
           "slow_rise", "slow_rise_slew", "slow_fall", "slow_fall_slew")


def fail(message):
    print(f"merge_view: FAIL {message}")
    sys.exit(1)


def group_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    fail("unbalanced braces")


def read_measured(name):
    """Return {pin: {load: {column: value}}}."""
    measured = {}
    try:
        lines = open(name).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 2 + len(COLUMNS):
            fail(f"line not understood in {name}: {line}")
        pin, load, clock, *values = fields
        try:
            row = dict(zip(COLUMNS, [clock] + [float(value) for value in values]))
            measured.setdefault(pin, {})[round(float(load), 2)] = row
        except ValueError:
            fail(f"line not understood in {name}: {line}")
    if not measured:
        fail(f"{name} is empty")
    return measured


def table(kind, template, index, values, indent):
    numbers = ",".join(f"{value:.5f}" for value in values)
    return (f"{indent}  {kind}({template}) {{\n"
            f"{indent}    index_1(\"{index}\");\n"
            f"{indent}    values(\"{numbers}\");\n"
            f"{indent}  }}\n")


def model_values(arc, kind):
    match = re.search(kind + r'\(\w+\)\s*\{\s*index_1\("[^"]+"\);\s*values\("([^"]+)"\)', arc)
    if not match:
        fail(f"no {kind} table in a clock-to-output arc")
    return [float(value) for value in match.group(1).split(",")]


def arc_group(indent, clock, condition, template, index_text, rows, side):
    lines = f"{indent}timing() {{\n"
    lines += f"{indent}  related_pin : \"{clock}\";\n"
    lines += f"{indent}  timing_type : rising_edge;\n"
    if condition:
        lines += f"{indent}  when : \"{condition}\";\n"
    for kind, column in (("cell_rise", "rise"), ("rise_transition", "rise_slew"),
                         ("cell_fall", "fall"), ("fall_transition", "fall_slew")):
        lines += table(kind, template, index_text, [row[f"{side}_{column}"] for row in rows], indent)
    return lines + f"{indent}}}"


def main():
    if len(sys.argv) != 4:
        fail("usage: merge_view.py MODEL MEASURED_ARCS OUTPUT")
    model_name, measured_name, output_name = sys.argv[1:]
    try:
        model = open(model_name).read()
    except OSError as error:
        fail(str(error))
    measured = read_measured(measured_name)

    # OpenSTA keeps one of two plain arcs between the same pins, so the fast
    # arc carries the functional condition. The functional modes hold scan_en
    # low and shift leaves it free, so the arc counts in every mode.
    if 'pin("scan_en")' not in model:
        fail("the model has no scan_en pin for the fast arcs' condition")

    # Find each output pin's clock-to-output group
    replacements = []
    largest = (0.0, "")
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', model):
        pin = match.group(1)
        body_end = group_end(model, match.end() - 1)
        body = model[match.start():body_end]
        if not re.search(r"direction\s*:\s*output", body) or pin not in measured:
            continue
        timings = list(re.finditer(r"( *)timing\(\)\s*\{", body))
        if len(timings) != 1:
            fail(f"output {pin} has {len(timings)} arcs in the model, one expected")
        timing = timings[0]
        start = match.start() + timing.start()
        end = group_end(model, match.start() + timing.end() - 1)
        arc = model[start:end]
        if not re.search(r"timing_type\s*:\s*rising_edge", arc):
            fail(f"output {pin} has no rising-edge clock-to-output arc")
        index = re.search(r'cell_rise\((\w+)\)\s*\{\s*index_1\("([^"]+)"\)', arc)
        if not index:
            fail(f"output {pin}: no load index in its arc")
        template, index_text = index.groups()
        loads = [round(float(value), 2) for value in index_text.split(",")]
        missing = [load for load in loads if load not in measured[pin]]
        if missing:
            fail(f"output {pin}: the model's loads {missing} were not measured")
        rows = [measured[pin][load] for load in loads]
        clocks = {row["clock"] for row in rows}
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
        if len(clocks) != 1 or not related or related.group(1) not in clocks:
            fail(f"output {pin}: paths launched by {sorted(clocks)}, the model's arc by "
                 f"{related.group(1) if related else 'no clock'}")
        clock = related.group(1)

        # How far the model's own arc stood from the measured slowest paths
        for kind, column in (("cell_rise", "slow_rise"), ("cell_fall", "slow_fall")):
            for load, value, row in zip(loads, model_values(arc, kind), rows):
                difference = row[column] - value
                if abs(difference) > abs(largest[0]):
                    largest = (difference, f"{pin} {kind} at {load} fF")

        indent = timing.group(1)
        group = (arc_group(indent, clock, "", template, index_text, rows, "slow") + "\n"
                 + arc_group(indent, clock, "!scan_en", template, index_text, rows, "fast"))
        replacements.append((start, end, group))
        del measured[pin]
    if measured:
        fail(f"{len(measured)} measured outputs are missing in the model, first {next(iter(measured))}")

    # Replace the arcs, last first so that offsets stay valid
    merged = model
    for start, end, group in sorted(replacements, reverse=True):
        merged = merged[:start] + group + merged[end:]
    header = "/* Clock-to-output arcs measured by flow/scripts/fast_arcs.tcl, merged by flow/scripts/merge_view.py */\n"
    with open(output_name, "w") as output:
        output.write(header + merged)
    print(f"merge_view: measured slowest and fastest arcs on {len(replacements)} outputs; "
          f"the model's own arc stood up to {largest[0]:+.2f} ps from the slowest path ({largest[1]})")


main()
