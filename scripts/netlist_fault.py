#!/usr/bin/env python3
"""Seeded faults in a copy of a flat netlist"""

import argparse
import re
import sys


def instance_block(text, name):
    """Find the connection list of one instance by its netlist name"""
    escaped = re.escape('\\' + name + ' ') if re.search(r'[^A-Za-z0-9_]', name) else re.escape(name) + r'\s'
    match = re.search(r'\b[A-Za-z0-9_]+\s+' + escaped + r'\s*\((.*?)\);', text, re.DOTALL)
    if not match:
        raise LookupError(f'instance {name} is not in the netlist')
    return match


def pin_net(block_text, pin):
    match = re.search(r'\.' + pin + r'\s*\(([^)]*)\)', block_text)
    if not match:
        raise LookupError(f'pin {pin} is not connected')
    return match.group(1).strip()


def set_pin(text, match, pin, net):
    """Reconnect one pin of the instance found by match"""
    start, end = match.span(1)
    block_text = re.sub(r'(\.' + pin + r'\s*\()[^)]*(\))', lambda found: found.group(1) + net + found.group(2),
                        text[start:end], count=1)
    return text[:start] + block_text + text[end:]


def driver_of(text, net):
    """Find the cell whose output Y drives a net"""
    match = re.search(r'\b([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\(([^;]*?)\.Y\(' + re.escape(net) + r'\)', text, re.DOTALL)
    if not match:
        return None
    return match


def drop_inverter(text, arguments):
    """Put a buffer in place of the inverter behind an output port"""
    for bit in range(32):
        port = f'm_axis_tdata[{bit}]'
        driver = driver_of(text, port)
        # Step back over the port buffer and any repair buffers after it
        while driver and driver.group(1).startswith('BUF'):
            driver = driver_of(text, pin_net(driver.group(3), 'A'))
        if driver and driver.group(1).startswith('INV'):
            master = driver.group(1)
            buffer = re.sub(r'^INVx\d+', 'BUFx2', master)
            start, end = driver.span(1)
            return text[:start] + buffer + text[end:], f'put {buffer} in place of {master} {driver.group(2)} before {port}'
    raise LookupError('no inverter drives m_axis_tdata')


def swap_scan(text, arguments):
    """Swap the scan inputs of two flops of one chain"""
    flops = {}
    with open(arguments.chains) as listing:
        next(listing)
        for line in listing:
            chain, position, flop = line.split('\t')[:3]
            if int(chain) == arguments.chain:
                flops[int(position)] = flop.replace('\\', '')
    names = [flops[position] for position in arguments.positions]
    nets = [pin_net(instance_block(text, name).group(1), 'SI') for name in names]
    text = set_pin(text, instance_block(text, names[0]), 'SI', nets[1])
    text = set_pin(text, instance_block(text, names[1]), 'SI', nets[0])
    return text, (f'swapped SI of chain {arguments.chain} positions {arguments.positions[0]} and '
                  f'{arguments.positions[1]} ({names[0]}, {names[1]})')


def shut_gate(text, arguments):
    """Tie one clock gate's enable low"""
    match = instance_block(text, arguments.gate)
    old = pin_net(match.group(1), 'ENA')
    return set_pin(text, match, 'ENA', "1'b0"), f'tied ENA ({old}) of {arguments.gate} low'


def move_revision_bit(text, arguments):
    """Move one revision bit to its other tie, as a metal change would"""
    prefix = f'u_stream_rx.u_revision.g_bit[{arguments.bit}]'
    high = instance_block(text, f'{prefix}.u_high')
    high_net = pin_net(high.group(1), 'H')
    low_net = pin_net(instance_block(text, f'{prefix}.u_low').group(1), 'L')
    text = set_pin(text, high, 'H', low_net)
    text = set_pin(text, instance_block(text, f'{prefix}.u_low'), 'L', high_net)
    return text, f'moved revision bit {arguments.bit} between its ties ({high_net}, {low_net})'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('kind', choices=['drop-inverter', 'swap-scan', 'shut-gate', 'move-revision-bit'])
    parser.add_argument('netlist')
    parser.add_argument('out')
    parser.add_argument('--chains', help='chain listing of the scan stage, for swap-scan')
    parser.add_argument('--chain', type=int, default=5)
    parser.add_argument('--positions', type=int, nargs=2, default=[200, 300])
    parser.add_argument('--gate', default='u_stream_tx.u_gate_output.u_icg')
    parser.add_argument('--bit', type=int, default=3, help='revision bit, for move-revision-bit')
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    action = {'drop-inverter': drop_inverter, 'swap-scan': swap_scan, 'shut-gate': shut_gate,
              'move-revision-bit': move_revision_bit}[arguments.kind]
    try:
        faulty, description = action(text, arguments)
    except (LookupError, KeyError, OSError) as error:
        print(f'netlist fault: FAIL, {error}')
        return 1
    if faulty == text:
        print('netlist fault: FAIL, the copy is unchanged')
        return 1
    with open(arguments.out, 'w') as out:
        out.write(faulty)
    print(f'netlist fault: {description}, in {arguments.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
