#!/usr/bin/env python3
"""Abstract of a hardened level: outline, pins on the edges, supplies and obstructions."""

import argparse
import re
import sys

EDGE_TOLERANCE_UM = 0.005


class CheckError(Exception):
    pass


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error}')
    text = re.sub(r'#[^\n]*', '', text)
    return text.replace(';', ' ; ').split()


def statement(words, start):
    """Words of the statement from start up to its semicolon, and the index after it."""
    end = start
    while end < len(words) and words[end] != ';':
        end += 1
    if end == len(words):
        raise CheckError(f'statement {" ".join(words[start:start + 4])} has no end')
    return words[start:end], end + 1


def read_shapes(words, index, closing):
    """LAYER and RECT statements up to the word closing, as {layer: [rects]}."""
    shapes = {}
    layer = None
    while index < len(words) and words[index] != closing:
        parts, index = statement(words, index)
        if parts[0] == 'LAYER':
            layer = parts[1]
            shapes.setdefault(layer, [])
        elif parts[0] == 'RECT':
            if layer is None:
                raise CheckError('RECT before any LAYER')
            numbers = [float(value) for value in parts[1:]]
            if len(numbers) != 4:
                raise CheckError(f'RECT with {len(numbers)} numbers: {" ".join(parts)}')
            x1, y1, x2, y2 = numbers
            shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise CheckError(f'unexpected statement in a port or obstruction: {" ".join(parts)}')
    if index == len(words):
        raise CheckError(f'no {closing} after the shapes')
    return shapes, index + 1


def read_macro(path, name):
    words = tokens(path)
    macro = None
    index = 0
    while index < len(words):
        if words[index] == 'MACRO' and index + 1 < len(words) and words[index + 1] == name:
            if macro is not None:
                raise CheckError(f'{path} defines {name} twice')
            macro, index = read_macro_body(words, index + 2, name)
        else:
            index += 1
    if macro is None:
        raise CheckError(f'{path} has no macro {name}')
    return macro


def read_macro_body(words, index, name):
    macro = {'class': None, 'size': None, 'pins': {}, 'obs': {}}
    while index < len(words):
        word = words[index]
        if word == 'END' and index + 1 < len(words) and words[index + 1] == name:
            return macro, index + 2
        if word == 'PIN':
            pin = words[index + 1]
            macro['pins'][pin], index = read_pin(words, index + 2, pin)
        elif word == 'OBS':
            shapes, index = read_shapes(words, index + 1, 'END')
            for layer, rects in shapes.items():
                macro['obs'].setdefault(layer, []).extend(rects)
        else:
            parts, index = statement(words, index)
            if parts[0] == 'CLASS':
                macro['class'] = parts[1]
            elif parts[0] == 'SIZE':
                macro['size'] = (float(parts[1]), float(parts[3]))
    raise CheckError(f'macro {name} has no END')


def read_pin(words, index, name):
    pin = {'direction': None, 'use': 'SIGNAL', 'ports': []}
    while index < len(words):
        word = words[index]
        if word == 'END' and index + 1 < len(words) and words[index + 1] == name:
            return pin, index + 2
        if word == 'PORT':
            shapes, index = read_shapes(words, index + 1, 'END')
            pin['ports'].append(shapes)
            continue
        parts, index = statement(words, index)
        if parts[0] == 'DIRECTION':
            pin['direction'] = parts[1]
        elif parts[0] == 'USE':
            pin['use'] = parts[1]
    raise CheckError(f'pin {name} has no END')


def die_size(path):
    try:
        text = open(path).read(1 << 20)
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error}')
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    area = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, re.M)
    if not units or not area:
        raise CheckError(f'{path} has no UNITS or rectangular DIEAREA')
    x1, y1, x2, y2 = (int(value) / int(units.group(1)) for value in area.groups())
    return x2 - x1, y2 - y1


