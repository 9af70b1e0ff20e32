#!/usr/bin/env python3
"""Chain lengths for the scan shift testbench"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--chains', required=True, help='chains.tsv of the scan stage')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    # Read the stitch order
    chains = {}
    listed = set()
    with open(arguments.chains) as listing:
        header = next(listing).split()
        if header != ['chain', 'position', 'flop', 'clock', 'complemented']:
            print(f'scan chains: FAIL, {arguments.chains} has the header {header}')
            return 1
        for number, line in enumerate(listing, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5:
                print(f'scan chains: FAIL, line {number} of {arguments.chains} is not read')
                return 1
            chain, position, flop, clock = int(fields[0]), int(fields[1]), fields[2].replace('\\', ''), fields[3]
            flops = chains.setdefault(chain, {'clock': clock, 'flops': []})
            if position != len(flops['flops']) or clock != flops['clock']:
                print(f'scan chains: FAIL, line {number} breaks the order or clock of chain {chain}')
                return 1
            flops['flops'].append(flop)
            listed.add(flop)

    # Hold the listing to the scan flops of the netlist
    scan_flop = re.compile(r'^\s*SDF[A-Za-z0-9_]+\s+\\?(\S+)\s*\(')
    in_netlist = set()
    with open(arguments.netlist) as netlist:
        for line in netlist:
            match = scan_flop.match(line)
            if match:
                in_netlist.add(match.group(1))
    missing = listed - in_netlist
    unlisted = in_netlist - listed
    if missing or unlisted:
        print(f'scan chains: FAIL, {len(missing)} listed flops are not scan flops of the netlist '
              f'and {len(unlisted)} scan flops are not listed')
        for name in sorted(missing)[:3] + sorted(unlisted)[:3]:
            print(f'scan chains:   {name}')
        return 1
    if sorted(chains) != list(range(len(chains))):
        print(f'scan chains: FAIL, the chains are numbered {sorted(chains)}')
        return 1

    # Write one line per chain
    with open(arguments.out, 'w') as out:
        for chain in sorted(chains):
            out.write(f'{chain} {len(chains[chain]["flops"])} {chains[chain]["clock"]}\n')
    lengths = [len(chains[chain]['flops']) for chain in chains]
    print(f'scan chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, '
          f'{len(listed)} flops, all of them scan flops of {arguments.netlist}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
