#!/usr/bin/env python3
# Slice isolation against the top netlist

import argparse
import gzip
import os
import re
import sys
import tkinter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP_RESULTS = "build/pbw_top/results/asap7/pbw_top/eco"
SLICE_RESULTS = "build/pbw_slice/results/asap7/pbw_slice/eco"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


class CheckError(Exception):
    pass


def progress(message):
    print(f"upf_check: {message}", flush=True)


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"missing or empty input {path}")
    return path


# Power intent

class PowerIntent:

    def __init__(self):
        self.version = None
        self.design_top = None
        self.supply_ports = []
        self.supply_nets = []
        self.net_ports = {}
        self.supply_sets = {}
        self.domains = {}
        self.port_states = {}
        self.pst_supplies = {}
        self.pst_states = {}
        self.isolation = {}
        self.interface_cells = {}

    def read(self, path):
        interpreter = tkinter.Tcl()
        self.interpreter = interpreter
        interpreter.eval("interp create -safe upf")

        # Keep only the Tcl that a UPF file needs for its loops and lists
        allowed = {"foreach", "set", "list", "lindex", "llength", "lappend", "concat",
                   "expr", "incr", "if", "for", "string", "format", "join", "split"}
        for command in interpreter.eval("upf eval {info commands}").split():
            if command not in allowed:
                interpreter.eval(f"interp hide upf {command}")

        handlers = {
            "upf_version": self.upf_version,
            "set_design_top": self.set_design_top,
            "create_supply_port": self.create_supply_port,
            "create_supply_net": self.create_supply_net,
            "connect_supply_net": self.connect_supply_net,
            "create_supply_set": self.create_supply_set,
            "create_power_domain": self.create_power_domain,
            "add_port_state": self.add_port_state,
            "create_pst": self.create_pst,
            "add_pst_state": self.add_pst_state,
            "set_isolation": self.set_isolation,
            "use_interface_cell": self.use_interface_cell,
        }
        for name, handler in handlers.items():
            bridge = f"upf_{name}"
            interpreter.createcommand(f"{bridge}_python", self.bridge(handler))
            interpreter.eval(f"proc {bridge} args {{ set problem [{bridge}_python {{*}}$args]; "
                             f"if {{$problem ne {{}}}} {{ error \"{name}: $problem\" }} }}")
            interpreter.eval(f"interp alias upf {name} {{}} {bridge}")

        with open(path) as upf_file:
            text = upf_file.read()
        interpreter.setvar("upf_text", text)
        if interpreter.eval("catch {upf eval $upf_text} upf_message") != "0":
            message = interpreter.getvar("upf_message")
            trace = interpreter.eval("set errorInfo")
            command = re.search(r'while executing\n"([^\n]*?)"?\n', trace)
            where = f" (in: {command.group(1).strip()})" if command else ""
            raise CheckError(f"{path}: {message}{where}")

    def bridge(self, handler):
        # Report a fault as the command's result, because tkinter drops the text of a raised error
        def call(*args):
            try:
                handler([str(word) for word in args], self.interpreter)
            except (CheckError, ValueError) as error:
                return str(error) or "the command's arguments are not understood"
            return ""
        return call

    @staticmethod
    def options(words, known, flags=(), repeated=()):
        positional = []
        values = {}
        index = 0
        while index < len(words):
            word = words[index]
            if word.startswith("-"):
                if word in flags:
                    values[word] = True
                    index += 1
                    continue
                if word not in known and word not in repeated:
                    raise CheckError(f"option {word} is not understood")
                if index + 1 >= len(words):
                    raise CheckError(f"option {word} has no value")
                if word in repeated:
                    values.setdefault(word, []).append(words[index + 1])
                else:
                    if word in values:
                        raise CheckError(f"option {word} given twice")
                    values[word] = words[index + 1]
                index += 2
            else:
                positional.append(word)
                index += 1
        return positional, values

    @staticmethod
    def one_name(positional):
        if len(positional) != 1:
            raise CheckError(f"expected one name, found {positional}")
        return positional[0]

    def upf_version(self, words, interpreter):
        self.version = self.one_name(words)

    def set_design_top(self, words, interpreter):
        self.design_top = self.one_name(words)

    def create_supply_port(self, words, interpreter):
        positional, values = self.options(words, ())
        self.supply_ports.append(self.one_name(positional))

    def create_supply_net(self, words, interpreter):
        positional, values = self.options(words, ())
        self.supply_nets.append(self.one_name(positional))

    def connect_supply_net(self, words, interpreter):
        positional, values = self.options(words, ("-ports",))
        net = self.one_name(positional)
        if net not in self.supply_nets:
            raise CheckError(f"supply net {net} is not created")
        if "-ports" not in values:
            raise CheckError(f"{net} connects no ports")
        ports = interpreter.splitlist(values["-ports"])
        for port in ports:
            if port not in self.supply_ports:
                raise CheckError(f"supply port {port} is not created")
        self.net_ports.setdefault(net, []).extend(ports)

    def create_supply_set(self, words, interpreter):
        positional, values = self.options(words, (), repeated=("-function",))
        name = self.one_name(positional)
        functions = {}
        for function in values.get("-function", []):
            role, net = interpreter.splitlist(function)
            if role not in ("power", "ground"):
                raise CheckError(f"supply set {name}: function {role} is not understood")
            if net not in self.supply_nets:
                raise CheckError(f"supply set {name}: supply net {net} is not created")
            functions[role] = net
        if set(functions) != {"power", "ground"}:
            raise CheckError(f"supply set {name} needs a power and a ground function")
        self.supply_sets[name] = functions

    def create_power_domain(self, words, interpreter):
        positional, values = self.options(words, ("-elements", "-supply"), flags=("-include_scope",))
        name = self.one_name(positional)
        if "-supply" not in values:
            raise CheckError(f"domain {name} has no -supply")
        handle, supply_set = interpreter.splitlist(values["-supply"])
        if handle != "primary":
            raise CheckError(f"domain {name}: supply handle {handle} is not understood")
        if supply_set not in self.supply_sets:
            raise CheckError(f"domain {name}: supply set {supply_set} is not created")
        elements = list(interpreter.splitlist(values.get("-elements", "")))
        scope = bool(values.get("-include_scope"))
        if scope == bool(elements):
            raise CheckError(f"domain {name} needs either -include_scope or -elements")
        self.domains[name] = {"elements": elements, "scope": scope, "supply": supply_set}

    def add_port_state(self, words, interpreter):
        positional, values = self.options(words, (), repeated=("-state",))
        port = self.one_name(positional)
        if port not in self.supply_ports:
            raise CheckError(f"supply port {port} is not created")
        states = {}
        for state in values.get("-state", []):
            state_name, level = interpreter.splitlist(state)
            states[state_name] = level
        self.port_states[port] = states

    def create_pst(self, words, interpreter):
        positional, values = self.options(words, ("-supplies",))
        name = self.one_name(positional)
        self.pst_supplies[name] = list(interpreter.splitlist(values.get("-supplies", "")))
        self.pst_states[name] = {}

    def add_pst_state(self, words, interpreter):
        positional, values = self.options(words, ("-pst", "-state"))
        name = self.one_name(positional)
        table = values.get("-pst")
        if table not in self.pst_supplies:
            raise CheckError(f"state {name}: table {table} is not created")
        states = list(interpreter.splitlist(values.get("-state", "")))
        supplies = self.pst_supplies[table]
        if len(states) != len(supplies):
            raise CheckError(f"state {name} gives {len(states)} states for {len(supplies)} supplies")
        for supply, state in zip(supplies, states):
            if state not in self.port_states.get(supply, {}):
                raise CheckError(f"state {name}: {supply} has no state {state}")
        self.pst_states[table][name] = dict(zip(supplies, states))

    def set_isolation(self, words, interpreter):
        known = ("-domain", "-applies_to", "-isolation_supply", "-clamp_value", "-location",
                 "-isolation_signal", "-isolation_sense")
        positional, values = self.options(words, known)
        name = self.one_name(positional)
        missing = [option for option in known if option not in values]
        if missing:
            raise CheckError(f"strategy {name} lacks {' '.join(missing)}")

        # Support the one strategy shape that the design uses and refuse the rest
        if values["-applies_to"] != "outputs":
            raise CheckError(f"strategy {name}: -applies_to {values['-applies_to']} is not understood")
        if values["-location"] != "parent":
            raise CheckError(f"strategy {name}: -location {values['-location']} is not understood")
        if values["-clamp_value"] not in ("0", "1"):
            raise CheckError(f"strategy {name}: -clamp_value {values['-clamp_value']} is not understood")
        if values["-isolation_sense"] not in ("low", "high"):
            raise CheckError(f"strategy {name}: -isolation_sense {values['-isolation_sense']} is not understood")
        if values["-domain"] not in self.domains:
            raise CheckError(f"strategy {name}: domain {values['-domain']} is not created")
        if values["-isolation_supply"] not in self.supply_sets:
            raise CheckError(f"strategy {name}: supply set {values['-isolation_supply']} is not created")
        signal = values["-isolation_signal"]
        if interpreter.splitlist(signal) != (signal,):
            raise CheckError(f"strategy {name}: only one isolation signal is understood")
        self.isolation[name] = {
            "domain": values["-domain"],
            "supply": values["-isolation_supply"],
            "clamp": int(values["-clamp_value"]),
            "signal": signal,
            "sense": values["-isolation_sense"],
        }

    def use_interface_cell(self, words, interpreter):
        positional, values = self.options(words, ("-strategy", "-domain", "-lib_cells"))
        name = self.one_name(positional)
        strategy = values.get("-strategy")
        if strategy not in self.isolation:
            raise CheckError(f"{name}: strategy {strategy} is not set")
        if values.get("-domain") != self.isolation[strategy]["domain"]:
            raise CheckError(f"{name}: domain {values.get('-domain')} is not the strategy's")
        cells = list(interpreter.splitlist(values.get("-lib_cells", "")))
        if not cells:
            raise CheckError(f"{name} names no library cells")
        self.interface_cells.setdefault(strategy, []).extend(cells)