def netlist_ports(path, module):
    """Port bits of a module, from its input and output declarations."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error}')
    start = re.search(rf'^module {re.escape(module)}\b', text, re.M)
    if not start:
        raise CheckError(f'{path} has no module {module}')
    body = text[start.end():text.index('endmodule', start.end())]
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;', body, re.M):
        name = name.lstrip('\\')
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f'{name}[{bit}]'] = direction.upper()
        else:
            ports[name] = direction.upper()
    if not ports:
        raise CheckError(f'module {module} in {path} declares no port')
    return ports


def on_edge(rect, width, height):
    x1, y1, x2, y2 = rect
    inside = x1 >= -EDGE_TOLERANCE_UM and y1 >= -EDGE_TOLERANCE_UM and \
        x2 <= width + EDGE_TOLERANCE_UM and y2 <= height + EDGE_TOLERANCE_UM
    if not inside:
        return None
    for edge, touches in (('west', x1 <= EDGE_TOLERANCE_UM), ('east', x2 >= width - EDGE_TOLERANCE_UM),
                          ('south', y1 <= EDGE_TOLERANCE_UM), ('north', y2 >= height - EDGE_TOLERANCE_UM)):
        if touches:
            return edge
    return None


def check(arguments):
    macro = read_macro(arguments.lef, arguments.macro)
    faults = []
    notes = []

    if macro['class'] != 'BLOCK':
        faults.append(f'class is {macro["class"]}, not BLOCK')
    if macro['size'] is None:
        raise CheckError(f'{arguments.macro} has no SIZE')
    width, height = macro['size']
    if arguments.def_file:
        die = die_size(arguments.def_file)
        if abs(die[0] - width) > EDGE_TOLERANCE_UM or abs(die[1] - height) > EDGE_TOLERANCE_UM:
            faults.append(f'size {width} x {height} um, the die is {die[0]} x {die[1]} um')
    notes.append(f'size {width} x {height} um')

    # Signal pins, each with a shape on an edge
    placed = {}
    for name, pin in sorted(macro['pins'].items()):
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        if pin['direction'] is None:
            faults.append(f'pin {name} has no direction')
        shapes = [(layer, rect) for port in pin['ports'] for layer, rects in port.items() for rect in rects]
        if not shapes:
            faults.append(f'pin {name} has no shape')
            continue
        edges = [(on_edge(rect, width, height), layer) for layer, rect in shapes]
        edges = [item for item in edges if item[0]]
        if not edges:
            faults.append(f'pin {name} has no shape on an edge of the outline')
            continue
        key = edges[0]
        placed[key] = placed.get(key, 0) + 1
    for (edge, layer), count in sorted(placed.items()):
        notes.append(f'{count} signal pins on the {edge} edge, {layer}')

    # Supplies
    for name, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        pin = macro['pins'].get(name)
        if pin is None:
            faults.append(f'no supply pin {name}')
            continue
        if pin['use'] != use:
            faults.append(f'pin {name} has USE {pin["use"]}, not {use}')
        layers = {layer: len(rects) for port in pin['ports'] for layer, rects in port.items()}
        wrong = sorted(layer for layer in layers if layer != arguments.supply_layer)
        if not layers.get(arguments.supply_layer):
            faults.append(f'supply pin {name} has no shape on {arguments.supply_layer}')
        if wrong:
            faults.append(f'supply pin {name} has shapes on {", ".join(wrong)}')
        notes.append(f'supply {name}: ' + ', '.join(f'{count} shapes on {layer}' for layer, count in layers.items()))

    # Obstructions
    if not macro['obs']:
        faults.append('no obstruction')
    else:
        notes.append('obstructions on ' + ', '.join(macro['obs']))

    # Pins against the level's netlist
    if arguments.netlist:
        ports = netlist_ports(arguments.netlist, arguments.macro)
        signals = {name: pin['direction'] for name, pin in macro['pins'].items()
                   if pin['use'] not in ('POWER', 'GROUND')}
        missing = sorted(set(ports) - set(signals))
        extra = sorted(set(signals) - set(ports))
        turned = sorted(name for name in set(ports) & set(signals) if ports[name] != signals[name])
        for label, names in (('ports missing from the view', missing), ('pins the netlist lacks', extra),
                             ('pins with another direction', turned)):
            if names:
                faults.append(f'{len(names)} {label}: {", ".join(names[:5])}')
        notes.append(f'{len(signals)} signal pins, {len(ports)} ports in {arguments.netlist}')
    return notes, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef')
    parser.add_argument('--macro', required=True)
    parser.add_argument('--supply-layer', required=True)
    parser.add_argument('--def', dest='def_file', help="the level's DEF, whose die the view must match")
    parser.add_argument('--netlist', help="the level's netlist, whose ports the view must have")
    arguments = parser.parse_args()
    try:
        notes, faults = check(arguments)
    except (CheckError, ValueError, IndexError) as error:
        print(f'lef view {arguments.macro}: FAIL: {error}')
        return 1
    for note in notes:
        print(f'lef view {arguments.macro}: {note}')
    for fault in faults:
        print(f'FAIL: {fault}')
    print(f'lef view {arguments.macro}: {"FAIL" if faults else "PASS"} ({arguments.lef})')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
