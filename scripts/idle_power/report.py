#!/usr/bin/env python3
# ==============================================================================
# report.py
# Idle against grinding power, split and verdict
# ==============================================================================

import argparse
import json
import os
import re
import sys

# Every cell pin must carry simulated activity, as signoff asks of its own
# power check, and every driven net extracted parasitics
MIN_ANNOTATED = 0.95
MAX_UNEXTRACTED = 0.01

# Above this slew at a register clock pin the clock trees are missing and the
# internal power is extrapolated from the Liberty tables
MAX_CLOCK_SLEW_PS = 150

GROUPS = ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad')
KINDS = ('internal', 'switching', 'leakage')


def read_power(folder, window):
    path = os.path.join(folder, f'{window}.power.json')
    with open(path) as handle:
        power = json.load(handle)
    figures = {kind: power['Total'][kind] * 1e3 for kind in KINDS}
    figures['total'] = power['Total']['total'] * 1e3
    figures['clock'] = power['Clock']['total'] * 1e3
    for group in GROUPS:
        figures[group] = power[group]['total'] * 1e3
    return figures


def annotated_share(folder, window):
    path = os.path.join(folder, f'{window}.annotation.rpt')
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^(\w+)\s+(\d+)\s*$', line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    pins = sum(counts.values())
    return (counts.get('saif', 0) / pins if pins else 0.0), pins


def unextracted_share(path):
    with open(path) as handle:
        text = handle.read()
    unextracted = re.search(r'Found (\d+) unannotated drivers', text)
    drivers = re.search(r'^drivers (\d+)$', text, re.M)
    if not unextracted or not drivers:
        return None
    return int(unextracted.group(1)) / int(drivers.group(1))


def windows_of(log):
    edges = {}
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6 and fields[0] == 'WINDOW':
                edges[fields[1]] = int(fields[5])
    return edges


def table(columns):
    rows = [('Internal', 'internal'), ('Switching', 'switching'), ('Leakage', 'leakage'),
            ('Clock network', 'clock'), ('Registers', 'Sequential'), ('Other logic', 'Combinational'),
            ('Total', 'total')]
    header = f'  {"mW":<16}' + ''.join(f'{name:>16}' for name, _ in columns)
    lines = [header]
    for label, key in rows:
        lines.append(f'  {label:<16}' + ''.join(f'{figures[key]:>16.3f}' for _, figures in columns))
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='Idle against grinding power')
    parser.add_argument('--power', required=True, help='folder of the power reports')
    parser.add_argument('--limit', type=float, required=True, help='percent')
    parser.add_argument('--log', required=True, help='workload log with the window edges')
    parser.add_argument('--parasitics', help='parasitic annotation report')
    parser.add_argument('--selftest', action='store_true')
    options = parser.parse_args()

    problems = []

    # Windows
    edges = windows_of(options.log)
    for window in ('grind', 'idle'):
        start, end = edges.get(f'{window}_start'), edges.get(f'{window}_end')
        if start is None or end is None:
            problems.append(f'the workload log has no {window} window')
        else:
            print(f'idle_power: {window:<5} window, core_clk edges {start + 1} to {end} ({end - start} cycles)')

    # Coverage
    windows = ['grind', 'idle'] + (['idle_clocks_on'] if options.selftest else [])
    for window in windows:
        share, pins = annotated_share(options.power, window)
        print(f'idle_power: {window} activity on {100 * share:.2f}% of {pins} pins')
        if share < MIN_ANNOTATED:
            problems.append(f'{window} activity covers {100 * share:.2f}% of the pins, '
                            f'under {100 * MIN_ANNOTATED:.0f}%')
    if options.parasitics:
        share = unextracted_share(options.parasitics)
        if share is None:
            problems.append('the parasitic annotation report cannot be read')
        else:
            print(f'idle_power: {100 * share:.3f}% of the driven nets have no parasitics')
            if share > MAX_UNEXTRACTED:
                problems.append(f'{100 * share:.2f}% of the driven nets have no parasitics')

    slew_path = os.path.join(options.power, 'clock_slew.rpt')
    slew_text = ''
    if os.path.exists(slew_path):
        with open(slew_path) as handle:
            slew_text = handle.read()
    propagated = re.search(r'clock_slew_ps (\S+)', slew_text)
    ideal = re.search(r'clock_transition_ps (\S+)', slew_text)
    if propagated:
        slew = float(propagated.group(1))
        print(f'idle_power: worst slew at a register clock pin {slew:.1f} ps')
        if slew > MAX_CLOCK_SLEW_PS:
            problems.append(f'register clock pins see {slew:.0f} ps of slew, above {MAX_CLOCK_SLEW_PS} ps: '
                            'a netlist without clock trees needs --ideal-clocks')
    elif ideal:
        print(f'idle_power: ideal clocks, {float(ideal.group(1)):g} ps at every register clock pin')
    else:
        problems.append('no clock slew report')

    # Power
    grind = read_power(options.power, 'grind')
    idle = read_power(options.power, 'idle')
    columns = [('Grinding', grind), ('Idle', idle)]
    if options.selftest:
        fault = read_power(options.power, 'idle_clocks_on')
        columns.append(('Idle, clocks on', fault))
    print()
    print(table(columns))
    print()

    ratio = 100 * idle['total'] / grind['total']
    print(f'idle_power: idle {idle["total"]:.3f} mW against grinding {grind["total"]:.3f} mW: '
          f'{ratio:.2f}% (limit {options.limit:g}%)')
    if not within(ratio, options.limit):
        problems.append(f'idle power is {ratio:.2f}% of grinding, above {options.limit:g}%')
    for problem in problems:
        print(f'idle_power: {problem}')

    if not options.selftest:
        print('IDLE POWER PASS' if not problems else 'IDLE POWER FAIL')
        return 0 if not problems else 1

    # Planted faults, each of which the limit must catch
    fault_ratio = 100 * fault['total'] / grind['total']
    tiny_limit = 0.01
    faults = [(f'idle with every tile clock running, {fault_ratio:.2f}% against {options.limit:g}%',
               within(fault_ratio, options.limit)),
              (f'limit {tiny_limit:g}%, {ratio:.2f}%', within(ratio, tiny_limit))]
    missed = 0
    for name, passed in faults:
        print(f'idle_power: selftest, {name}: {"MISSED" if passed else "caught"}')
        missed += passed
    broken = [problem for problem in problems if not problem.startswith('idle power is')]
    print('IDLE POWER SELFTEST PASS' if not missed and not broken else 'IDLE POWER SELFTEST FAIL')
    return 0 if not missed and not broken else 1


def within(ratio, limit):
    return ratio <= limit


if __name__ == '__main__':
    sys.exit(main())
