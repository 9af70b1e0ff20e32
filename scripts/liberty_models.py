#!/usr/bin/env python3
"""Cell models for netlist simulation, from Liberty functions"""

import argparse
import fnmatch
import gzip
import re
import sys

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
GROUP_START = re.compile(r'^\s*(pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*([a-z_0-9]+)\s*:\s*"?([^";]*)"?\s*;')
OPERAND = re.compile(r'[A-Za-z_][A-Za-z0-9_]*|[01]')


def netlist_cells(paths):
    """Return the module names instantiated in flat netlists"""
    instance = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')
    keywords = {'module', 'input', 'output', 'wire', 'assign', 'inout', 'reg'}
    cells = set()
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = instance.match(line)
                if match and match.group(1) not in keywords:
                    cells.add(match.group(1))
    return cells


def read_cells(path, wanted):
    """Collect pins, flops, latches and state tables of the wanted cells"""
    opener = gzip.open if path.endswith('.gz') else open
    cells = {}
    with opener(path, 'rt') as library:
        lines = iter(library)
        for line in lines:
            match = CELL_START.match(line)
            if not match or match.group(1) not in wanted:
                continue
            cell = {'pins': {}, 'ff': [], 'latch': [], 'statetable': None}
            depth = 1
            group = None
            group_depth = 0
            for line in lines:
                opened = line.count('{')
                closed = line.count('}')
                start = GROUP_START.match(line)
                if start and depth == 1:
                    kind = start.group(1)
                    names = [name.strip().strip('"') for name in start.group(2).split(',')]
                    group = {'kind': kind, 'names': names}
                    group_depth = depth + opened - closed
                    if kind == 'pin':
                        cell['pins'][names[0]] = group
                    elif kind == 'statetable':
                        cell['statetable'] = group
                    else:
                        cell[kind].append(group)
                elif group is not None and depth == group_depth:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        group[attribute.group(1)] = attribute.group(2).strip()
                depth += opened - closed
                if group is not None and depth < group_depth:
                    group = None
                if depth <= 0:
                    break
            cells[match.group(1)] = cell
    return cells


def expression(function, cell_name):
    """Turn a Liberty function into a Verilog expression"""
    if re.search(r"[^A-Za-z0-9_ !*+&|^()]", function):
        raise ValueError(f'{cell_name}: function "{function}" has an operator this script does not read')
    if re.search(r'[A-Za-z0-9_)]\s+[A-Za-z0-9_!(]', function):
        raise ValueError(f'{cell_name}: function "{function}" uses an implicit AND')
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return OPERAND.sub(lambda operand: "1'b" + operand.group(0) if operand.group(0) in '01' else operand.group(0), text)


def clock_gate_model(name, cell):
    """Write a latch-based clock gate from its pin roles"""
    roles = {}
    for pin_name, pin in cell['pins'].items():
        for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'):
            if pin.get(role) == 'true':
                roles[role] = pin_name
    if len(roles) != 4:
        raise ValueError(f'{name}: state table without the four clock gate pins')

    # The state table of every kit clock gate latches ENA | SE while CLK is low
    clock = roles['clock_gate_clock_pin']
    enable = roles['clock_gate_enable_pin']
    test = roles['clock_gate_test_pin']
    out = roles['clock_gate_out_pin']
    return [
        f'module {name} ({clock}, {enable}, {test}, {out});',
        f'  input {clock};',
        f'  input {enable};',
        f'  input {test};',
        f'  output {out};',
        '  reg enable_latched;',
        f'  always @({clock} or {enable} or {test})',
        f'    if (!{clock}) enable_latched = {enable} | {test};',
        f'  assign {out} = {clock} & enable_latched;',
        'endmodule',
    ]


def cell_model(name, cell):
    """Write one cell as a Verilog module"""
    if cell['statetable'] is not None:
        return clock_gate_model(name, cell)
    if cell['latch']:
        raise ValueError(f'{name}: latches are not modelled')

    ports = [pin for pin, group in cell['pins'].items() if group.get('direction') in ('input', 'output')]
    lines = [f'module {name} ({", ".join(ports)});']
    for pin in ports:
        lines.append(f'  {cell["pins"][pin]["direction"]} {pin};')

    # Take each flop's state at its clock edge
    for flop in cell['ff']:
        if 'clear' in flop or 'preset' in flop:
            raise ValueError(f'{name}: flops with a clear or preset are not modelled')
        state, inverse = flop['names'][0], flop['names'][1]
        clock = flop['clocked_on']
        if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', clock):
            edge = f'posedge {clock}'
        elif re.fullmatch(r'!\s*[A-Za-z_][A-Za-z0-9_]*', clock):
            edge = f'negedge {clock[1:].strip()}'
        else:
            raise ValueError(f'{name}: clock "{clock}" is not a pin')
        lines.append(f'  reg {state};')
        if any(re.search(rf'\b{inverse}\b', group.get('function', '')) for group in cell['pins'].values()):
            lines.append(f'  wire {inverse} = ~{state};')
        lines.append(f'  always @({edge}) {state} <= {expression(flop["next_state"], name)};')

    for pin in ports:
        group = cell['pins'][pin]
        if group['direction'] != 'output':
            continue
        if 'function' not in group:
            raise ValueError(f'{name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {expression(group["function"], name)};')
    lines.append('endmodule')
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--skip', action='append', default=[], help='modules modelled elsewhere, as patterns')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    # Find the cells that the netlists use
    wanted = {cell for cell in netlist_cells(arguments.netlist)
              if not any(fnmatch.fnmatch(cell, pattern) for pattern in arguments.skip)}
    print(f'liberty models: {len(wanted)} cell types in {", ".join(arguments.netlist)}')

    # Read them from the libraries
    found = {}
    for path in arguments.liberty:
        for name, cell in read_cells(path, wanted - set(found)).items():
            found[name] = cell
    missing = sorted(wanted - set(found))
    if missing:
        print(f'liberty models: FAIL, no Liberty cell for {" ".join(missing)}')
        return 1

    # Write the models
    lines = ['// Cell models written by scripts/liberty_models.py from the kit Liberty', '',
             '`timescale 1ns/1ps', '']
    try:
        for name in sorted(found):
            lines += cell_model(name, found[name]) + ['']
    except ValueError as error:
        print(f'liberty models: FAIL, {error}')
        return 1
    with open(arguments.out, 'w') as out:
        out.write('\n'.join(lines))
    print(f'liberty models: wrote {len(found)} models to {arguments.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
