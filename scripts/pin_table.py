#!/usr/bin/env python3
# =============================================================================
# pin_table.py  Pin tables by edge and offset from a LEF
# =============================================================================
import argparse
import re
import sys
from collections import defaultdict

MARKERS = '.. pin table %s begin', '.. pin table %s end'


class LefError(Exception):
    pass


def read_macro(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        print('PIN TABLE ERROR: %s' % error, file=sys.stderr)
        sys.exit(2)
    macro = re.search(r'^MACRO %s\s*$(.*?)^END %s\s*$' % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not macro:
        raise LefError('%s has no MACRO %s' % (path, name))
    body = macro.group(1)
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', body, re.M)
    if not size:
        raise LefError('MACRO %s has no SIZE' % name)
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for pin, block in re.findall(r'^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$', body, re.S | re.M):
        use = re.search(r'USE (\w+)', block)
        direction = re.search(r'DIRECTION (\w+)', block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                if layer is None or len(words) < 5:
                    raise LefError('pin %s: a RECT without a layer or with too few values' % pin)
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            raise LefError('pin %s has no shape' % pin)
        pins.append({'name': pin, 'use': use.group(1) if use else 'SIGNAL',
                     'direction': direction.group(1) if direction else '', 'shapes': shapes})
    if not pins:
        raise LefError('MACRO %s has no pins' % name)
    return width, height, pins


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 == 0:
        return 'west', (y0 + y1) / 2
    if x1 == width:
        return 'east', (y0 + y1) / 2
    if y0 == 0:
        return 'south', (x0 + x1) / 2
    if y1 == height:
        return 'north', (x0 + x1) / 2
    raise LefError('shape %s is on no edge' % (shape,))


def signal_rows(width, height, pins):
    groups = defaultdict(list)
    for pin in pins:
        if pin['use'] != 'SIGNAL':
            continue
        if len(pin['shapes']) != 1:
            raise LefError('signal pin %s has %d shapes' % (pin['name'], len(pin['shapes'])))
        match = re.fullmatch(r'(.+)\[(\d+)\]', pin['name'])
        base, index = (match.group(1), int(match.group(2))) if match else (pin['name'], None)
        edge, offset = edge_of(pin['shapes'][0], width, height)
        groups[base].append((index, edge, pin['shapes'][0][0], pin['direction'].lower(), offset))

    rows = []
    for base, bits in groups.items():
        edges = {bit[1] for bit in bits}
        layers = {bit[2] for bit in bits}
        directions = {bit[3] for bit in bits}
        if len(edges) != 1 or len(layers) != 1 or len(directions) != 1:
            raise LefError('bus %s spans edges %s, layers %s or directions %s' % (base, edges, layers, directions))
        indices = sorted(bit[0] for bit in bits if bit[0] is not None)
        label = base if not indices else '%s[%d:%d]' % (base, indices[-1], indices[0])
        offsets = [bit[4] for bit in bits]
        rows.append((edges.pop(), min(offsets), label, directions.pop(), layers.pop(), len(bits), max(offsets)))
    order = {'west': 0, 'south': 1, 'east': 2, 'north': 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    return [[label, direction, edge, layer, str(count), '%.3f' % low, '%.3f' % high if count > 1 else '']
            for edge, low, label, direction, layer, count, high in rows]


def supply_rows(width, height, pins):
    rows = []
    for pin in pins:
        if pin['use'] not in ('POWER', 'GROUND'):
            continue
        straps = defaultdict(list)
        for layer, x0, y0, x1, y1 in pin['shapes']:
            straps[(layer, 'x', x0, x1) if x1 - x0 < y1 - y0 else (layer, 'y', y0, y1)].append((x0, y0, x1, y1))
        long_straps = defaultdict(list)
        for (layer, axis, low, high), shapes in straps.items():
            span = max(s[3] for s in shapes) - min(s[1] for s in shapes) if axis == 'x' else \
                max(s[2] for s in shapes) - min(s[0] for s in shapes)
            if span >= 0.99 * (height if axis == 'x' else width):
                long_straps[(layer, axis)].append((low, high))
        if not long_straps:
            raise LefError('supply %s has no strap across the macro' % pin['name'])
        for (layer, axis), spans in sorted(long_straps.items()):
            centres = sorted((low + high) / 2 for low, high in spans)
            widths = {round(high - low, 3) for low, high in spans}
            pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            rows.append([pin['name'], layer, 'vertical' if axis == 'x' else 'horizontal', str(len(centres)),
                         '/'.join('%.3f' % value for value in sorted(widths)),
                         '/'.join('%.3f' % value for value in sorted(pitches)) or '-',
                         '%.3f' % centres[0], '%.3f' % centres[-1]])
    if not rows:
        raise LefError('the macro has no supply pin')
    return rows


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    line = lambda cells: '  '.join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return '\n'.join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description='Pin tables of a macro from its LEF, in RST')
    parser.add_argument('lef')
    parser.add_argument('--macro', default='monal_fst')
    parser.add_argument('--into', help='replace the text between the pin table markers of this RST file')
    args = parser.parse_args()

    try:
        width, height, pins = read_macro(args.lef, args.macro)
        signals = signal_rows(width, height, pins)
        supplies = supply_rows(width, height, pins)
    except LefError as error:
        print('PIN TABLE ERROR: %s' % error, file=sys.stderr)
        return 1

    tables = {
        'signals': rst_table(['Port', 'Dir', 'Edge', 'Layer', 'Pins', 'From (um)', 'To (um)'], signals),
        'supplies': rst_table(['Net', 'Layer', 'Direction', 'Straps', 'Width (um)', 'Pitch (um)', 'First (um)',
                               'Last (um)'], supplies),
    }
    if not args.into:
        print('\n\n'.join(tables.values()))
        return 0

    document = open(args.into).read()
    for kind, table in tables.items():
        begin, end = (marker % kind for marker in MARKERS)
        pattern = re.compile(r'(^%s\n)(.*?)(^%s\n)' % (re.escape(begin), re.escape(end)), re.S | re.M)
        if len(pattern.findall(document)) != 1:
            print('PIN TABLE ERROR: %s needs exactly one pair of lines "%s" and "%s"' % (args.into, begin, end),
                  file=sys.stderr)
            return 1
        document = pattern.sub(lambda match: match.group(1) + '\n' + table + '\n\n' + match.group(3), document)
    open(args.into, 'w').write(document)
    print('pin tables of %s written into %s: %d signal rows, %d supply rows' % (
        args.macro, args.into, len(signals), len(supplies)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
