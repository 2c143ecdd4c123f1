#!/usr/bin/env python3
"""Put the arcs measured by flow/scripts/view_arcs.tcl into a timing view.

The model of write_timing_model gives the view its pins, capacitances, buses,
area and clock-tree arcs. For every measured input, its setup and hold arcs
are replaced by tables over the clock pin's slew and the input's slew; for
every measured output, its clock-to-output arc is replaced by one from the
slowest paths and one, with the condition !scan_en, from the fastest paths,
both over the clock pin's slew and the load. OpenSTA keeps only one of two
plain arcs between the same pins, hence the condition; flow/scripts/
view_arcs.tcl says what the level above then reads in each mode.
"""
import re
import sys

CONSTRAINT_TEMPLATE = "view_constraint"
DELAY_TEMPLATE = "view_delay"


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


def number(text, line):
    try:
        return float(text)
    except ValueError:
        fail(f"line not understood: {line}")


def read_measured(name):
    """Return the inputs' and outputs' tables and the index values."""
    inputs, outputs = {}, {}
    clock_slews, data_slews, loads = set(), set(), set()
    try:
        lines = open(name).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "in" and len(fields) == 8:
            _, pin, check, clock, clock_slew, data_slew, rise, fall = fields
            key = (number(clock_slew, line), number(data_slew, line))
            values = tuple(None if value == "-" else number(value, line) for value in (rise, fall))
            inputs.setdefault(pin, {"clock": clock, "setup": {}, "hold": {}})[check][key] = values
            clock_slews.add(key[0])
            data_slews.add(key[1])
        elif fields[0] == "out" and len(fields) == 10:
            _, pin, side, clock, clock_slew, load, *values = fields
            key = (number(clock_slew, line), number(load, line))
            if side not in ("max", "min"):
                fail(f"line not understood in {name}: {line}")
            outputs.setdefault(pin, {"clock": clock, "max": {}, "min": {}})[side][key] = \
                tuple(number(value, line) for value in values)
            clock_slews.add(key[0])
            loads.add(key[1])
        else:
            fail(f"line not understood in {name}: {line}")
    if not inputs or not outputs:
        fail(f"{name} lacks inputs or outputs")
    return inputs, outputs, sorted(clock_slews), sorted(data_slews), sorted(loads)


def index_text(values):
    return ", ".join(f"{value:.2f}" for value in values)


def table(kind, template, first, second, values, indent):
    rows = ", ".join('"' + ", ".join(f"{value:.5f}" for value in row) + '"' for row in values)
    return (f"{indent}  {kind}({template}) {{\n"
            f"{indent}    index_1(\"{index_text(first)}\");\n"
            f"{indent}    index_2(\"{index_text(second)}\");\n"
            f"{indent}    values({rows});\n"
            f"{indent}  }}\n")


def constraint_group(indent, clock, kind, tables, clock_slews, data_slews):
    """tables: {(clock_slew, data_slew): (rise, fall)}"""
    text = f"{indent}timing() {{\n{indent}  related_pin : \"{clock}\";\n{indent}  timing_type : {kind}_rising;\n"
    for column, name in ((0, "rise_constraint"), (1, "fall_constraint")):
        values = [[tables[(c, d)][column] for d in data_slews] for c in clock_slews]
        text += table(name, CONSTRAINT_TEMPLATE, clock_slews, data_slews, values, indent)
    return text + f"{indent}}}\n"


def delay_group(indent, clock, condition, tables, clock_slews, loads):
    """tables: {(clock_slew, load): (rise, rise_slew, fall, fall_slew)}"""
    text = f"{indent}timing() {{\n{indent}  related_pin : \"{clock}\";\n{indent}  timing_type : rising_edge;\n"
    if condition:
        text += f"{indent}  when : \"{condition}\";\n"
    for column, name in ((0, "cell_rise"), (1, "rise_transition"), (2, "cell_fall"), (3, "fall_transition")):
        values = [[tables[(c, l)][column] for l in loads] for c in clock_slews]
        text += table(name, DELAY_TEMPLATE, clock_slews, loads, values, indent)
    return text + f"{indent}}}\n"


