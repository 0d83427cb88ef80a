#!/usr/bin/env python3
# ==============================================================================
# eco_graft.py  One unit's new cells into the release's flat netlist
# ==============================================================================

import argparse
import re
import sys
from collections import OrderedDict


parser = argparse.ArgumentParser(description='Replace the cells of one kept unit in a flat netlist by those of '
                                 'the same unit synthesized from changed RTL, on the same port nets.')
parser.add_argument('--release-flat', required=True, help='flat netlist that layout started from')
parser.add_argument('--release-units', required=True, help='the same synthesis with kept units as modules')
parser.add_argument('--changed-units', required=True, help='synthesis of the changed RTL with kept units as modules')
parser.add_argument('--top', default='dtx_top')
parser.add_argument('--path', required=True, help='instance path of the unit, such as u_adapt.u_align')
parser.add_argument('--out', required=True)
parser.add_argument('--report', help='summary of the graft')
arguments = parser.parse_args()


def fail(message):
    print('eco_graft: ' + message, file=sys.stderr)
    sys.exit(1)


# ==============================================================================
# Netlist reading
# ==============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]")


def tokens(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith('\\') else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = OrderedDict()
        self.wires = []
        self.cells = []


def read_modules(path):
    with open(path) as handle:
        words = tokens(handle.read())
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            fail('%s ends early' % path)
        word = words[position]
        position += 1
        if expected is not None and word != expected:
            fail('%s: expected %s, found %s near word %d' % (path, expected, word, position))
        return word

    def expression():
        # a net, a bit of one, a constant or a concatenation, as a list of bits
        word = take()
        if word == '{':
            bits = []
            while True:
                bits.extend(expression())
                word = take()
                if word == '}':
                    return bits
                if word != ',':
                    fail('%s: bad concatenation near word %d' % (path, position))
        if words[position] == '[':
            take('[')
            index = int(take())
            if words[position] == ':':
                fail('%s: part select in a connection is not handled (word %d)' % (path, position))
            take(']')
            return [(plain(word), index)]
        return [(plain(word), None)]

    while position < len(words):
        take('module')
        module = Module(plain(take()))
        while take() != ';':
            pass
        while True:
            word = take()
            if word == 'endmodule':
                break
            if word in ('input', 'output', 'inout', 'wire'):
                width = None
                if words[position] == '[':
                    take('[')
                    high = int(take())
                    take(':')
                    low = int(take())
                    take(']')
                    width = (high, low)
                names = [plain(take())]
                while take() == ',':
                    names.append(plain(take()))
                for name in names:
                    if word == 'wire':
                        module.wires.append((name, width))
                    else:
                        module.ports[name] = (word, width)
                continue
            if word == 'assign':
                fail('%s: assign statements are not handled' % path)
            kind = plain(word)
            instance = plain(take())
            take('(')
            pins = OrderedDict()
            while words[position] != ')':
                take('.')
                pin = plain(take())
                take('(')
                pins[pin] = expression() if words[position] != ')' else []
                take(')')
                if words[position] == ',':
                    take(',')
            take(')')
            take(';')
            module.cells.append((kind, instance, pins))
        modules[module.name] = module
    return modules


def port_bits(module, name):
    direction, width = module.ports[name]
    if width is None:
        return [None]
    high, low = width
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


# ==============================================================================
# Port nets of the unit in the release
# ==============================================================================

def instance_chain(modules, top, path):
    """Modules and instances from the top down to the unit."""
    chain = []
    module = modules.get(top) or fail('no module %s' % top)
    for name in path.split('.'):
        found = [cell for cell in module.cells if cell[1] == name]
        if len(found) != 1:
            fail('no single instance %s in %s' % (name, module.name))
        chain.append((module, found[0]))
        module = modules.get(found[0][0]) or fail('no module %s' % found[0][0])
    return chain, module


def connection_bits(module, pins, pin_name, child):
    bits = pins.get(pin_name)
    if bits is None:
        return [None] * len(port_bits(child, pin_name))
    expected = port_bits(child, pin_name)
    if len(bits) != len(expected):
        fail('%s.%s: %d bits connected, %d declared' % (module.name, pin_name, len(bits), len(expected)))
    return bits


def flat_net(chain, depth, bit):
    """Flat name of a net seen inside the module at chain depth (0 = top)."""
    name, index = bit
    if re.match(r"\d+'", name):
        return name
    module = chain[depth][0]
    full = name if index is None else '%s[%d]' % (name, index)
    if name in module.ports and depth > 0:
        # a port of this module: follow its connection one level up
        parent, cell = chain[depth - 1][0], chain[depth - 1][1]
        bits = connection_bits(parent, cell[2], name, module)
        position = port_bits(module, name).index(index)
        above = bits[position]
        if above is None:
            fail('port %s of %s is left open above' % (full, module.name))
        return flat_net(chain, depth - 1, above)
    prefix = '.'.join(cell[1] for _, cell in chain[:depth])
    return full if depth == 0 else prefix + '.' + full


release_modules = read_modules(arguments.release_units)
chain, release_unit = instance_chain(release_modules, arguments.top, arguments.path)
parent, unit_cell = chain[-1]
depth = len(chain) - 1

port_nets = {}
for name in release_unit.ports:
    bits = connection_bits(parent, unit_cell[2], name, release_unit)
    for index, bit in zip(port_bits(release_unit, name), bits):
        key = (name, index)
        port_nets[key] = None if bit is None else flat_net(chain, depth, bit)

# ==============================================================================
# New cells of the unit
# ==============================================================================

changed_modules = read_modules(arguments.changed_units)
changed_chain, changed_unit = instance_chain(changed_modules, arguments.top, arguments.path)
if list(changed_unit.ports.items()) != list(release_unit.ports.items()):
    fail('the changed unit has other ports than the release\'s')

prefix = arguments.path + '.'


def escaped(name):
    return name if re.match(r'^[A-Za-z_][A-Za-z0-9_]*$', name) else '\\' + name + ' '


def new_net(bit):
    name, index = bit
    if re.match(r"\d+'", name):
        return name
    if name in changed_unit.ports:
        net = port_nets[(name, index)]
        if net is None:
            fail('port %s[%s] has no net in the release' % (name, index))
        return escaped(net)
    full = name if index is None else '%s[%d]' % (name, index)
    return escaped(prefix + full)


new_wires = []
for name, width in changed_unit.wires:
    if name in changed_unit.ports:
        continue
    if width is None:
        new_wires.append('  wire %s;' % escaped(prefix + name))
    else:
        high, low = width
        step = -1 if high >= low else 1
        for index in range(high, low + step, step):
            new_wires.append('  wire %s;' % escaped('%s%s[%d]' % (prefix, name, index)))

new_cells = []
for kind, instance, pins in changed_unit.cells:
    lines = ['  %s %s (' % (kind, escaped(prefix + instance))]
    connections = []
    for pin, bits in pins.items():
        if len(bits) > 1:
            fail('cell %s pin %s has %d bits' % (instance, pin, len(bits)))
        connections.append('    .%s(%s)' % (pin, new_net(bits[0]) if bits else ''))
    lines.append(',\n'.join(connections))
    lines.append('  );')
    new_cells.append('\n'.join(lines))

# ==============================================================================
# Flat netlist with the unit replaced
# ==============================================================================

with open(arguments.release_flat) as handle:
    flat = handle.read().split('\n')

unit_name = re.compile(r'^\\?' + re.escape(prefix))
output = []
removed_cells = removed_wires = 0
position = 0
inserted = False
while position < len(flat):
    line = flat[position]
    wire = re.match(r'^  wire (\S+) ?;$', line)
    if wire and unit_name.match(wire.group(1)):
        removed_wires += 1
        position += 1
        continue
    cell = re.match(r'^  (\S+) (\S+) +\($', line)
    if cell and unit_name.match(cell.group(2)):
        while flat[position] != '  );':
            position += 1
        removed_cells += 1
        position += 1
        continue
    if line == 'endmodule' and not inserted:
        output.extend(new_wires)
        output.extend(new_cells)
        inserted = True
    output.append(line)
    position += 1

release_count = sum(1 for kind, instance, pins in release_unit.cells)
if removed_cells != release_count:
    fail('removed %d cells of %s, the release unit has %d' % (removed_cells, arguments.path, release_count))

with open(arguments.out, 'w') as handle:
    handle.write('\n'.join(output))

summary = ['unit %s' % arguments.path,
           'release cells removed  %d' % removed_cells,
           'release wires removed  %d' % removed_wires,
           'new cells              %d' % len(new_cells),
           'new wires              %d' % len(new_wires),
           'port bits              %d' % len(port_nets),
           'port bits left open    %d' % sum(1 for net in port_nets.values() if net is None)]
print('\n'.join(summary))
if arguments.report:
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(summary) + '\n')
