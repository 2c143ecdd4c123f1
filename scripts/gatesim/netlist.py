#!/usr/bin/env python3
# Gate-level netlist queries

import argparse
import glob
import gzip
import json
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")


class NetlistError(Exception):
    pass


def say(text):
    print(f"netlist: {text}", flush=True)


# Read the cell functions and state from Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}
        self.state = None
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        direction = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and cell is None:
                cell = Cell(match.group(1))
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                    direction = None
                match = re.match(r"\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,", line)
                if match:
                    cell.state = match.group(2)
                    cell.sequential = True
                if re.match(r"\s*statetable\s*\(", line):
                    cell.sequential = True
                if pin is not None:
                    match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    if match:
                        direction = match.group(1)
                        if direction == "input":
                            cell.inputs.append(pin)
                    match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                    if match and direction == "output":
                        cell.functions[pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cells[cell.name] = cell
                cell = None
    return cells


def liberty_files():
    files = []
    for family in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ"):
        for threshold in ("LVT", "RVT", "SLVT"):
            found = glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{family}_{threshold}_TT_nldm_2*")
            if len(found) != 1:
                raise NetlistError(f"expected one {family} {threshold} library at the typical corner, found {len(found)}")
            files += found
    return files


# Evaluate a Liberty function in three values, None being unknown

def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"function {expression} ends early")
        position += 1
        return tokens[position - 1]

    def both(left, right, operator):
        if operator == "and":
            if left == 0 or right == 0:
                return 0
            return 1 if left == 1 and right == 1 else None
        if operator == "or":
            if left == 1 or right == 1:
                return 1
            return 0 if left == 0 and right == 0 else None
        if left is None or right is None:
            return None
        return left ^ right

    def factor():
        token = take()
        if token == "!":
            value = factor()
            value = None if value is None else 1 - value
        elif token == "(":
            value = alternatives()
            if take() != ")":
                raise NetlistError(f"unbalanced function {expression}")
        elif token in ("0", "1"):
            value = int(token)
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in values:
                raise NetlistError(f"function {expression} names an unknown pin {token}")
            value = values[token]
        else:
            raise NetlistError(f"cannot read function {expression}")
        while peek() == "'":
            take()
            value = None if value is None else 1 - value
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            value = both(value, factor(), "xor")
        return value

    def product():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            value = both(value, exclusive(), "and")
        return value

    def alternatives():
        value = product()
        while peek() in ("+", "|"):
            take()
            value = both(value, product(), "or")
        return value

    result = alternatives()
    if position != len(tokens):
        raise NetlistError(f"cannot read function {expression}")
    return result


# Read a netlist that Yosys wrote as JSON

