#!/usr/bin/env python3
"""Slice view merge"""
import re
import sys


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


def read_fast(name):
    """Return {pin: {load: (rise, rise_slew, fall, fall_slew)}}."""
    fast = {}
    try:
        lines = open(name).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"line not understood in {name}: {line}")
        pin, load, *values = fields
        fast.setdefault(pin, {})[float(load)] = tuple(float(value) for value in values)
    if not fast:
        fail(f"{name} is empty")
    return fast


def table(kind, template, index, values, indent):
    numbers = ",".join(f"{value:.5f}" for value in values)
    return (f"{indent}  {kind}({template}) {{\n"
            f"{indent}    index_1(\"{index}\");\n"
            f"{indent}    values(\"{numbers}\");\n"
            f"{indent}  }}\n")


def main():
    if len(sys.argv) != 4:
        fail("usage: merge_view.py MODEL FAST_ARCS OUTPUT")
    model_name, fast_name, output_name = sys.argv[1:]
    try:
        model = open(model_name).read()
    except OSError as error:
        fail(str(error))
    fast = read_fast(fast_name)

    # OpenSTA keeps one of two plain arcs between the same pins, so the fast
    # arc carries the functional condition. The functional modes hold scan_en
    # low and shift leaves it free, so the arc counts in every mode.
    if 'pin("scan_en")' not in model:
        fail("the model has no scan_en pin for the fast arcs' condition")

    # Find each output pin's clock-to-output group
    insertions = []
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', model):
        pin = match.group(1)
        body_end = group_end(model, match.end() - 1)
        body = model[match.start():body_end]
        if not re.search(r"direction\s*:\s*output", body) or pin not in fast:
            continue
        timing = re.search(r"( *)timing\(\)\s*\{", body)
        if not timing or "timing_type : rising_edge" not in body:
            fail(f"output {pin} has no clock-to-output arc")
        start = match.start() + timing.start()
        end = group_end(model, match.start() + timing.end() - 1)
        arc = model[start:end]
        index = re.search(r'cell_rise\((\w+)\)\s*\{\s*index_1\("([^"]+)"\)', arc)
        if not index:
            fail(f"output {pin}: no load index in its arc")
        template, index_text = index.groups()
        loads = [float(value) for value in index_text.split(",")]
        if sorted(fast[pin]) != sorted(loads):
            fail(f"output {pin}: loads {sorted(fast[pin])} against the model's {loads}")
        rows = [fast[pin][load] for load in loads]
        indent = timing.group(1)
        group = (f"\n{indent}timing() {{\n"
                 f"{indent}  related_pin : \"clk\";\n"
                 f"{indent}  timing_type : rising_edge;\n"
                 f"{indent}  when : \"!scan_en\";\n"
                 + table("cell_rise", template, index_text, [row[0] for row in rows], indent)
                 + table("rise_transition", template, index_text, [row[1] for row in rows], indent)
                 + table("cell_fall", template, index_text, [row[2] for row in rows], indent)
                 + table("fall_transition", template, index_text, [row[3] for row in rows], indent)
                 + f"{indent}}}")
        insertions.append((end, group))
        del fast[pin]
    if fast:
        fail(f"{len(fast)} outputs with fast arcs are missing in the model, first {next(iter(fast))}")

    # Insert the fast arcs, last first so that offsets stay valid
    merged = model
    for position, group in sorted(insertions, reverse=True):
        merged = merged[:position] + group + merged[position:]
    header = "/* Fastest clock-to-output arcs added by flow/pbw_slice/merge_view.py */\n"
    with open(output_name, "w") as output:
        output.write(header + merged)
    print(f"merge_view: added the fastest arc to {len(insertions)} outputs")


main()
