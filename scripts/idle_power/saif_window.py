#!/usr/bin/env python3
# ==============================================================================
# saif_window.py
# Activity of a time window from two SAIF dumps
# ==============================================================================

import argparse
import re
import sys

# Both dumps start at time zero in the same simulation and stop at the
# window's start and end. The simulator counts durations from time zero and
# a toggle for every bit that is high when the dump opens, so only the
# difference of the two files describes the window alone.

ENTRY = re.compile(r'^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)(.*)$')
DURATION = re.compile(r'^\(DURATION (\d+)\)$')

# OpenSTA's SAIF reader rejects any other character in a name (a slash, for
# one), so such a name stops the run instead of leaving its pins unannotated
NAME = re.compile(r'^[A-Za-z0-9_$.\[\]\\]+$')


def window(start_path, end_path, out_path, scope):
    duration = None
    entries = 0
    rejected = []
    path = []
    with open(start_path) as start, open(end_path) as end, open(out_path, 'w') as out:
        for number, (early, late) in enumerate(zip(start, end), 1):
            late_entry = ENTRY.match(late)
            if late_entry and scope not in path:
                # Bench variables outside the design differ between the runs
                out.write(late)
                continue
            if late_entry:
                early_entry = ENTRY.match(early)
                if not early_entry or early_entry.group(2) != late_entry.group(2):
                    sys.exit(f'saif_window: line {number} differs in structure between the dumps')
                counts = [int(late_entry.group(i)) - int(early_entry.group(i)) for i in range(3, 9)]
                if min(counts) < 0:
                    sys.exit(f'saif_window: line {number} runs backwards ({late_entry.group(2)})')
                if not NAME.match(late_entry.group(2)):
                    rejected.append(late_entry.group(2))
                    continue
                out.write('{}{} (T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {}){}\n'.format(
                    late_entry.group(1), late_entry.group(2), *counts, late_entry.group(9)))
                entries += 1
                continue
            late_duration = DURATION.match(late.strip())
            if late_duration:
                early_duration = DURATION.match(early.strip())
                if not early_duration:
                    sys.exit(f'saif_window: line {number} differs in structure between the dumps')
                duration = int(late_duration.group(1)) - int(early_duration.group(1))
                out.write(f'(DURATION {duration})\n')
                continue
            if early != late:
                sys.exit(f'saif_window: line {number} differs in structure between the dumps')
            change = late.count('(') - late.count(')')
            if change > 0:
                words = late.split()
                path.append(words[1] if words[0] == '(INSTANCE' and len(words) > 1 else words[0])
            elif change < 0 and path:
                path.pop()
            out.write(late)
        if start.readline() or end.readline():
            sys.exit('saif_window: the dumps differ in length')
    if duration is None or duration <= 0:
        sys.exit('saif_window: no positive duration between the dumps')
    if rejected:
        sys.exit(f'saif_window: {len(rejected)} names the reader cannot take, first {rejected[0]}')
    return duration, entries


def main():
    parser = argparse.ArgumentParser(description='Activity of the window between two SAIF dumps')
    parser.add_argument('start', help='dump that stops at the window start')
    parser.add_argument('end', help='dump that stops at the window end')
    parser.add_argument('out')
    parser.add_argument('--scope', default='dut', help='design instance under the bench')
    options = parser.parse_args()
    duration, entries = window(options.start, options.end, options.out, options.scope)
    print(f'saif_window: {entries} entries over {duration} time units')


if __name__ == '__main__':
    main()