def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Module:
    def __init__(self, path, top, library):
        with open(path) as handle:
            design = json.load(handle)
        if top not in design["modules"]:
            raise NetlistError(f"{path} holds no module {top}")
        module = design["modules"][top]
        self.name = top
        self.library = library
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.names or not net["hide_name"]):
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        self.driver = {}
        self.port_bit = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_bit[label] = bit
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        if bit in self.driver:
                            raise NetlistError(f"net {self.net_name(bit)} has two drivers")
                        self.driver[bit] = (name, pin if len(bits) == 1 else (pin, index))

    def net_name(self, bit):
        return self.names.get(bit, f"#{bit}")

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if bits is None or len(bits) != 1:
            raise NetlistError(f"cell {cell} has no single-bit pin {pin}")
        return bits[0]

    def kind(self, cell):
        cell_type = self.cells[cell]["type"]
        return self.library.get(cell_type)

    def mode_values(self, held):
        values = {}
        for label, value in held.items():
            if label not in self.port_bit:
                raise NetlistError(f"{self.name} has no port {label}")
            values[self.port_bit[label]] = value
        self.held = values
        self.memo = {}

    # Find what a net settles to with the held ports, through combinational cells only
    def value(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        stack = [bit]
        opened = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in opened and stack.count(current) > 1:
                raise NetlistError(f"net {self.net_name(current)} is in a combinational loop")
            if current in self.held:
                self.memo[current] = self.held[current]
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or source[0] == "port" or not isinstance(source[1], str):
                self.memo[current] = None
                stack.pop()
                continue
            cell, pin = source
            kind = self.kind(cell)
            if kind is None or kind.sequential or pin not in kind.functions:
                self.memo[current] = None
                stack.pop()
                continue
            pending = [b for p, b in self.input_bits(cell, kind).items()
                       if isinstance(b, int) and b not in self.memo]
            if pending:
                opened.add(current)
                stack.extend(pending)
                continue
            inputs = {p: self.constant(b) for p, b in self.input_bits(cell, kind).items()}
            self.memo[current] = evaluate(kind.functions[pin], inputs)
            stack.pop()
        return self.memo[bit]

    def constant(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        return self.memo.get(bit)

    def input_bits(self, cell, kind):
        connections = self.cells[cell]["connections"]
        bits = {}
        for pin in kind.inputs:
            if pin not in connections or len(connections[pin]) != 1:
                raise NetlistError(f"cell {cell} ({kind.name}) has input {pin} unconnected")
            bits[pin] = connections[pin][0]
        return bits


# Trace the scan chains

SCAN_FLOP = re.compile(r"SDF[HL]x")


class Chain:
    def __init__(self, name, scan_in, scan_out):
        self.name = name
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = 0
        self.inverted = 0
        self.flops = []
        self.buffers = 0
        self.inverters = 0
        self.held = {}


def trace_chain(module, chain, blocks):
    # Walk back from scan_out through buffers, inverters and gates that the held
    # ports open, up to scan_in
    if chain.scan_out not in module.port_bit or chain.scan_in not in module.port_bit:
        raise NetlistError(f"{module.name} has no port {chain.scan_in} or {chain.scan_out}")
    bit = module.port_bit[chain.scan_out]
    target = module.port_bit[chain.scan_in]
    visited = set()
    while bit != target:
        if not isinstance(bit, int):
            raise NetlistError(f"chain {chain.name} is tied to {bit} after {chain.length} stages from {chain.scan_out}")
        if bit in visited:
            raise NetlistError(f"chain {chain.name} runs in a loop at net {module.net_name(bit)}")
        visited.add(bit)
        source = module.driver.get(bit)
        if source is None:
            raise NetlistError(f"chain {chain.name} is broken: net {module.net_name(bit)} has no driver")
        if source[0] == "port":
            raise NetlistError(f"chain {chain.name} reaches port {source[1]} instead of {chain.scan_in}")
        cell, pin = source
        cell_type = module.cells[cell]["type"]
        if cell_type in blocks:
            inner = blocks[cell_type]
            if pin != inner.scan_out:
                raise NetlistError(f"chain {chain.name} reaches pin {pin} of block {cell}, not its scan output")
            for held, value in inner.held.items():
                if module.value(module.pin_bit(cell, held)) != value:
                    raise NetlistError(f"pin {held} of block {cell} is not held at {value} in shift")
            chain.length += inner.length
            chain.inverted ^= inner.inverted
            chain.flops.append((cell, inner.length))
            bit = module.pin_bit(cell, inner.scan_in)
            continue
        kind = module.kind(cell)
        if kind is None:
            raise NetlistError(f"chain {chain.name} reaches cell {cell} of unknown type {cell_type}")
        if SCAN_FLOP.match(cell_type):
            if pin != "QN":
                raise NetlistError(f"chain {chain.name} reaches pin {pin} of scan flop {cell}")
            if module.value(module.pin_bit(cell, "SE")) != 1:
                raise NetlistError(f"scan flop {cell} of chain {chain.name} has SE not held at 1 by scan_en")
            chain.length += 1
            chain.inverted ^= 1
            chain.flops.append((cell, 1))
            bit = module.pin_bit(cell, "SI")
            continue
        if kind.sequential:
            raise NetlistError(f"chain {chain.name} reaches {cell} ({cell_type}), which is not a scan flop")
        bits = module.input_bits(cell, kind)
        free = [p for p, b in bits.items() if module.value(b) is None]
        if len(free) != 1:
            raise NetlistError(f"chain {chain.name} reaches {cell} ({cell_type}) with {len(free)} inputs not held by the mode")
        values = {p: module.value(b) for p, b in bits.items()}
        values[free[0]] = 0
        low = evaluate(kind.functions[pin], values)
        values[free[0]] = 1
        high = evaluate(kind.functions[pin], values)
        if (low, high) == (1, 0):
            chain.inverted ^= 1
            chain.inverters += 1
        elif (low, high) == (0, 1):
            chain.buffers += 1
        else:
            raise NetlistError(f"chain {chain.name} is blocked at {cell} ({cell_type}), whose output does not follow {free[0]}")
        bit = bits[free[0]]
    chain.flops.reverse()
    return chain


def scan_flops(module):
    return [name for name, cell in module.cells.items() if SCAN_FLOP.match(cell["type"])]


def trace_level(module, chains, blocks):
    traced = []
    for name, scan_in, scan_out in chains:
        chain = trace_chain(module, Chain(name, scan_in, scan_out), blocks)
        flops = sum(1 for cell, length in chain.flops if length == 1 and cell in module.cells
                    and SCAN_FLOP.match(module.cells[cell]["type"]))
        say(f"{module.name} chain {name}: {scan_in} to {scan_out}, {chain.length} stages, "
            f"{'inverting' if chain.inverted else 'not inverting'}, {flops} flops, {chain.buffers} buffering "
            f"and {chain.inverters} inverting cells at this level")
        traced.append(chain)

    # Put every register of this level on exactly one chain
    owner = {}
    for chain in traced:
        for cell, length in chain.flops:
            if cell in owner:
                raise NetlistError(f"{cell} is on chains {owner[cell]} and {chain.name}")
            owner[cell] = chain.name
    outside = [cell for cell in scan_flops(module) if cell not in owner]
    plain = [name for name, cell in module.cells.items()
             if not SCAN_FLOP.match(cell["type"]) and module.kind(name) is not None
             and module.kind(name).state is not None]
    if outside:
        raise NetlistError(f"{len(outside)} scan flops of {module.name} are on no chain, such as {outside[0]}")
    if plain:
        raise NetlistError(f"{len(plain)} registers of {module.name} are not scan flops, such as {plain[0]}")
    return traced


def parse_chain(text):
    fields = text.split(":")
    if len(fields) != 3:
        raise NetlistError(f"chain {text} is not NAME:SCAN_IN:SCAN_OUT")
    return fields


def command_chains(arguments, library):
    blocks = {}
    if arguments.block:
        block_json, block_top, block_chain = arguments.block.split(",")
        name, scan_in, scan_out = parse_chain(block_chain)
        say(f"reading block {block_top} from {block_json}")
        block = Module(block_json, block_top, library)
        held = {"scan_en": 1}
        block.mode_values(held)
        blocks[block_top] = trace_level(block, [(name, scan_in, scan_out)], {})[0]
        blocks[block_top].held = held

    say(f"reading {arguments.top} from {arguments.json}")
    module = Module(arguments.json, arguments.top, library)
    module.mode_values({key: int(value) for key, value in (item.split("=") for item in arguments.hold)})
    chains = trace_level(module, [parse_chain(text) for text in arguments.chain], blocks)

    # Write the chain table for the bench
    with open(arguments.include, "w") as handle:
        handle.write(f"// Scan chains of {arguments.top}, written by scripts/gatesim/netlist.py\n")
        handle.write(f"chains_traced = {len(chains)};\n")
        for index, chain in enumerate(chains):
            handle.write(f"chain_length[{index}] = {chain.length};\n")
            handle.write(f"chain_inverted[{index}] = {chain.inverted};\n")
    say(f"wrote {arguments.include}")


def command_registers(arguments, library):
    block_json, block_top = arguments.block.split(",")
    say(f"reading block {block_top} from {block_json}")
    block = Module(block_json, block_top, library)
    say(f"reading {arguments.top} from {arguments.json}")
    module = Module(arguments.json, arguments.top, library)
    output = arguments.output
    header = "// Written by scripts/gatesim/netlist.py from the netlists under test\n"

    # List the inputs of the spine's registers and clock gates
    watched = []
    for name, cell in sorted(module.cells.items()):
        kind = module.kind(name)
        if cell["type"] == block_top or kind is None or not kind.sequential:
            continue
        pin = "ENA" if "ENA" in cell["connections"] else "D"
        if pin not in cell["connections"]:
            raise NetlistError(f"register {name} ({cell['type']}) has no pin D or ENA")
        watched.append((name, pin))
    if not watched:
        raise NetlistError(f"{arguments.top} holds no register to watch")
    with open(f"{output}/spine_inputs.vh", "w") as handle:
        handle.write(header)
        handle.write(f"localparam SPINE_INPUTS = {len(watched)};\n")
        handle.write(f"wire [SPINE_INPUTS-1:0] spine_inputs;\n")
        for index, (name, pin) in enumerate(watched):
            handle.write(f"assign spine_inputs[{index}] = `DUT.{escaped(name)}.{pin};\n")
        handle.write("task report_spine_inputs;\n  begin\n")
        for name, pin in watched:
            handle.write(f"    if (`DUT.{escaped(name)}.{pin} !== 1'b0 && `DUT.{escaped(name)}.{pin} !== 1'b1)\n")
            handle.write(f"      $display(\"power_cycle: unknown at {name.replace(chr(92), '')} pin {pin}\");\n")
        handle.write("  end\nendtask\n")
    say(f"{len(watched)} register and clock-gate inputs of {arguments.top} to watch")

    # Set the register state of the spine and of one block
    for label, source, prefix in (("spine", module, "`DUT"), ("block", block, "`BLOCK")):
        count = 0
        with open(f"{output}/{label}_state.vh", "w") as handle:
            handle.write(header)
            for name, cell in sorted(source.cells.items()):
                kind = source.kind(name)
                if kind is not None and kind.state is not None:
                    handle.write(f"{prefix}.{escaped(name)}.{kind.state} = `STATE;\n")
                    count += 1
                match = re.match(r"fakeregfile_(\d+)x(\d+)", cell["type"])
                if match:
                    handle.write(f"for (word = 0; word < {match.group(1)}; word = word + 1)\n")
                    handle.write(f"  {prefix}.{escaped(name)}.memory[word] = `WORD;\n")
                    count += 1
        if not count:
            raise NetlistError(f"{source.name} holds no register")
        say(f"{count} registers and macros of {source.name} to set")

    # Force the outputs of one block
    with open(f"{output}/block_outputs.vh", "w") as handle:
        handle.write(header)
        for name, port in sorted(block.ports.items()):
            if port["direction"] == "output":
                handle.write(f"`EACH_OUTPUT({escaped(name)}, {len(port['bits'])})\n")

    # Repeat both for every placement of the block
    placements = sorted(name for name, cell in module.cells.items() if cell["type"] == block_top)
    if not placements:
        raise NetlistError(f"{arguments.top} holds no {block_top}")
    for label in ("state", "outputs"):
        with open(f"{output}/each_block_{label}.vh", "w") as handle:
            handle.write(header)
            for name in placements:
                handle.write(f"`define BLOCK `DUT.{escaped(name)}\n`include \"block_{label}.vh\"\n`undef BLOCK\n")
    say(f"{len(placements)} placements of {block_top}: {' '.join(placements)}")
    say(f"wrote the lists to {output}")


def main():
    parser = argparse.ArgumentParser(description="Queries of a gate-level netlist in Yosys JSON")
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains", help="trace scan chains and write their lengths")
    chains.add_argument("--json", required=True)
    chains.add_argument("--top", required=True)
    chains.add_argument("--chain", action="append", required=True, help="NAME:SCAN_IN:SCAN_OUT")
    chains.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in shift")
    chains.add_argument("--block", help="JSON,MODULE,NAME:SCAN_IN:SCAN_OUT of a hardened block")
    chains.add_argument("--include", required=True)

    registers = commands.add_parser("registers", help="list registers, watched inputs and block outputs")
    registers.add_argument("--json", required=True)
    registers.add_argument("--top", required=True)
    registers.add_argument("--block", required=True, help="JSON,MODULE of the hardened block")
    registers.add_argument("--output", required=True)

    arguments = parser.parse_args()
    try:
        say("reading the typical-corner Liberty files")
        library = read_liberty(liberty_files())
        say(f"{len(library)} cells read")
        if arguments.command == "chains":
            command_chains(arguments, library)
        else:
            command_registers(arguments, library)
    except (NetlistError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"netlist: FAIL {error}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