def main():
    if len(sys.argv) != 4:
        fail("usage: merge_view.py MODEL MEASURED_ARCS OUTPUT")
    model_name, measured_name, output_name = sys.argv[1:]
    try:
        model = open(model_name).read()
    except OSError as error:
        fail(str(error))
    inputs, outputs, clock_slews, data_slews, loads = read_measured(measured_name)
    if 'pin("scan_en")' not in model:
        fail("the model has no scan_en pin for the fast arcs' condition")

    # Every table must be complete
    for pin, data in inputs.items():
        for check in ("setup", "hold"):
            keys = set(data[check])
            if keys and keys != {(c, d) for c in clock_slews for d in data_slews}:
                fail(f"input {pin}: {check} table incomplete")
    for pin, data in outputs.items():
        for side in ("max", "min"):
            if set(data[side]) != {(c, l) for c in clock_slews for l in loads}:
                fail(f"output {pin}: {side} table incomplete")

    replacements = []
    seen = set()
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', model):
        pin = match.group(1)
        if pin not in inputs and pin not in outputs:
            continue
        body_start = match.start()
        body_end = group_end(model, match.end() - 1)
        body = model[body_start:body_end]
        groups = []
        for timing in re.finditer(r"( *)timing\(\)\s*\{", body):
            start = body_start + timing.start()
            end = group_end(model, body_start + timing.end() - 1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", model[start:end])
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', model[start:end])
            groups.append((start, end, kind.group(1) if kind else None,
                           related.group(1) if related else None, timing.group(1)))
        indent = groups[0][4] if groups else "      "
        if pin in inputs:
            data = inputs[pin]
            allowed = {"setup_rising", "hold_rising"}
            new = ""
            for check in ("setup", "hold"):
                tables = data[check]
                if not tables or all(value is None for values in tables.values() for value in values):
                    if any(kind == f"{check}_rising" for _, _, kind, _, _ in groups):
                        fail(f"input {pin}: the model has a {check} arc and no path was measured")
                    continue
                if any(value is None for values in tables.values() for value in values):
                    fail(f"input {pin}: {check} measured for one edge only")
                new += constraint_group(indent, data["clock"], check, tables, clock_slews, data_slews)
        else:
            data = outputs[pin]
            allowed = {"rising_edge"}
            new = (delay_group(indent, data["clock"], "", data["max"], clock_slews, loads)
                   + delay_group(indent, data["clock"], "!scan_en", data["min"], clock_slews, loads))
        for _, _, kind, related, _ in groups:
            if kind not in allowed:
                fail(f"{pin}: the model's arc {kind} is not measured")
            if related != data["clock"]:
                fail(f"{pin}: the model's arc is related to {related}, the measurement to {data['clock']}")
        if groups:
            for previous, following in zip(groups, groups[1:]):
                if model[previous[1]:following[0]].strip():
                    fail(f"{pin}: something other than arcs stands between its arcs")
            replacements.append((groups[0][0], groups[-1][1], new.rstrip("\n")))
        else:
            direction_line = re.search(r"direction\s*:\s*\w+\s*;\n", body)
            if not direction_line:
                fail(f"{pin}: no direction in the model")
            position = body_start + direction_line.end()
            replacements.append((position, position, new))
        seen.add(pin)
    missing = (set(inputs) | set(outputs)) - seen
    if missing:
        fail(f"{len(missing)} measured ports are missing in the model, first {sorted(missing)[0]}")

    # Replace the arcs, last first so that offsets stay valid
    merged = model
    for start, end, text in sorted(replacements, reverse=True):
        merged = merged[:start] + text + merged[end:]

    # Declare the templates after the model's own
    templates = (f"  lu_table_template({CONSTRAINT_TEMPLATE}) {{\n"
                 f"    variable_1 : related_pin_transition;\n"
                 f"    variable_2 : constrained_pin_transition;\n"
                 f"    index_1(\"{index_text(clock_slews)}\");\n"
                 f"    index_2(\"{index_text(data_slews)}\");\n"
                 f"  }}\n"
                 f"  lu_table_template({DELAY_TEMPLATE}) {{\n"
                 f"    variable_1 : input_net_transition;\n"
                 f"    variable_2 : total_output_net_capacitance;\n"
                 f"    index_1(\"{index_text(clock_slews)}\");\n"
                 f"    index_2(\"{index_text(loads)}\");\n"
                 f"  }}\n")
    anchor = re.search(r"\n  lu_table_template\(", merged) or re.search(r"\n  cell\s*\(", merged)
    if not anchor:
        fail("no place for the table templates")
    merged = merged[:anchor.start() + 1] + templates + merged[anchor.start() + 1:]
    header = "/* Arcs measured by flow/scripts/view_arcs.tcl, merged by flow/scripts/merge_view.py */\n"
    with open(output_name, "w") as output:
        output.write(header + merged)
    print(f"merge_view: measured arcs on {len(inputs)} inputs and {len(outputs)} outputs, "
          f"over {len(clock_slews)} clock slews, {len(data_slews)} input slews and {len(loads)} loads")


main()