# Liberty functions

def read_liberty(paths):
    cells = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            for line in liberty:
                stripped = line.strip()
                if stripped.startswith("cell ("):
                    cell = stripped[6:stripped.index(")")].strip().strip('"')
                    cells[cell] = {}
                    pin = None
                elif stripped.startswith("pin (") and cell:
                    pin = stripped[5:stripped.index(")")].strip().strip('"')
                    cells[cell][pin] = {"direction": None, "function": None}
                elif stripped.startswith("pg_pin ("):
                    pin = None
                elif pin and stripped.startswith("direction :"):
                    cells[cell][pin]["direction"] = stripped.split(":", 1)[1].strip(" ;")
                elif pin and stripped.startswith("function :"):
                    cells[cell][pin]["function"] = stripped.split(":", 1)[1].strip(' ;"')
    return cells


def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise CheckError(f"function {function} is not understood")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise CheckError(f"function {function} is not understood")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise CheckError(f"function {function} reads an unknown pin {token}")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = disjunction()
    if position != len(tokens):
        raise CheckError(f"function {function} is not understood")
    return result


# Netlist

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[(){}\[\]:;,.=#]|\S")


def bit_name(name, index=None):
    return name if index is None else f"{name}[{index}]"


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Netlist:

    def __init__(self, path):
        with open(path) as verilog:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", verilog.read(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}', found '{token}'")
        return token

    def peek(self):
        return self.tokens[self.position]

    @staticmethod
    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        while self.peek() != "module":
            self.take()
        self.take("module")
        self.name = self.identifier(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.peek()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration()
            elif token == "assign":
                self.assignment()
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.identifier(self.take())
            if bits:
                self.ranges[name] = bits
            if kind != "wire":
                self.ports[name] = kind
            if self.take() == ";":
                return

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = self.identifier(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            index = int(self.take())
            if self.peek() == ":":
                raise CheckError(f"netlist: part select of {name} is not understood")
            self.take("]")
            return [bit_name(name, index)]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [bit_name(name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise CheckError(f"netlist: assign of {len(right)} bits to {len(left)}")
        self.assigns.extend(zip(left, right))

    def instance(self):
        cell = self.identifier(self.take())
        if self.peek() == "#":
            raise CheckError(f"netlist: parameters on {cell} are not understood")
        name = self.identifier(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = {"cell": cell, "pins": pins}


def slice_ports(netlist_path, lef_path):
    ports = {}
    with open(netlist_path) as verilog:
        for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                 verilog.read(), flags=re.M):
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                if msb is None:
                    ports[name] = (direction, [name])
                else:
                    step = -1 if int(msb) >= int(lsb) else 1
                    ports[name] = (direction, [bit_name(name, index)
                                               for index in range(int(msb), int(lsb) + step, step)])
    if not ports:
        raise CheckError(f"{netlist_path} declares no ports")

    with open(lef_path) as lef:
        abstract = dict(re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", lef.read(), flags=re.M))
    lef_outputs = {pin for pin, direction in abstract.items() if direction == "OUTPUT"}
    netlist_outputs = {bit for direction, bits in ports.values() if direction == "output" for bit in bits}
    if netlist_outputs != lef_outputs:
        different = sorted(netlist_outputs ^ lef_outputs)[:5]
        raise CheckError(f"slice outputs differ between the netlist and the LEF: {different}")
    return ports


# Supplies from the DEF

def read_supplies(def_path):
    connections = {}
    wildcards = {}
    components = {}
    section = None
    statement = []
    with open(def_path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("SPECIALNETS"):
                section = "special"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "special":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    head = text.split("+", 1)[0]
                    match = re.match(r"\s*-\s+(\S+)", head)
                    if not match:
                        raise CheckError(f"DEF special net not understood: {head[:80]}")
                    net = match.group(1)
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        instance = instance.replace("\\", "")
                        if instance == "PIN":
                            continue
                        if instance == "*":
                            wildcards[pin] = net
                        else:
                            connections.setdefault(instance, {})[pin] = net
    if not components or not (connections or wildcards):
        raise CheckError(f"{def_path} has no components or no special nets")
    return connections, wildcards, components


def supply_pins(instance, connections, wildcards):
    pins = dict(wildcards)
    pins.update(connections.get(instance, {}))
    return pins


# Check

def main():
    parser = argparse.ArgumentParser(description="Check the slices' isolation in the UPF against the top netlist.")
    parser.add_argument("--upf", default="upf/pbw_top.upf")
    parser.add_argument("--netlist", default=f"{TOP_RESULTS}/6_final.v")
    parser.add_argument("--def", dest="def_path", default=f"{TOP_RESULTS}/6_final.def")
    parser.add_argument("--slice-netlist", default=f"{SLICE_RESULTS}/6_final.v")
    parser.add_argument("--slice-lef", default="build/pbw_slice/views/pbw_slice.lef")
    parser.add_argument("--liberty", default=f"{FLOW_HOME}/platforms/asap7/lib/NLDM")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    failures = []

    def fail(message):
        failures.append(message)
        if len(failures) <= 20:
            print(f"FAIL {message}", flush=True)

    # Read the power intent
    progress(f"reading {arguments.upf}")
    intent = PowerIntent()
    intent.read(need_file(arguments.upf))
    progress(f"{len(intent.domains)} domains, {len(intent.isolation)} isolation strategies, "
             f"{sum(len(states) for states in intent.pst_states.values())} supply states")
    if not intent.isolation:
        raise CheckError("the UPF sets no isolation")

    # Read the netlists, the abstract and the DEF
    progress(f"reading {arguments.netlist}")
    netlist = Netlist(need_file(arguments.netlist))
    if intent.design_top != netlist.name:
        raise CheckError(f"the UPF's design top {intent.design_top} is not the netlist's {netlist.name}")
    progress(f"reading the slice's ports from {arguments.slice_netlist} and {arguments.slice_lef}")
    ports = slice_ports(need_file(arguments.slice_netlist), need_file(arguments.slice_lef))
    outputs = {port: bits for port, (direction, bits) in ports.items() if direction == "output"}
    progress(f"{sum(len(bits) for bits in outputs.values())} output bits a slice")
    progress(f"reading supplies from {arguments.def_path}")
    connections, wildcards, components = read_supplies(need_file(arguments.def_path))

    # Read the cells' pins and functions
    libraries = []
    for threshold in ("RVT", "LVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = [name for name in os.listdir(arguments.liberty)
                     if name.startswith(f"asap7sc7p5t_{family}_{threshold}_TT_nldm_")]
            if len(found) != 1:
                raise CheckError(f"expected one {family} {threshold} TT library in {arguments.liberty}, found {found}")
            libraries.append(os.path.join(arguments.liberty, found[0]))
    progress(f"reading {len(libraries)} cell libraries")
    cells = read_liberty(libraries)

    # Index drivers and loads
    drivers = {}
    loads = {}
    for name, instance in netlist.instances.items():
        cell = instance["cell"]
        if cell != "pbw_slice" and cell not in cells:
            raise CheckError(f"instance {name} is of cell {cell}, which no library describes")
        for pin, nets in instance["pins"].items():
            if cell == "pbw_slice":
                if pin not in ports:
                    raise CheckError(f"{name}: pbw_slice has no port {pin}")
                direction, pin_bits = ports[pin]
                if len(nets) != len(pin_bits):
                    raise CheckError(f"{name}.{pin} connects {len(nets)} bits of {len(pin_bits)}")
            else:
                if pin not in cells[cell]:
                    raise CheckError(f"{name}: cell {cell} has no pin {pin}")
                direction = cells[cell][pin]["direction"]
                pin_bits = [pin] * len(nets)
            for pin_bit, net in zip(pin_bits, nets):
                if direction == "output":
                    drivers.setdefault(net, []).append((name, pin_bit))
                elif direction == "input":
                    loads.setdefault(net, []).append((name, pin_bit))
                else:
                    raise CheckError(f"{name}.{pin}: direction {direction} is not understood")
    for left, right in netlist.assigns:
        drivers.setdefault(left, []).append(("assign", right))
        loads.setdefault(right, []).append(("assign", left))
    for net, sources in drivers.items():
        if len(sources) > 1 and not net.startswith("1'b"):
            fail(f"net {net} has {len(sources)} drivers")

    repeaters = {}

    def repeater(cell):
        if cell in repeaters:
            return repeaters[cell]
        pins = cells.get(cell, {})
        inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
        results = [data["function"] for data in pins.values() if data["direction"] == "output"]
        if len(inputs) != 1 or len(results) != 1 or results[0] is None:
            return None
        table = [evaluate(results[0], {inputs[0]: value}) for value in (0, 1)]
        repeaters[cell] = {(0, 1): 1, (1, 0): -1}.get(tuple(table))
        return repeaters[cell]

    def output_net(instance):
        cell = netlist.instances[instance]["cell"]
        for pin, bits in netlist.instances[instance]["pins"].items():
            if cells[cell][pin]["direction"] == "output":
                return bits[0]
        raise CheckError(f"{instance} drives no net")

    def trace_back(net):
        polarity = 1
        passed = []
        while net not in signal_nets:
            sources = drivers.get(net, [])
            if len(sources) != 1:
                return net, polarity, passed, f"{len(sources)} drivers"
            source, pin = sources[0]
            if source == "assign":
                net = pin
                continue
            kind = repeater(netlist.instances[source]["cell"])
            if kind is None:
                return net, polarity, passed, f"driven by {source} ({netlist.instances[source]['cell']})"
            polarity *= kind
            passed.append(source)
            input_pin = [pin for pin, data in cells[netlist.instances[source]["cell"]].items()
                         if data["direction"] == "input"][0]
            net = netlist.instances[source]["pins"][input_pin][0]
        return net, polarity, passed, None

    # Check each strategy
    power_nets = {functions["power"] for functions in intent.supply_sets.values()}
    checked_clamps = 0
    checked_bits = 0
    repeaters_before = []
    signal_nets = {strategy["signal"].replace("/", "."): name for name, strategy in intent.isolation.items()}
    for name, strategy in sorted(intent.isolation.items()):
        domain = intent.domains[strategy["domain"]]
        iso_power = intent.supply_sets[strategy["supply"]]["power"]
        iso_ground = intent.supply_sets[strategy["supply"]]["ground"]
        domain_power = intent.supply_sets[domain["supply"]]["power"]
        signal_net = strategy["signal"].replace("/", ".")
        clamp_scope = strategy["signal"].split("/")[0] + "."
        lib_cells = intent.interface_cells.get(name)
        if not lib_cells:
            fail(f"{name}: no interface cell is named for the strategy")
            continue

        # The isolation supply must stay on while the domain can be off
        for table, states in intent.pst_states.items():
            for state, levels in states.items():
                supply_ports = {net: port for net, ports in intent.net_ports.items() for port in ports}
                iso_state = levels.get(supply_ports.get(iso_power, iso_power))
                if iso_state is None or intent.port_states[supply_ports.get(iso_power, iso_power)][iso_state] == "off":
                    fail(f"{name}: isolation supply {iso_power} is off in state {state}")

        # The domain's elements sit on the domain's supply
        for element in domain["elements"]:
            if element not in netlist.instances:
                fail(f"{name}: element {element} of {strategy['domain']} is not in the netlist")
                continue
            if netlist.instances[element]["cell"] != "pbw_slice":
                fail(f"{name}: element {element} is a {netlist.instances[element]['cell']}, not a pbw_slice")
                continue
            rails = supply_pins(element, connections, wildcards)
            if domain_power not in rails.values():
                fail(f"{name}: {element} is not connected to {domain_power} in the DEF ({rails})")
            others = set(rails.values()) & (power_nets - {domain_power})
            if others:
                fail(f"{name}: {element} is also connected to {sorted(others)}")

        if signal_net not in drivers and signal_net not in loads:
            fail(f"{name}: isolation signal {strategy['signal']} is no net of the netlist")
            continue

        # Follow every output bit of every element to its clamp
        for element in domain["elements"]:
            if element not in netlist.instances:
                continue
            pins = netlist.instances[element]["pins"]
            unconnected = 0
            for port, bits in outputs.items():
                nets = pins.get(port, [])
                if not nets:
                    unconnected += len(bits)
                    continue
                for bit, net in zip(bits, nets):
                    checked_bits += 1
                    faults_before = len(failures)
                    pending = [net]
                    seen = set()
                    clamps = 0
                    while pending:
                        current = pending.pop()
                        if current in seen:
                            continue
                        seen.add(current)
                        if netlist.ports.get(current) == "output":
                            fail(f"{element}/{bit} reaches the block output {current} unclamped")
                        for load, pin in loads.get(current, []):
                            if load == "assign":
                                pending.append(pin)
                                continue
                            cell = netlist.instances[load]["cell"]

                            # A clamp of this strategy ends the path
                            if cell in lib_cells and load.startswith(clamp_scope):
                                clamp_ok = check_clamp(load, pin, strategy, signal_net, netlist, cells,
                                                       trace_back, fail, f"{element}/{bit}")
                                rails = supply_pins(load, connections, wildcards)
                                if rails.get("VDD") != iso_power or rails.get("VSS") != iso_ground:
                                    fail(f"{load} is on {rails.get('VDD')} and {rails.get('VSS')}, "
                                         f"not on {iso_power} and {iso_ground}")
                                if components.get(load) != cell:
                                    fail(f"{load} is not placed as {cell} in the DEF")
                                clamps += 1
                                checked_clamps += 1 if clamp_ok else 0
                                continue

                            # A repeater passes the raw bit on
                            if repeater(cell) is not None:
                                repeaters_before.append(f"{load} ({cell})")
                                pending.append(output_net(load))
                                continue
                            fail(f"{element}/{bit} reaches {load} ({cell}.{pin}) without a clamp of {name}")
                    if clamps == 0 and len(failures) == faults_before:
                        fail(f"{element}/{bit} reaches no clamp of {name}")
            if unconnected:
                progress(f"{element}: {unconnected} output bits are unconnected")

        # Check the enable's driver and repeaters on the isolation supply
        enable_cells = set()
        for source, _ in drivers.get(signal_net, []):
            if source != "assign":
                enable_cells.add(source)
        pending = [signal_net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in loads.get(current, []):
                if load != "assign" and repeater(netlist.instances[load]["cell"]) is not None:
                    enable_cells.add(load)
                    pending.append(output_net(load))
        for cell_name in sorted(enable_cells):
            rails = supply_pins(cell_name, connections, wildcards)
            if rails.get("VDD") != iso_power:
                fail(f"{cell_name} drives the isolation signal of {name} from {rails.get('VDD')}, not {iso_power}")
        progress(f"{name}: {strategy['domain']} ({' '.join(domain['elements'])}), clamp {strategy['clamp']}, "
                 f"enable {strategy['signal']} active {strategy['sense']}, {len(enable_cells)} enable cells on {iso_power}")

    # Every slice in the netlist must lie in a domain with a strategy
    isolated = {element for strategy in intent.isolation.values()
                for element in intent.domains[strategy["domain"]]["elements"]}
    for name, instance in netlist.instances.items():
        if instance["cell"] == "pbw_slice" and name not in isolated:
            fail(f"{name} lies in no domain with an isolation strategy")

    progress(f"{checked_bits} slice output bits followed, {checked_clamps} clamps matched the UPF, "
             f"{len(repeaters_before)} repeaters between a slice pin and its clamp")
    for name in repeaters_before[:10]:
        progress(f"repeater before a clamp: {name}")
    if failures:
        if len(failures) > 20:
            print(f"... and {len(failures) - 20} more", flush=True)
        print(f"UPF CHECK FAIL: {len(failures)} faults", flush=True)
        return 1
    if checked_bits == 0 or checked_clamps != checked_bits:
        print(f"UPF CHECK FAIL: {checked_clamps} clamps for {checked_bits} output bits", flush=True)
        return 1
    print("UPF CHECK PASS", flush=True)
    return 0


def check_clamp(clamp, data_pin, strategy, signal_net, netlist, cells, trace_back, fail, label):
    cell = netlist.instances[clamp]["cell"]
    pins = cells[cell]
    inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
    results = [pin for pin, data in pins.items() if data["direction"] == "output"]
    if len(inputs) != 2 or len(results) != 1:
        fail(f"{clamp}: {cell} is not a two-input clamp")
        return False
    enable_pin = [pin for pin in inputs if pin != data_pin][0]
    source, polarity, passed, problem = trace_back(netlist.instances[clamp]["pins"][enable_pin][0])
    if problem or source != signal_net:
        fail(f"{clamp}.{enable_pin} is not driven by {strategy['signal']} ({problem or source})")
        return False

    # Isolating level at the clamp's pin, after any inverters on the way
    active = 0 if strategy["sense"] == "low" else 1
    at_pin = active if polarity == 1 else 1 - active
    function = pins[results[0]]["function"]
    ok = True
    for data in (0, 1):
        isolated = evaluate(function, {data_pin: data, enable_pin: at_pin})
        passing = evaluate(function, {data_pin: data, enable_pin: 1 - at_pin})
        if isolated != strategy["clamp"]:
            fail(f"{label}: {clamp} ({cell}) gives {isolated} with {strategy['signal']} {strategy['sense']}, "
                 f"the UPF clamps to {strategy['clamp']}")
            ok = False
            break
        if passing != data:
            fail(f"{label}: {clamp} ({cell}) does not pass the data while {strategy['signal']} is inactive")
            ok = False
            break
    return ok


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, RuntimeError, tkinter.TclError) as error:
        print(f"UPF CHECK FAIL: {error}", flush=True)
        sys.exit(1)
