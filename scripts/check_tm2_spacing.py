#!/usr/bin/env python3
"""Spacing of wide TopMetal2 lines in a DEF, as the kit's rule TM2.bR asks."""

import argparse
import bisect
import re
import sys

LAYER = 'TopMetal2'
MIN_SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
ORIENTATIONS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')


class CheckError(Exception):
    pass


def orient_point(x, y, orient, width=0, height=0):
    """A point of a shape in a frame of the given size, turned and mirrored as
    DEF places it; the frame's lower left corner stays at the origin."""
    return {
        'N': (x, y), 'S': (width - x, height - y), 'E': (y, width - x), 'W': (height - y, x),
        'FN': (width - x, y), 'FS': (x, height - y), 'FE': (y, x), 'FW': (height - y, width - x),
    }[orient]


def orient_rect(rect, orient, width=0, height=0):
    x1, y1 = orient_point(rect[0], rect[1], orient, width, height)
    x2, y2 = orient_point(rect[2], rect[3], orient, width, height)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# LEF: routing widths, fixed vias and macros' TopMetal2 shapes, in microns

def read_lef(paths):
    widths = {}
    vias = {}
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f'cannot read LEF {path}: {error}')
        block = None
        name = None
        layer = None
        size = None
        for number, raw in enumerate(lines, 1):
            line = raw.split('#')[0].strip()
            if not line:
                continue
            words = line.replace(';', ' ; ').split()
            key = words[0].upper()
            if block is None:
                if key in ('LAYER', 'VIA', 'MACRO', 'VIARULE', 'SITE', 'NONDEFAULTRULE', 'SPACING',
                           'PROPERTYDEFINITIONS', 'UNITS'):
                    block, name, layer, size = key, words[1] if len(words) > 1 else '', None, None
                    if key == 'VIA':
                        vias[name] = []
                    elif key == 'MACRO':
                        macros[name] = {'size': None, 'rects': []}
                    if key in ('SPACING', 'PROPERTYDEFINITIONS', 'UNITS'):
                        name = key
                continue
            if key == 'END' and len(words) > 1 and words[1] == name:
                block = None
                continue
            if key == 'END' and block in ('SPACING', 'PROPERTYDEFINITIONS', 'UNITS') and len(words) > 1 \
                    and words[1].upper() == block:
                block = None
                continue
            if block == 'LAYER' and key == 'WIDTH':
                widths[name] = float(words[1])
            elif block in ('VIA', 'MACRO'):
                if key == 'SIZE' and block == 'MACRO':
                    macros[name]['size'] = (float(words[1]), float(words[3]))
                elif key == 'LAYER':
                    layer = words[1]
                elif key in ('PIN', 'OBS', 'PORT'):
                    layer = None
                elif key == 'RECT' and layer == LAYER:
                    values = words[3:] if len(words) > 2 and words[1].upper() == 'MASK' else words[1:]
                    numbers = [float(word) for word in values if re.match(r'^-?[\d.]+(e-?\d+)?$', word)]
                    if len(numbers) != 4:
                        raise CheckError(f'{path}:{number}: RECT not read: {line}')
                    rect = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                            max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                    (vias[name] if block == 'VIA' else macros[name]['rects']).append(rect)
                elif key in ('POLYGON', 'PATH') and layer == LAYER:
                    raise CheckError(f'{path}:{number}: {key} on {LAYER} not read')
    return widths, vias, macros


# DEF

def statements(tokens):
    """Statements of a DEF, each a token list; END lines stand alone."""
    current = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if not current and token == 'END':
            yield ['END', tokens[index + 1]]
            index += 2
            continue
        if token == ';':
            yield current
            current = []
        else:
            current.append(token)
        index += 1
    if current:
        yield current


