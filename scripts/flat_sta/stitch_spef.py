#!/usr/bin/env python3
# Flat SPEF of pbw_top and its slices

import argparse
import os
import re
import sys
import time

HEADER_KEYS = ('*DESIGN_FLOW', '*DIVIDER', '*DELIMITER', '*BUS_DELIMITER',
               '*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT')
REFERENCE = re.compile(r'\*(\d+)(?::(\S+))?|(?<=\s)([A-Za-z_][^\s*]*)(?=\s)')
BLOCK_START = re.compile(r'(?m)^(?=\*D_NET )')


class Failure(Exception):
    pass


def say(text):
    print(f'stitch_spef: {text}', flush=True)


class Spef:
    """One SPEF file split into its header, name map, ports and the text of its nets."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.keys = {}
        self.names = {}
        self.ports = {}
        self.port_lines = []
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise Failure(f'cannot read {path}: {error.strerror}')
        if not text.startswith('*SPEF'):
            raise Failure(f'{path} is not a SPEF file')

        # Split off the header, name map and ports
        first_net = text.find('\n*D_NET ')
        if first_net < 0:
            raise Failure(f'{path} has no *D_NET')
        section = 'header'
        for line in text[:first_net].splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == '*NAME_MAP':
                section = 'names'
            elif words[0] == '*PORTS':
                section = 'ports'
            elif words[0] in ('*POWER_NETS', '*GROUND_NETS', '*DEFINE', '*PDEFINE', '*VARIATION_PARAMETERS'):
                raise Failure(f'{path}: {words[0]} is not handled')
            elif section == 'header':
                self.header.append(line)
                self.keys[words[0]] = ' '.join(words[1:])
            elif section == 'names':
                if len(words) != 2 or not re.fullmatch(r'\*\d+', words[0]):
                    raise Failure(f'{path}: name map line not understood: {line}')
                self.names[int(words[0][1:])] = words[1]
            elif len(words) >= 2 and words[1] in ('I', 'O', 'B'):
                self.ports[words[0]] = words[1]
                self.port_lines.append(line)
            else:
                raise Failure(f'{path}: port line not understood: {line}')
        self.body = text[first_net + 1:]
        if not self.body.rstrip().endswith('*END'):
            raise Failure(f'{path} ends inside a net, so it is cut short')

    def design(self):
        return self.keys.get('*DESIGN', '').strip('"')


def split_blocks(body, path):
    """Net blocks keyed by their name token, in file order."""
    blocks = {}
    for block in BLOCK_START.split(body):
        if not block.strip():
            continue
        words = block.split(None, 3)
        if len(words) < 3 or words[0] != '*D_NET':
            raise Failure(f'{path}: net block not understood: {block[:80]!r}')
        if words[1] in blocks:
            raise Failure(f'{path}: net {words[1]} appears twice')
        blocks[words[1]] = block.rstrip() + '\n\n'
    return blocks


def sections(block, where):
    """Connection, capacitor and resistor lines of one net block, and its total capacitance."""
    lines = block.rstrip().splitlines()
    total = float(lines[0].split()[2])
    parts = {'*CONN': [], '*CAP': [], '*RES': []}
    current = None
    for line in lines[1:]:
        word = line.split(None, 1)[0] if line.strip() else ''
        if word in parts:
            current = parts[word]
        elif word == '*END':
            current = None
        elif word == '':
            continue
        elif current is None:
            raise Failure(f'{where}: line outside a section: {line}')
        else:
            current.append(line)
    return total, parts


def node_ids(text, net):
    """Highest internal node number of net (a token such as *123) in text."""
    found = re.findall(re.escape(net) + r':(\d+)(?=\s)', text)
    return max((int(number) for number in found), default=0)


def used_port_bits(netlist, module, ports):
    """Port bits of module that some instance or assign in the netlist connects."""
    try:
        with open(netlist) as file:
            text = file.read()
    except OSError as error:
        raise Failure(f'cannot read {netlist}: {error.strerror}')
    match = re.search(r'(?ms)^\s*module\s+' + re.escape(module) + r'\b(.*?)^\s*endmodule', text)
    if not match:
        raise Failure(f'{netlist} has no module {module}')
    body = match.group(1)

    # Take the widths of the bus ports
    widths = {}
    for direction, left, right, names in re.findall(
            r'(?m)^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);', body):
        for name in names.replace(',', ' ').split():
            widths[name] = (int(left), int(right)) if left else None

    # Collect the bits named in connections and assigns
    expressions = re.findall(r'\.[\w\\][^\s(]*\s*\(([^()]*)\)', body)
    expressions += re.findall(r'(?m)^\s*assign\s+([^;]+);', body)
    used = set()
    for expression in expressions:
        for name, left, right in re.findall(
                r'(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?', expression):
            if left and right:
                low, high = sorted((int(left), int(right)))
                used.update(f'{name}[{bit}]' for bit in range(low, high + 1))
            elif left:
                used.add(f'{name}[{left}]')
            elif widths.get(name):
                low, high = sorted(widths[name])
                used.update(f'{name}[{bit}]' for bit in range(low, high + 1))
            else:
                used.add(name)

    missing = [port for port in ports if port.split('[')[0] not in widths]
    if missing:
        raise Failure(f'{netlist}: module {module} has no port {missing[0]} of the slice SPEF')
    return used


def main():
    parser = argparse.ArgumentParser(description='Join the top SPEF and the slice SPEF into one flat SPEF.')
    parser.add_argument('top_spef')
    parser.add_argument('slice_spef')
    parser.add_argument('slice_netlist', help='netlist of the slice, to tell open ports from lost nets')
    parser.add_argument('output')
    arguments = parser.parse_args()
    start = time.time()

    try:
        stitch(arguments)
    except Failure as error:
        say(f'FAIL: {error}')
        return 1
    say(f'PASS: wrote {arguments.output} in {time.time() - start:.0f} s')
    return 0


def stitch(arguments):
    say(f'reading {arguments.top_spef}')
    top = Spef(arguments.top_spef)
    say(f'reading {arguments.slice_spef}')
    inner = Spef(arguments.slice_spef)
    module = inner.design()

    # Compare the headers
    for key in HEADER_KEYS:
        if top.keys.get(key) != inner.keys.get(key):
            raise Failure(f'{key} differs: "{top.keys.get(key)}" in the top, "{inner.keys.get(key)}" in the slice')
    if top.keys['*DIVIDER'] != '/' or top.keys['*DELIMITER'] != ':':
        raise Failure('only the divider / and the delimiter : are handled')
    if 'NAME_SCOPE LOCAL' not in top.keys['*DESIGN_FLOW']:
        raise Failure('only NAME_SCOPE LOCAL is handled')

    # Find the slice instances and the top nets on their pins
    top_body = top.body
    slices = {}
    attached = {}
    for net, index, pin, cell in top_pins(top_body):
        if cell != module:
            continue
        index = int(index)
        if index not in top.names:
            raise Failure(f'top SPEF: instance *{index} is not in the name map')
        slices[index] = top.names[index]
        if pin not in inner.ports:
            raise Failure(f'top SPEF: net {top.names.get(int(net[1:]), net)} reaches {top.names[index]}:{pin}, '
                          f'which {module} does not have')
        if (index, pin) in attached:
            raise Failure(f'top SPEF: {top.names[index]}:{pin} is on nets {attached[(index, pin)]} and {net}')
        attached[(index, pin)] = net
    if not slices:
        raise Failure(f'top SPEF has no instance of {module}')
    say(f'{len(slices)} instances of {module}: {", ".join(sorted(slices.values()))}; '
        f'{len(attached)} slice pins on top nets')

    # Find the port nets of the slice
    inner_blocks = split_blocks(inner.body, inner.path)
    port_nets = {}
    for net, block in inner_blocks.items():
        conn = block[:block.find('\n*CAP')]
        for port in re.findall(r'(?m)^\*P (\S+)', conn):
            if port not in inner.ports:
                raise Failure(f'slice SPEF: net {net} names port {port}, which *PORTS does not list')
            if port in port_nets:
                raise Failure(f'slice SPEF: port {port} is on nets {port_nets[port]} and {net}')
            port_nets[port] = net
    for net in set(port_nets.values()):
        if list(port_nets.values()).count(net) > 1:
            raise Failure(f'slice SPEF: net {net} joins two ports, which is not handled')

    # Every port that the netlist connects inside must have its net
    used = used_port_bits(arguments.slice_netlist, module, inner.ports)
    for port in inner.ports:
        if port in used and port not in port_nets:
            raise Failure(f'slice SPEF has no net for port {port}, which the slice netlist connects')
    open_ports = sorted(port for port in inner.ports if port not in port_nets)
    say(f'{len(port_nets)} of {len(inner.ports)} slice ports have nets; open inside the slice: '
        f'{", ".join(open_ports) or "none"}')

    # Number the slice names after the top names
    top_last = max(top.names)
    inner_last = max(inner.names)
    order = sorted(slices, key=lambda index: slices[index])
    bases = {index: top_last + position * inner_last for position, index in enumerate(order)}

    # Name a junction node for every slice pin, inside the net that OpenSTA looks up
    # The timer finds a driver's parasitics under the highest net that the driver's net
    # reaches through hierarchical pins, so a crossing net takes the name of its top net.
    top_blocks = split_blocks(top_body, top.path)
    junction = {}
    next_node = {}
    for (index, pin), net in attached.items():
        if net not in next_node:
            next_node[net] = node_ids(top_blocks[net], net)
        next_node[net] += 1
        junction[(index, pin)] = (net, next_node[net])
    for index in order:
        for pin, net in port_nets.items():
            if (index, pin) in junction:
                continue
            own = f'*{int(net[1:]) + bases[index]}'
            next_node[own] = node_ids(inner_blocks[net], net) + 1
            junction[(index, pin)] = (own, next_node[own])

    # Give each slice part of a crossing net its own node numbers in the joined net
    offsets = {}
    for index in order:
        for pin, net in sorted(port_nets.items()):
            joined, _ = junction[(index, pin)]
            offsets[(index, net)] = (joined, next_node[joined] + 1)
            next_node[joined] += node_ids(inner_blocks[net], net) + 1

    # Point the top's pin nodes at the junctions
    pattern = re.compile(r'\*(' + '|'.join(str(index) for index in slices) + r'):(\S+)')

    def top_node(match):
        key = (int(match.group(1)), match.group(2))
        if key not in junction:
            raise Failure(f'top SPEF: node {slices[key[0]]}:{key[1]} is on no net of the top')
        joined, node = junction[key]
        return f'{joined}:{node}'

    say('renaming the slice pins of the top')
    top_blocks = split_blocks(pattern.sub(top_node, top_body), top.path)

    # Rewrite the slice nets for each instance
    plain_text = ''.join(block for net, block in inner_blocks.items() if net not in set(port_nets.values()))
    parts = {net: [] for net in attached.values()}
    instance_text = {}
    for index in order:
        say(f'renaming the slice nets for {slices[index]}')
        base = bases[index]
        nets = {int(net[1:]): offsets[(index, net)] for net in port_nets.values()}
        ports = {pin: '%s:%d' % junction[(index, pin)] for pin in port_nets}
        ports.update({pin: '%s:%d' % junction[(index, pin)] for pin in inner.ports if (index, pin) in junction})

        def rename(match):
            if match.group(1) is None:
                return ports.get(match.group(3), match.group(3))
            number = int(match.group(1))
            node = match.group(2)
            if number in nets:
                joined, offset = nets[number]
                if node is None or not node.isdigit():
                    raise Failure(f'slice SPEF: reference *{number}:{node} to a port net not understood')
                return f'{joined}:{int(node) + offset}'
            return f'*{number + base}' if node is None else f'*{number + base}:{node}'

        instance_text[index] = REFERENCE.sub(rename, plain_text)
        for pin, net in port_nets.items():
            block = REFERENCE.sub(rename, inner_blocks[net].split('\n', 1)[1])
            total, lines = sections('*D_NET x ' + inner_blocks[net].split()[2] + '\n' + block,
                                    f'slice SPEF net {net}')
            lines['*CONN'] = [line for line in lines['*CONN'] if not line.startswith('*P ')]
            parts.setdefault(junction[(index, pin)][0], []).append((total, lines, index))

    # Join each crossing net from its top part and its slice parts
    say(f'joining {len(parts)} nets across the slice ports')
    joined_blocks = {}
    junction_nodes = {'%s:%d' % value for value in junction.values()}
    for net, pieces in parts.items():
        if net in top_blocks:
            total, lines = sections(top_blocks[net], f'top SPEF net {net}')
            pieces = [(total, lines, None)] + pieces
        conn, caps, resistors = [], {}, []
        coupling = []
        total = 0.0
        for piece_total, lines, _ in pieces:
            total += piece_total
            conn += lines['*CONN']
            for line in lines['*CAP']:
                words = line.split()
                if len(words) == 3:
                    caps[words[1]] = caps.get(words[1], 0.0) + float(words[2])
                elif len(words) == 4:
                    coupling.append(words[1:])
                else:
                    raise Failure(f'net {net}: capacitor line not understood: {line}')
            for line in lines['*RES']:
                words = line.split()
                if len(words) != 4:
                    raise Failure(f'net {net}: resistor line not understood: {line}')
                resistors.append(words[1:])

        # Keep the slice pins out of the connections and check for one driver
        conn = [line for line in conn if line.split()[1] not in junction_nodes]
        drivers = [line for line in conn if (line.split()[0] == '*I' and line.split()[2] in ('O', 'B'))
                   or (line.split()[0] == '*P' and line.split()[2] in ('I', 'B'))]
        if len(drivers) != 1:
            raise Failure(f'joined net {net} ({net_name(net, top, slices, inner, bases)}) has '
                          f'{len(drivers)} drivers')

        text = [f'*D_NET {net} {total:.6g}', '*CONN'] + conn + ['*CAP']
        number = 0
        for node, value in caps.items():
            number += 1
            text.append(f'{number} {node} {value:.6g}')
        for words in coupling:
            number += 1
            text.append(f'{number} {" ".join(words)}')
        text.append('*RES')
        for number, words in enumerate(resistors, 1):
            text.append(f'{number} {" ".join(words)}')
        text.append('*END')
        joined_blocks[net] = '\n'.join(text) + '\n\n'

    # Write the flat SPEF
    say(f'writing {arguments.output}')
    directory = os.path.dirname(os.path.abspath(arguments.output))
    os.makedirs(directory, exist_ok=True)
    temporary = arguments.output + '.partial'
    with open(temporary, 'w') as file:
        for line in top.header:
            file.write(line + '\n')
        file.write(f'// Written by scripts/flat_sta/stitch_spef.py from {os.path.abspath(top.path)} and '
                   f'{os.path.abspath(inner.path)}\n\n*NAME_MAP\n')
        for number, name in top.names.items():
            file.write(f'*{number} {name}\n')
        for index in order:
            prefix = slices[index] + '/'
            for number, name in inner.names.items():
                file.write(f'*{number + bases[index]} {prefix}{name}\n')
        file.write('\n*PORTS\n' + '\n'.join(top.port_lines) + '\n\n')
        for net, block in top_blocks.items():
            file.write(joined_blocks.pop(net, block))
        for block in joined_blocks.values():
            file.write(block)
        for index in order:
            file.write(instance_text[index])
    os.replace(temporary, arguments.output)
    say(f'{len(top_blocks)} top nets, {len(inner_blocks)} slice nets for each of {len(slices)} instances, '
        f'{len(parts)} nets joined across {sum(len(pieces) for pieces in parts.values())} slice ports')


def top_pins(body):
    """(net, instance number, pin, cell) for every instance pin in the connections of the top."""
    net = None
    for match in re.finditer(r'(?m)^\*D_NET (\S+)|^\*I \*(\d+):(\S+) \w+ \*D (\S+)', body):
        if match.group(1):
            net = match.group(1)
        else:
            yield net, match.group(2), match.group(3), match.group(4)


def net_name(net, top, slices, inner, bases):
    number = int(net[1:])
    if number in top.names:
        return top.names[number]
    for index, base in bases.items():
        if number - base in inner.names:
            return f'{slices[index]}/{inner.names[number - base]}'
    return net


if __name__ == '__main__':
    sys.exit(main())
