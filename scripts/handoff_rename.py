#!/usr/bin/env python3
"""Copy of a hand-off view with the product's own cells renamed."""

import argparse
import re
import struct
import sys

CORNERS = ('slow', 'typical', 'fast')
GDS_STRNAME = 0x0606
GDS_SNAME = 0x1206


class RenameError(Exception):
    pass


def mapping(value):
    old, _, new = value.partition('=')
    if not re.fullmatch(r'\w+', old) or not re.fullmatch(r'\w+', new) or old == new:
        raise argparse.ArgumentTypeError(f'{value} is not OLD=NEW with two different cell names')
    return old, new


def name_pattern(names):
    """Whole-word uses of the names. A Liberty library is named after its
    cell and corner (rudp_channel_slow), so that suffix is taken along. A
    name after a slash belongs to a file path, such as an SDC's source."""
    alternatives = '|'.join(re.escape(name) for name in sorted(names, key=len, reverse=True))
    corners = '|'.join(CORNERS)
    return re.compile(rf'(?<![\w/])({alternatives})(?=(?:_(?:{corners}))?(?!\w))'.encode())


def count_names(data, names):
    found = {name: 0 for name in names}
    for match in name_pattern(names).finditer(data):
        found[match.group(1).decode()] += 1
    return found


def rename_text(data, pairs):
    table = {old.encode(): new.encode() for old, new in pairs}
    counts = {old: 0 for old, _ in pairs}

    def replace(match):
        counts[match.group(1).decode()] += 1
        return table[match.group(1)]

    return name_pattern([old for old, _ in pairs]).sub(replace, data), counts


def gds_records(data):
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise RenameError(f'GDS record header cut short at byte {position}')
        length, kind = struct.unpack('>HH', data[position:position + 4])
        if length < 4 or position + length > len(data):
            if length == 0 and not data[position:].strip(b'\0'):
                # Padding after ENDLIB
                yield position, None, data[position:]
                return
            raise RenameError(f'GDS record of {length} bytes at byte {position} does not fit the file')
        yield position, kind, data[position:position + length]
        position += length


def rename_gds(data, pairs):
    """Cell names in the structure and reference records. Every other record
    is copied as it is, so the file differs from its source in names alone."""
    table = dict(pairs)
    counts = {old: 0 for old, _ in pairs}
    out = bytearray()
    for _, kind, record in gds_records(data):
        if kind in (GDS_STRNAME, GDS_SNAME):
            name = record[4:].rstrip(b'\0').decode('ascii', 'replace')
            if name in table:
                counts[name] += 1
                text = table[name].encode()
                if len(text) % 2:
                    text += b'\0'
                record = struct.pack('>HH', len(text) + 4, kind) + text
        out += record
    return bytes(out), counts


def library_as_module(data, pairs):
    """A level's Liberty view names its library after the level and corner
    (rudp_channel_1k_slow). That name is read as the module's
    (rudp_channel_slow), which the renaming then turns back into the
    level's, so the view may carry it."""
    corners = '|'.join(CORNERS)
    for old, new in pairs:
        data = re.sub(rb'(library\s*\(\s*"?)' + re.escape(new.encode()) + rb'(_(?:' + corners.encode() + rb'))\b',
                      rb'\g<1>' + old.encode() + rb'\g<2>', data)
    return data


def rename(data, pairs, gds):
    if not gds:
        data = library_as_module(data, pairs)
    news = [new for _, new in pairs]
    present = {name: number for name, number in count_names(data, news).items() if number}
    if present:
        raise RenameError('the view already names ' + ', '.join(present) + ', so the renaming could not be undone')
    return rename_gds(data, pairs) if gds else rename_text(data, pairs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--map', nargs='+', type=mapping, required=True, metavar='OLD=NEW')
    arguments = parser.parse_args()
    try:
        with open(arguments.source, 'rb') as handle:
            data = handle.read()
        renamed, counts = rename(data, arguments.map, arguments.source.endswith('.gds'))
    except (OSError, RenameError) as error:
        print(f'handoff rename: FAIL: {arguments.source}: {error}')
        return 1
    if not any(counts.values()):
        print(f'handoff rename: FAIL: {arguments.source} names none of {", ".join(old for old, _ in arguments.map)}')
        return 1
    with open(arguments.target, 'wb') as handle:
        handle.write(renamed)
    done = ', '.join(f'{old} to {new} in {counts[old]} places' for old, new in arguments.map if counts[old])
    print(f'handoff rename: {arguments.target} from {arguments.source}, {done}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
