#!/usr/bin/env python3
# ==============================================================================
# saif_merge.py
# Places tile activity under the top's tile instances
# ==============================================================================

import argparse
import re
import sys

DURATION = re.compile(r'^\(DURATION (\d+)\)$')


def depth_change(line):
    return line.count('(') - line.count(')')


def find_scope(lines, name, path):
    """Index range of the lines inside the named INSTANCE scope."""
    opener = f'(INSTANCE {name}'
    for index, line in enumerate(lines):
        if line.strip() == opener:
            depth = depth_change(line)
            for end in range(index + 1, len(lines)):
                depth += depth_change(lines[end])
                if depth == 0:
                    return index + 1, end
            sys.exit(f'saif_merge: scope {name} of {path} is not closed')
    sys.exit(f'saif_merge: {path} has no scope {name}')


def cell_scopes(lines):
    """The lines of the cell scopes, without the tile's own nets.

    A name in the tile's net list can only match one of its ports, which
    carry no power of their own, and the lists are a third of the file.
    """
    depth = 0
    skipping = False
    for line in lines:
        if depth == 0 and line.strip() == '(NET':
            skipping = True
        if not skipping:
            yield line
        depth += depth_change(line)
        if skipping and depth == 0:
            skipping = False


def duration_of(lines, path):
    for line in lines[:20]:
        match = DURATION.match(line.strip())
        if match:
            return int(match.group(1))
    sys.exit(f'saif_merge: {path} has no duration')


def main():
    parser = argparse.ArgumentParser(description='Place tile activity under the top')
    parser.add_argument('--top', required=True, help='window activity of the top')
    parser.add_argument('--scope', default='dut', help='design scope in every file')
    parser.add_argument('--tile', nargs='+', required=True, metavar='INSTANCE=FILE',
                        help='tile instance and the window activity of its replay')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    with open(options.top) as handle:
        top = handle.read().splitlines(keepends=True)
    duration = duration_of(top, options.top)
    first, last = find_scope(top, options.scope, options.top)

    with open(options.out, 'w') as out:
        out.writelines(top[:last])
        for item in options.tile:
            instance, _, path = item.partition('=')
            with open(path) as handle:
                tile = handle.read().splitlines(keepends=True)
            # The window lengths agree to within one clock edge of rounding
            tile_duration = duration_of(tile, path)
            if abs(tile_duration - duration) > duration // 1000:
                sys.exit(f'saif_merge: {path} lasts {tile_duration}, the top {duration}')
            inner_first, inner_last = find_scope(tile, options.scope, path)
            out.write(f'(INSTANCE {instance}\n')
            out.writelines(cell_scopes(tile[inner_first:inner_last]))
            out.write(')\n')
        out.writelines(top[last:])
    print(f'saif_merge: {len(options.tile)} tiles placed under {options.scope} in {options.out}')


if __name__ == '__main__':
    main()
