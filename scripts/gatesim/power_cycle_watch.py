#!/usr/bin/env python3
# Power-cycle watch lists

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Module, NetlistError, escaped, liberty_files, read_liberty  # noqa: E402

SLICE_PINS = ("clk", "rst_n", "bc_valid", "bc_base", "ptr_valid", "sts_ready")


def say(text):
    print(f"power_cycle_watch: {text}", flush=True)


def watched_pins(module, block):
    cells = 0
    pins = []
    for name, cell in sorted(module.cells.items()):
        kind = module.kind(name)
        if cell["type"] == block or kind is None or not kind.sequential:
            continue
        cells += 1
        connections = cell["connections"]
        for pin in kind.inputs:
            if pin not in connections or len(connections[pin]) != 1:
                raise NetlistError(f"{name} ({cell['type']}) has input {pin} unconnected")
            pins.append((name, pin))
    if not cells:
        raise NetlistError(f"{module.name} holds no register to watch")
    return cells, pins


def pin_reference(name, pin, cell_pins):
    reference = f"`DUT.{escaped(name)}.{pin}"

    # The scan input is a don't-care while its own scan enable is a known 0
    if pin == "SI" and "SE" in cell_pins:
        return f"(`DUT.{escaped(name)}.SE === 1'b0) ? 1'b0 : {reference}"
    return reference


def main():
    parser = argparse.ArgumentParser(description="Write the power-cycle bench's watch lists from a netlist")
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-json", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        library = read_liberty(liberty_files())
        say(f"{len(library)} cells read from Liberty")
        module = Module(arguments.json, arguments.top, library)
        header = f"// Written by scripts/gatesim/power_cycle_watch.py from {os.path.basename(arguments.json)}\n"

        # List every input of every spine register and clock gate
        cells, pins = watched_pins(module, arguments.block)
        by_cell = {}
        for name, pin in pins:
            by_cell.setdefault(name, []).append(pin)
        with open(os.path.join(arguments.output, "power_cycle_watch.vh"), "w") as handle:
            handle.write(header)
            handle.write(f"localparam WATCHED_CELLS = {cells};\n")
            handle.write(f"localparam WATCHED_PINS = {len(pins)};\n")
            handle.write("wire [WATCHED_PINS-1:0] watched_pins;\n")
            handle.write("reg [8*96:1] watched_name [0:WATCHED_PINS-1];\n")
            for index, (name, pin) in enumerate(pins):
                handle.write(f"assign watched_pins[{index}] = {pin_reference(name, pin, by_cell[name])};\n")
            handle.write("initial begin\n")
            for index, (name, pin) in enumerate(pins):
                label = name.replace("\\", "").replace('"', "")
                handle.write(f"  watched_name[{index}] = \"{label}/{pin}\";\n")
            handle.write("end\n")
        say(f"{cells} registers and clock gates of {arguments.top}, {len(pins)} input pins")

        # Pair every slice placement with its clamp enable
        placements = sorted(name for name, cell in module.cells.items() if cell["type"] == arguments.block)
        enables = {}
        for name in module.cells:
            match = re.fullmatch(r"u_clamp_(\d+)\.u_enable", name)
            if match:
                enables[int(match.group(1))] = name
        if len(placements) != 8 or sorted(enables) != list(range(8)):
            raise NetlistError(f"expected eight slices and eight clamp enables, found {len(placements)} and {len(enables)}")
        with open(os.path.join(arguments.output, "power_cycle_slices.vh"), "w") as handle:
            handle.write(header)
            for index in range(8):
                slice_name = f"u_slice_{index}"
                if slice_name not in placements:
                    raise NetlistError(f"{arguments.top} holds no {slice_name}")
                enable = enables[index]
                if "Y" not in module.cells[enable]["connections"]:
                    raise NetlistError(f"clamp enable {enable} has no output Y")
                for pin in SLICE_PINS:
                    handle.write(f"assign slice_{pin}[{index}] = `DUT.{slice_name}.{pin};\n")
                handle.write(f"assign slice_base_index[{20 * index + 19}:{20 * index}] = `DUT.{slice_name}.bc_data[19:0];\n")
                handle.write(f"assign clamp_open[{index}] = `DUT.{escaped(enable)}.Y;\n")
        say(f"slice pins and clamp enables of {' '.join(placements)}")

        # List the macros, whose read registers carry no Liberty state
        block = Module(arguments.block_json, arguments.block, library)
        macros = sorted(name for name, cell in block.cells.items() if cell["type"].startswith("fakeregfile_"))
        if not macros:
            raise NetlistError(f"{arguments.block} holds no register-file macro")
        with open(os.path.join(arguments.output, "power_cycle_macros.vh"), "w") as handle:
            handle.write(header)
            for slice_name in placements:
                for name in macros:
                    handle.write(f"`DUT.{slice_name}.{escaped(name)}.rdata_out = `READ_STATE;\n")
        say(f"{len(macros)} macros in each slice")
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"power_cycle_watch: FAIL {error}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
