#!/usr/bin/env python3
# Spine size by unit

import argparse
import bisect
import collections
import os
import re
import sys


class CountError(Exception):
    pass


class ParseError(Exception):
    pass


def progress(message):
    print(f"spine_size: {message}", file=sys.stderr, flush=True)


# Parts in the order of the specification's table

PARTS = [
    ("axi_master", "AXI master (``u_axi_master``)"),
    ("allocator", "allocator (``u_allocator``)"),
    ("input", "input (``u_input``)"),
    ("arbiter", "arbiter (``u_arbiter``)"),
    ("config_crossing", "configuration crossing (``u_config_crossing``)"),
    ("ring_node", "ring node (``u_ring_node``)"),
    ("status_crossing", "status crossing (``u_status_crossing``)"),
    ("broadcast", "broadcast (``u_broadcast``)"),
    ("pass_control", "pass control (``u_pass_control``)"),
    ("merge", "merge (``u_merge``)"),
    ("power_control", "power control (``u_power_control``)"),
    ("reset_sync", "reset synchronizers (three)"),
    ("clamps", "clamps (``u_clamp_0`` to ``u_clamp_7``)"),
    ("clock_tree", "clock tree"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
    ("port", "port buffers"),
    ("tie", "tie cells"),
]

UNIT_PREFIXES = [
    (r"u_axi_master", "axi_master"),
    (r"u_allocator", "allocator"),
    (r"u_input", "input"),
    (r"u_arbiter", "arbiter"),
    (r"u_config_crossing", "config_crossing"),
    (r"u_ring_node", "ring_node"),
    (r"u_status_crossing", "status_crossing"),
    (r"u_broadcast", "broadcast"),
    (r"u_pass_control", "pass_control"),
    (r"u_merge", "merge"),
    (r"u_power_control", "power_control"),
    (r"u_(core|ring|ring_core)_reset_sync", "reset_sync"),
    (r"u_clamp_\d+", "clamps"),
    (r"u_clock_gate_\d+", "clock_tree"),
]

# Cells that the flow inserts, by the names it gives them
# These are matched before the unit prefix, because the slice pin drivers
# start with u_slice_K_ and tree buffers may carry a unit's net name.
FLOW_NAMES = [
    (r"clkbuf_.*|clkload\d+|delaybuf_.*|clkgate_delay_\d+|u_slice_\d+_clock_delay_\d+|port_skew_\d+", "clock_tree"),
    (r"hold\d+", "hold"),
    (r"(place|rebuffer|split|wire|load_slew|max_cap|max_length|fanout)\d+", "repair"),
    (r"(input|output)\d+|scan_\w+_port_buffer", "port"),
]

# Owners of the top's outputs and the slices' inputs, from the top's RTL
# The slices' scan inputs come straight from ports, so they own nothing, and a
# cell that feeds only them is reported as undecided.
OUTPUT_PORTS = [
    (r"prim_ready", "input"),
    (r"prim_pass_done", "pass_control"),
    (r"axi_\w+", "axi_master"),
    (r"ring_out_\w+", "ring_node"),
    (r"scan_out", "clamps"),
]

SLICE_INPUTS = {
    "clk": "clock_tree",
    "rst_n": "power_control",
    "scan_en": None,
    "scan_in": None,
    "slice_id": "tie",
    "cfg_strip_en": "config_crossing",
    "bc_valid": "broadcast",
    "bc_base": "broadcast",
    "bc_data": "broadcast",
    "ptr_valid": "allocator",
    "ptr_index": "allocator",
    "blk_grant": "arbiter",
}
SLICE_OUTPUTS = {"scan_out", "bc_credit", "ptr_taken", "blk_req", "blk_req_index", "blk_data", "sts_ready", "sts_flushed"}

SLICE_MASTER = "pbw_slice"
KIT_CELL = re.compile(r".+_ASAP7_75t_[A-Z]+$")
KIT_OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL_CELL = re.compile(r"(TAPCELL|FILLER|DECAP)")
REGISTER_CELL = re.compile(r"(DFF|SDF|ASYNC_DFF|DHLx|DLLx)")
TIE_CELL = re.compile(r"TIE(HI|LO)")
SYNTHESIS_NAME = re.compile(r"_\d+_$|.*\$")


def match_table(table, name):
    for pattern, part in table:
        if re.fullmatch(pattern, name):
            return part
    return False


# Netlist

TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[(){}\[\]:;,.=#]|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "assign"}


class Netlist:

    def __init__(self, path, top):
        with open(path) as verilog:
            text = verilog.read()
        self.path = path
        self.line_count = text.count("\n")

        # Blank comments and attributes, keeping the line breaks
        def blank(match):
            return re.sub(r"[^\n]", " ", match.group(0))

        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", blank, text, flags=re.S)
        line_starts = [0] + [match.end() for match in re.finditer(r"\n", text)]
        self.tokens = []
        self.lines = []
        for match in TOKEN.finditer(text):
            self.tokens.append(match.group(0))
            self.lines.append(bisect.bisect_right(line_starts, match.start()))
        self.source = text.split("\n")
        self.position = 0
        self.top = top
        self.modules = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parse()

    def where(self, position=None):
        position = self.position if position is None else position
        if position >= len(self.tokens):
            return f"{self.path}: end of file"
        line = self.lines[position]
        return f"{self.path}:{line}: {self.source[line - 1].strip()[:120]}"

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise ParseError("the file ends inside it")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ParseError(f"expected '{expected}', found '{token}' on line {self.lines[self.position]}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise ParseError(f"expected a number, found '{token}' on line {self.lines[self.position - 1]}")
        return int(token)

    @staticmethod
    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        while self.peek() is not None:
            start = self.position
            try:
                self.take("module")
                name = self.identifier(self.take())
                self.modules.append(name)
                if name != self.top:
                    while self.take() != "endmodule":
                        pass
                    continue
                if self.peek() == "(":
                    while self.take() != ")":
                        pass
                self.take(";")
            except ParseError as error:
                raise CountError(f"unparsed module header, {error} ({self.where(start)})") from None
            self.module_body()
        if self.top not in self.modules:
            raise CountError(f"no module {self.top} in {self.path}")

    def module_body(self):
        while True:
            token = self.peek()
            if token is None:
                raise CountError(f"the netlist ends inside module {self.top}, with no endmodule ({self.where()})")
            if token == "endmodule":
                self.take()
                return
            start = self.position
            if token in ("input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"):
                kind, statement = "declaration", self.declaration
            elif token == "assign":
                kind, statement = "assign", self.assignment
            else:
                kind, statement = "instance", self.instance
            try:
                statement()
            except ParseError as error:
                raise CountError(f"unparsed {kind} statement, {error} ({self.where(start)})") from None

    def declaration(self):
        kind = self.take()
        if kind in ("input", "output", "inout") and self.peek() in ("wire", "reg"):
            self.take()
        bits = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.identifier(self.take())
            if bits:
                self.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise ParseError(f"found '{separator}' after a name")

    def constant(self, token):
        width, value = token.split("'")
        width = int(width) if width else 32
        return [None] * width

    def select(self, name):
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        start = self.position
        token = self.take()
        if token == "{":
            if self.peek() is not None and self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ParseError(f"found '{separator}' in a concatenation")
        if "'" in token:
            return self.constant(token)
        if token.isdigit():
            return [None] * 32
        if not (token.startswith("\\") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token)) or token in KEYWORDS:
            raise ParseError(f"found '{token}' in place of a net on line {self.lines[start]}")
        name = self.identifier(token)
        if self.peek() == "[":
            return self.select(name)
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def assignment(self):
        self.take("assign")
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            if len(left) != len(right):
                raise ParseError(f"{len(right)} bits assigned to {len(left)}")
            self.assigns.extend(zip(left, right))
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise ParseError(f"found '{separator}' after an assignment")

    def instance(self):
        start = self.position
        master = self.identifier(self.take())
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(self.take(), 0)
        name_token = self.take()
        if master in KEYWORDS or name_token in KEYWORDS:
            raise ParseError(f"keyword '{master if master in KEYWORDS else name_token}' in place of a cell")
        if not (name_token.startswith("\\") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name_token)):
            raise ParseError(f"found '{name_token}' in place of an instance name")
        name = self.identifier(name_token)
        self.take("(")
        pins = []
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier(self.take())
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            pins.append((pin, bits))
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                raise ParseError(f"found '{self.peek()}' after pin {pin}")
        self.take(")")
        self.take(";")
        self.instances.append((name, master, pins, self.lines[start]))


# Nets joined by assign

class Nets:

    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def classify(name, master):
    if PHYSICAL_CELL.match(master):
        return "physical", None
    if master == SLICE_MASTER:
        return "slice", None
    if not KIT_CELL.fullmatch(master):
        raise CountError(f"{name}: master {master} is neither a kit cell nor {SLICE_MASTER}")
    # Take tie cells by master, because the flow names each one after its load
    if TIE_CELL.match(master):
        return "flow", "tie"
    part = match_table(FLOW_NAMES, name)
    if part:
        return "flow", part
    prefix = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\.", name)
    if prefix:
        if re.fullmatch(r"u_slice_\d+", prefix.group(1)):
            raise CountError(f"{name}: a slice's own cell in the top netlist, give the netlist with the slices as instances")
        part = match_table(UNIT_PREFIXES, prefix.group(1))
        if part:
            return "unit", part
        if prefix.group(1).startswith("u_"):
            return "unit", prefix.group(1)
    if SYNTHESIS_NAME.match(name):
        return "traced", None
    raise CountError(f"{name} ({master}): no unit prefix and no known flow name, so its part cannot be decided")


def part_order(part):
    keys = [key for key, _ in PARTS]
    return keys.index(part) if part in keys else len(keys)


def count(netlist):
    nets = Nets()
    for left, right in netlist.assigns:
        if left is not None and right is not None:
            nets.join(left, right)

    # Sort the instances
    kinds = []
    for name, master, _, _ in netlist.instances:
        kinds.append(classify(name, master))
    physical = collections.Counter(re.sub(r"x?[0-9p]*_ASAP7.*", "", master)
                                   for (_, master, _, _), (kind, _) in zip(netlist.instances, kinds) if kind == "physical")
    slices = sum(1 for kind, _ in kinds if kind == "slice")
    progress(f"{len(netlist.instances)} instances: {slices} {SLICE_MASTER}, "
             f"{sum(physical.values())} tap and fill cells left out"
             + (f" ({', '.join(f'{cell} {number}' for cell, number in sorted(physical.items()))})" if physical else ""))
    if slices != 8:
        raise CountError(f"{slices} {SLICE_MASTER} instances, expected 8")

    # Connect drivers and loads
    drivers = collections.defaultdict(list)
    inputs = [[] for _ in netlist.instances]
    sinks = []
    for index, ((name, master, pins, line), (kind, part)) in enumerate(zip(netlist.instances, kinds)):
        if kind == "physical":
            continue
        for pin, bits in pins:
            if kind == "slice":
                if pin in SLICE_OUTPUTS:
                    continue
                if pin not in SLICE_INPUTS:
                    raise CountError(f"{name}: slice pin {pin} has no owner ({netlist.path}:{line})")
                owner = SLICE_INPUTS[pin]
                sinks.extend((nets.find(bit), owner) for bit in bits if bit is not None and owner)
            elif pin in KIT_OUTPUT_PINS:
                for bit in bits:
                    if bit is not None:
                        drivers[nets.find(bit)].append(index)
            else:
                for bit in bits:
                    if bit is None:
                        continue
                    if kind == "unit":
                        sinks.append((nets.find(bit), part))
                    else:
                        inputs[index].append(nets.find(bit))
    for port, direction in netlist.ports.items():
        if direction != "output":
            continue
        owner = match_table(OUTPUT_PORTS, port)
        if owner is False:
            raise CountError(f"output port {port} has no owner")
        if port in netlist.ranges:
            msb, lsb = netlist.ranges[port]
            step = -1 if msb >= lsb else 1
            bits = [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
        else:
            bits = [port]
        sinks.extend((nets.find(bit), owner) for bit in bits)

    # Walk back from the sinks one stage at a time
    # A cell takes the part that most of its nearest sinks belong to, and a
    # tie goes to the part listed first.
    owner = {}
    level = {}
    ties = {}
    votes = collections.defaultdict(collections.Counter)
    for net, part in sinks:
        for driver in drivers.get(net, ()):
            if kinds[driver][0] in ("traced", "flow"):
                votes[driver][part] += 1
    depth = 0
    while votes:
        depth += 1
        decided = []
        for index, counter in votes.items():
            ranking = sorted(counter.items(), key=lambda item: (-item[1], part_order(item[0]), item[0]))
            if len(ranking) > 1 and ranking[0][1] == ranking[1][1] and kinds[index][0] == "traced":
                ties[index] = [part for part, number in ranking if number == ranking[0][1]]
            owner[index] = ranking[0][0]
            level[index] = depth
            decided.append(index)
        votes = collections.defaultdict(collections.Counter)
        for index in decided:
            for net in inputs[index]:
                for driver in drivers.get(net, ()):
                    if kinds[driver][0] in ("traced", "flow") and driver not in owner:
                        votes[driver][owner[index]] += 1

    # Total by part
    traced = [index for index, (kind, _) in enumerate(kinds) if kind == "traced"]
    undecided = [netlist.instances[index][0] for index in traced if index not in owner]
    if undecided:
        raise CountError(f"{len(undecided)} cells without a unit prefix feed no unit register, clamp, "
                         f"slice input or block output: {', '.join(undecided[:10])}")
    progress(f"{len(traced)} cells without a prefix traced to their nearest sink, "
             f"at most {max((level[index] for index in traced), default=0)} stages, {len(ties)} of them on a tie")
    gates = sum(1 for (_, master, _, _), (kind, _) in zip(netlist.instances, kinds)
                if kind not in ("physical", "slice") and master.startswith("ICG"))
    progress(f"{gates} clock gates, counted as other cells")
    rows = collections.OrderedDict((key, [0, 0]) for key, _ in PARTS)
    for index, (kind, part) in enumerate(kinds):
        if kind in ("physical", "slice"):
            continue
        if kind == "traced":
            part = owner[index]
        column = 0 if REGISTER_CELL.match(netlist.instances[index][1]) else 1
        rows.setdefault(part, [0, 0])[column] += 1
    return rows, {"slices": slices, "physical": sum(physical.values()), "traced": len(traced), "ties": ties,
                  "owner": owner, "level": level, "kinds": kinds}


def table(rows):
    labels = dict(PARTS)
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - part", "     - registers", "     - other cells", "     - total"]
    totals = [0, 0]
    for part, (registers, others) in rows.items():
        label = labels.get(part, f"``{part}``")
        lines += [f"   * - {label}", f"     - {registers:,}", f"     - {others:,}", f"     - {registers + others:,}"]
        totals[0] += registers
        totals[1] += others
    lines += ["   * - total", f"     - {totals[0]:,}", f"     - {totals[1]:,}", f"     - {sum(totals):,}"]
    return "\n".join(lines), totals


def main():
    parser = argparse.ArgumentParser(description="Count the spine's placed instances by unit from the netlist of pbw_top.")
    parser.add_argument("netlist", help="flat gate-level netlist of pbw_top (6_final.v)")
    parser.add_argument("--top", default="pbw_top", help="module to count (default pbw_top)")
    parser.add_argument("--cells", help="write every spine cell with its part to this file")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        raise CountError(f"no netlist {arguments.netlist}")
    progress(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, arguments.top)
    others = [name for name in netlist.modules if name != arguments.top]
    progress(f"{netlist.line_count:,} lines, module {arguments.top}"
             + (f", other modules skipped: {', '.join(others)}" if others else "")
             + f", {len(netlist.ports)} ports, {len(netlist.assigns)} assigned bits")
    rows, facts = count(netlist)

    # Write the per-cell list for checking
    if arguments.cells:
        with open(arguments.cells, "w") as listing:
            for index, (name, master, _, _) in enumerate(netlist.instances):
                kind, part = facts["kinds"][index]
                if kind in ("physical", "slice"):
                    continue
                if kind == "traced":
                    tie = ",".join(facts["ties"].get(index, []))
                    listing.write(f"{name} {master} {facts['owner'][index]} traced {facts['level'][index]} {tie}".rstrip() + "\n")
                else:
                    listing.write(f"{name} {master} {part} {kind}\n")
        progress(f"cell list written to {arguments.cells}")

    text, totals = table(rows)
    print(text)
    print()
    print(f"spine: {sum(totals):,} placed instances, {totals[0]:,} registers and {totals[1]:,} other cells, "
          f"beside {facts['slices']} {SLICE_MASTER} instances ({facts['physical']:,} tap and fill cells not counted)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CountError, OSError) as error:
        print(f"spine_size: FAIL: {error}", file=sys.stderr, flush=True)
        sys.exit(1)
