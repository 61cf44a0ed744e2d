#!/usr/bin/env python3
# ==============================================================================
# cell_models.py
# Zero-delay Verilator models of kit cells from Liberty
# ==============================================================================

# The kit ships Verilog models of the RVT flavour only, built on UDP tables and
# timing-check wires. These models follow each cell's Liberty function, which
# covers every flavour that the netlists use.

import argparse
import gzip
import re
import sys

# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', re.M)
GROUP_START = re.compile(r'\b(pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'\b([a-z_]+)\s*:\s*"?([^";\n]*)"?\s*;')


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def group_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    position = start
    while depth:
        open_at = text.find('{', position)
        close_at = text.find('}', position)
        if close_at < 0:
            raise ValueError('unbalanced braces')
        if 0 <= open_at < close_at:
            depth += 1
            position = open_at + 1
        else:
            depth -= 1
            position = close_at + 1
    return position


def own_attributes(body):
    """Attributes at the top level of a group body, nested groups left out."""
    flat = []
    position = 0
    while True:
        open_at = body.find('{', position)
        if open_at < 0:
            flat.append(body[position:])
            break
        flat.append(body[position:open_at])
        position = group_end(body, open_at + 1)
    return dict(ATTRIBUTE.findall(''.join(flat)))


def parse_cell(body):
    cell = {'attributes': own_attributes(body), 'pins': {}, 'ff': [], 'latch': []}
    position = 0
    while True:
        match = GROUP_START.search(body, position)
        if not match:
            break
        end = group_end(body, match.end())
        kind, names = match.group(1), match.group(2).replace('"', '')
        inner = body[match.end():end - 1]
        if kind == 'pin':
            cell['pins'][names.strip()] = own_attributes(inner)
        elif kind in ('ff', 'latch'):
            states = [name.strip() for name in names.split(',')]
            cell[kind].append((states, own_attributes(inner)))
        position = end
    return cell


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in CELL_START.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = parse_cell(text[match.end():group_end(text, match.end()) - 1])
    return cells


# ------------------------------------------------------------------------------
# Netlist scan
# ------------------------------------------------------------------------------

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', re.M | re.S)


def used_cells(paths, suffix):
    """Cell names of the kit and whether any instance of each connects a pin."""
    used = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in INSTANCE.finditer(text):
            name = match.group(1)
            if suffix.search(name):
                used[name] = used.get(name, False) or bool(match.group(3).strip())
    return used


# ------------------------------------------------------------------------------
# Model writing
# ------------------------------------------------------------------------------

def expression(function):
    text = function.strip()
    if text in ('0', '1'):
        return "1'b" + text
    return text.replace('!', '~').replace('*', '&').replace('+', '|')


def edge(clock):
    clock = clock.strip()
    if clock.startswith('!'):
        return 'negedge ' + clock[1:].strip()
    return 'posedge ' + clock


def model(name, cell):
    pins = {pin: attributes for pin, attributes in cell['pins'].items()
            if attributes.get('direction') in ('input', 'output')}
    outputs = [pin for pin, attributes in pins.items() if attributes['direction'] == 'output']
    inputs = [pin for pin, attributes in pins.items() if attributes['direction'] == 'input']
    lines = [f'module {name} ({", ".join(outputs + inputs)});']
    if outputs:
        lines.append(f'  output {", ".join(outputs)};')
    if inputs:
        lines.append(f'  input {", ".join(inputs)};')

    gating = cell['attributes'].get('clock_gating_integrated_cell')
    if gating:
        if gating != 'latch_posedge_precontrol':
            raise ValueError(f'{name}: clock gate style {gating} is not modelled')
        role = {key: pin for pin, attributes in pins.items() for key in
                ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin',
                 'clock_gate_out_pin') if attributes.get(key) == 'true'}
        clock, out = role['clock_gate_clock_pin'], role['clock_gate_out_pin']
        enables = [role[key] for key in ('clock_gate_enable_pin', 'clock_gate_test_pin') if key in role]
        lines += ['  reg enable_latched;',
                  '  always_latch begin',
                  f'    if (!{clock}) enable_latched = {" | ".join(enables)};',
                  '  end',
                  f'  assign {out} = {clock} & enable_latched;',
                  'endmodule']
        return '\n'.join(lines)

    for (states, attributes) in cell['ff']:
        if 'clear' in attributes or 'preset' in attributes:
            raise ValueError(f'{name}: asynchronous clear or preset is not modelled')
        state, complement = states
        lines += [f'  reg {state};',
                  f'  wire {complement} = ~{state};',
                  f'  always @({edge(attributes["clocked_on"])}) {state} <= {expression(attributes["next_state"])};']
    for (states, attributes) in cell['latch']:
        if 'clear' in attributes or 'preset' in attributes:
            raise ValueError(f'{name}: asynchronous clear or preset is not modelled')
        state, complement = states
        lines += [f'  reg {state};',
                  f'  wire {complement} = ~{state};',
                  '  always_latch begin',
                  f'    if ({expression(attributes["enable"])}) {state} = {expression(attributes["data_in"])};',
                  '  end']
    for pin in outputs:
        function = pins[pin].get('function')
        if function is None:
            raise ValueError(f'{name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {expression(function)};')
    lines.append('endmodule')
    return '\n'.join(lines)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Verilator models of the kit cells in netlists')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--suffix', default=r'_ASAP7_75t_[A-Z]+$')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    used = used_cells(options.netlist, re.compile(options.suffix))
    cells = read_cells(options.liberty, set(used))
    modules = []
    for name in sorted(used):
        if name in cells:
            modules.append(model(name, cells[name]))
        elif not used[name]:
            # Taps and other physical cells have no Liberty view and no pins
            modules.append(f'module {name} ();\nendmodule')
        else:
            sys.exit(f'cell_models: {name} is used with pins but has no Liberty view')

    with open(options.out, 'w') as handle:
        handle.write('// Generated by scripts/idle_power/cell_models.py from the kit\'s Liberty; do not edit\n')
        handle.write('/* verilator lint_off DECLFILENAME */\n')
        handle.write('/* verilator lint_off UNUSEDSIGNAL */\n\n')
        handle.write('\n\n'.join(modules) + '\n')
    print(f'cell_models: {len(modules)} cells written to {options.out}')


if __name__ == '__main__':
    main()