class Def:
    def __init__(self, path, lef_widths, lef_vias, macros):
        self.path = path
        self.units = None
        self.lef_widths = lef_widths
        self.vias = {}
        self.lef_vias = lef_vias
        self.macros = macros
        self.rules = {}
        self.rects = []
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f'cannot read DEF {path}: {error}')
        text = re.sub(r'#[^\n]*', '', text)
        tokens = text.replace(';', ' ; ').split()
        section = None
        for statement in statements(tokens):
            if not statement:
                continue
            head = statement[0]
            if head == 'END':
                if statement[1] == section:
                    section = None
                continue
            if section is None:
                if head == 'UNITS':
                    self.units = int(statement[3])
                elif head in ('VIAS', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS', 'NONDEFAULTRULES',
                              'BLOCKAGES', 'REGIONS', 'GROUPS', 'FILLS', 'SLOTS', 'PINPROPERTIES',
                              'PROPERTYDEFINITIONS', 'SCANCHAINS', 'STYLES', 'COMPONENTMASKSHIFT'):
                    section = head
                continue
            if head != '-':
                raise CheckError(f'{path}: statement in {section} not read: {" ".join(statement[:8])}')
            if self.units is None:
                raise CheckError(f'{path}: no UNITS before {section}')
            if section == 'VIAS':
                self.read_via(statement)
            elif section == 'NONDEFAULTRULES':
                self.read_rule(statement)
            elif section == 'COMPONENTS':
                self.read_component(statement)
            elif section == 'PINS':
                self.read_pin(statement)
            elif section in ('SPECIALNETS', 'NETS'):
                self.read_net(statement, special=section == 'SPECIALNETS')
            elif section == 'FILLS' and LAYER in statement:
                raise CheckError(f'{path}: fill on {LAYER} not read')

    def micron(self, value):
        return int(round(float(value) * self.units))

    def add(self, rect, owner):
        if rect[2] > rect[0] and rect[3] > rect[1]:
            self.rects.append((*rect, owner))

    def read_via(self, words):
        name = words[1]
        options = self.options(words[2:])
        rects = []
        if 'VIARULE' in options:
            cut_x, cut_y = map(int, options['CUTSIZE'])
            bottom, _, top = options['LAYERS']
            space_x, space_y = map(int, options['CUTSPACING'])
            enclosure = list(map(int, options['ENCLOSURE']))
            rows, columns = map(int, options.get('ROWCOL', ['1', '1']))
            origin = list(map(int, options.get('ORIGIN', ['0', '0'])))
            offset = list(map(int, options.get('OFFSET', ['0', '0', '0', '0'])))
            if 'PATTERN' in options:
                raise CheckError(f'{self.path}: via {name} has a cut pattern, which is not read')
            array_x = columns * cut_x + (columns - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                if layer != LAYER:
                    continue
                half_x = array_x // 2 + enclose_x
                half_y = array_y // 2 + enclose_y
                center_x = origin[0] + shift_x
                center_y = origin[1] + shift_y
                rects.append((center_x - half_x, center_y - half_y, center_x + half_x, center_y + half_y))
        for index, word in enumerate(words):
            if word == '+' and words[index + 1] == 'POLYGON' and words[index + 2] == LAYER:
                raise CheckError(f'{self.path}: polygon of via {name} on {LAYER} not read')
            if word == '+' and words[index + 1] == 'RECT':
                layer = words[index + 2]
                position = index + 3
                if words[position] == '+' and words[position + 1] == 'MASK':
                    position += 3
                points = self.points(words, position, 2)
                if layer == LAYER:
                    (x1, y1), (x2, y2) = points
                    rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        self.vias[name] = rects

    def options(self, words):
        found = {}
        key = None
        for word in words:
            if word == '+':
                key = None
                continue
            if key is None:
                key = word
                found[key] = []
            else:
                found[key].append(word)
        return found

    def points(self, words, start, count):
        points = []
        index = start
        for _ in range(count):
            if words[index] != '(' or words[index + 3] != ')':
                raise CheckError(f'{self.path}: point not read at {" ".join(words[index:index + 5])}')
            points.append((int(words[index + 1]), int(words[index + 2])))
            index += 4
        return points

    def read_rule(self, words):
        name = words[1]
        for index, word in enumerate(words):
            if word == 'LAYER' and index + 3 < len(words) and words[index + 2] == 'WIDTH':
                self.rules.setdefault(name, {})[words[index + 1]] = int(words[index + 3])

    def via_rects(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef_vias:
            return [tuple(self.micron(value) for value in rect) for rect in self.lef_vias[name]]
        raise CheckError(f'{self.path}: via {name} is defined neither in the DEF nor in the LEFs')

    def place_via(self, name, x, y, orient, owner):
        for rect in self.via_rects(name):
            left, bottom, right, top = orient_rect(rect, orient)
            self.add((left + x, bottom + y, right + x, top + y), owner)

    def read_component(self, words):
        instance, master = words[1], words[2]
        geometry = self.macros.get(master)
        if geometry is None or not geometry['rects']:
            return
        for index, word in enumerate(words):
            if word in ('PLACED', 'FIXED', 'COVER') and words[index - 1] == '+':
                x, y = self.points(words, index + 1, 1)[0]
                orient = words[index + 5]
                if geometry['size'] is None:
                    raise CheckError(f'{self.path}: macro {master} has no SIZE')
                width, height = (self.micron(value) for value in geometry['size'])
                for rect in geometry['rects']:
                    left, bottom, right, top = orient_rect(
                        tuple(self.micron(value) for value in rect), orient, width, height)
                    self.add((left + x, bottom + y, right + x, top + y), f'{instance} ({master})')
                return

    def read_pin(self, words):
        name = words[1]
        shapes = []
        vias = []
        index = 2
        while index < len(words):
            if words[index] != '+':
                index += 1
                continue
            key = words[index + 1]
            if key == 'PORT':
                shapes, vias = [], []
                index += 2
            elif key == 'LAYER':
                layer = words[index + 2]
                position = index + 3
                while words[position] != '(':
                    position += 2
                (x1, y1), (x2, y2) = self.points(words, position, 2)
                if layer == LAYER:
                    shapes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index = position + 8
            elif key == 'POLYGON':
                if words[index + 2] == LAYER:
                    raise CheckError(f'{self.path}: polygon of pin {name} on {LAYER} not read')
                index += 2
            elif key == 'VIA':
                vias.append((words[index + 2], *self.points(words, index + 3, 1)[0]))
                index += 7
            elif key in ('PLACED', 'FIXED', 'COVER'):
                x, y = self.points(words, index + 2, 1)[0]
                orient = words[index + 6]
                for rect in shapes:
                    left, bottom, right, top = orient_rect(rect, orient)
                    self.add((left + x, bottom + y, right + x, top + y), f'pin {name}')
                for via, via_x, via_y in vias:
                    offset_x, offset_y = orient_point(via_x, via_y, orient)
                    self.place_via(via, x + offset_x, y + offset_y, 'N', f'pin {name}')
                index += 7
            else:
                index += 2

    def read_net(self, words, special):
        name = words[1]
        rule = None
        index = 2
        while index < len(words):
            if words[index] == '+' and words[index + 1] == 'NONDEFAULTRULE':
                rule = words[index + 2]
            index += 1
        index = 2
        while index < len(words):
            if words[index] != '+':
                index += 1
                continue
            key = words[index + 1]
            if key in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                index = self.read_wiring(words, index + 2, name, special, rule)
            elif key == 'SHIELD':
                index = self.read_wiring(words, index + 3, name, special, rule)
            elif key == 'RECT' and special:
                layer = words[index + 2]
                position = index + 3
                if words[position] == '+' and words[position + 1] == 'MASK':
                    position += 3
                (x1, y1), (x2, y2) = self.points(words, position, 2)
                if layer == LAYER:
                    self.add((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), f'net {name}')
                index = position + 8
            elif key == 'POLYGON' and special:
                if words[index + 2] == LAYER:
                    raise CheckError(f'{self.path}: polygon of net {name} on {LAYER} not read')
                index += 3
            else:
                index += 2

    def read_wiring(self, words, index, name, special, rule):
        """One wiring statement from its first layer to the next '+' that is
        not one of its own options; returns the index of that '+'."""
        owner = f'net {name}'
        while True:
            layer = words[index]
            index += 1
            if special:
                width = int(words[index])
                index += 1
            elif rule is not None and layer in self.rules.get(rule, {}):
                width = self.rules[rule][layer]
            elif rule is not None and layer == LAYER:
                raise CheckError(f'{self.path}: rule {rule} of net {name} gives no width on {LAYER}')
            else:
                width = self.micron(self.lef_widths.get(layer, 0))
                if layer == LAYER and width == 0:
                    raise CheckError(f'{self.path}: no width of {LAYER} in the LEFs')
            last = None
            while index < len(words):
                word = words[index]
                if word == '+' and words[index + 1] in ('SHAPE', 'STYLE', 'MASK'):
                    index += 3
                elif word in ('TAPER',):
                    index += 1
                elif word in ('TAPERRULE', 'MASK'):
                    index += 2
                elif word == '(':
                    end = words.index(')', index)
                    values = words[index + 1:end]
                    if len(values) not in (2, 3):
                        raise CheckError(f'{self.path}: point of net {name} not read')
                    x = last[0] if values[0] == '*' else int(values[0])
                    y = last[1] if values[1] == '*' else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else (0 if special else width // 2)
                    if last is not None and layer == LAYER:
                        self.add(self.segment(last, (x, y), width, last[2], extension), owner)
                    last = (x, y, extension)
                    index = end + 1
                elif word == 'RECT':
                    (x1, y1), (x2, y2) = [(int(words[index + 2]), int(words[index + 3])),
                                          (int(words[index + 4]), int(words[index + 5]))]
                    if layer == LAYER:
                        self.add((last[0] + min(x1, x2), last[1] + min(y1, y2),
                                  last[0] + max(x1, x2), last[1] + max(y1, y2)), owner)
                    index += 7
                elif word == 'VIRTUAL':
                    x, y = self.points(words, index + 1, 1)[0]
                    last = (x, y, 0)
                    index += 5
                elif word in ('NEW', '+', ';'):
                    break
                else:
                    if last is None:
                        raise CheckError(f'{self.path}: via {word} of net {name} before any point')
                    orient = 'N'
                    index += 1
                    if index < len(words) and words[index] in ORIENTATIONS:
                        orient = words[index]
                        index += 1
                    if index < len(words) and words[index] == 'DO':
                        columns, rows = int(words[index + 1]), int(words[index + 3])
                        step_x, step_y = int(words[index + 5]), int(words[index + 6])
                        index += 7
                    else:
                        columns, rows, step_x, step_y = 1, 1, 0, 0
                    for column in range(columns):
                        for row in range(rows):
                            self.place_via(word, last[0] + column * step_x, last[1] + row * step_y, orient, owner)
            if index < len(words) and words[index] == 'NEW':
                index += 1
                continue
            return index

    @staticmethod
    def segment(start, end, width, start_extension, end_extension):
        half = width // 2
        (x1, y1), (x2, y2) = start[:2], end[:2]
        if y1 == y2:
            low, high = sorted([(x1, start_extension), (x2, end_extension)])
            return (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
        if x1 == x2:
            low, high = sorted([(y1, start_extension), (y2, end_extension)])
            return (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
        raise CheckError(f'diagonal wire from {start[:2]} to {end[:2]} not read')


def free_length(low, high, covers):
    """Length of [low, high] outside the union of the given intervals."""
    pieces = sorted((max(low, start), min(high, stop)) for start, stop in covers if stop > low and start < high)
    free = 0
    position = low
    for start, stop in pieces:
        if start > position:
            free += start - position
        position = max(position, stop)
    return free + max(0, high - position)


def violations(rects, units):
    space = MIN_SPACE_UM * units
    wide = WIDE_UM * units
    run = RUN_UM * units
    found = []
    checked = 0
    for axis in (0, 1):
        other = 1 - axis
        # Faces across the axis: a's high edge, b's low edge
        order = sorted(range(len(rects)), key=lambda index: rects[index][axis])
        starts = [rects[index][axis] for index in order]
        for a in rects:
            first = bisect.bisect_left(starts, a[axis + 2])
            last = bisect.bisect_left(starts, a[axis + 2] + space)
            for position in range(first, last):
                b = rects[order[position]]
                gap = b[axis] - a[axis + 2]
                low = max(a[other], b[other])
                high = min(a[other + 2], b[other + 2])
                if high - low <= run:
                    continue
                if max(a[axis + 2] - a[axis], b[axis + 2] - b[axis]) <= wide:
                    continue
                if gap <= 0:
                    continue
                checked += 1
                covers = [(c[other], c[other + 2]) for c in rects
                          if c[axis] < b[axis] and c[axis + 2] > a[axis + 2]
                          and c[other] < high and c[other + 2] > low]
                facing = free_length(low, high, covers)
                if facing > run:
                    found.append((gap / units, facing / units, a, b))
    return found, checked


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file', metavar='DEF')
    parser.add_argument('--lef', nargs='+', required=True)
    arguments = parser.parse_args()
    try:
        widths, vias, macros = read_lef(arguments.lef)
        layout = Def(arguments.def_file, widths, vias, macros)
        owners = {}
        for *box, owner in layout.rects:
            owners.setdefault(tuple(box), []).append(owner)
        rects = [(*box, ', '.join(dict.fromkeys(names))) for box, names in owners.items()]
        if not rects:
            raise CheckError(f'{arguments.def_file} has no {LAYER} shape')
        found, checked = violations(rects, layout.units)
    except CheckError as error:
        print(f'FAIL: {error}')
        sys.exit(1)
    units = layout.units
    wide = [rect for rect in rects if min(rect[2] - rect[0], rect[3] - rect[1]) > WIDE_UM * units]
    print(f'{arguments.def_file}: {len(rects)} {LAYER} shapes, {len(wide)} of them wider than {WIDE_UM:g} um; '
          f'{checked} pairs with a wide side face each other over more than {RUN_UM:g} um '
          f'and less than {MIN_SPACE_UM:g} um apart')
    for gap, facing, a, b in found:
        print(f'FAIL: {gap:.3f} um between {a[4]} ({a[0] / units:.3f} {a[1] / units:.3f} {a[2] / units:.3f} '
              f'{a[3] / units:.3f}) and {b[4]} ({b[0] / units:.3f} {b[1] / units:.3f} {b[2] / units:.3f} '
              f'{b[3] / units:.3f}), side by side for {facing:.1f} um')
    if found:
        print(f'tm2-spacing: FAIL, {len(found)} pairs closer than {MIN_SPACE_UM:g} um')
        sys.exit(1)
    print(f'tm2-spacing: PASS, no wide {LAYER} line within {MIN_SPACE_UM:g} um of another '
          f'over more than {RUN_UM:g} um')


if __name__ == '__main__':
    main()
