#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r'^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);', re.MULTILINE | re.DOTALL)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)')


def parse_pins(text):
    return {pin: net for pin, net in PIN.findall(text)}


def read_chain_cells(netlist):
    drivers = {}
    flops = {}
    for match in INSTANCE.finditer(netlist):
        cell, name, body = match.groups()
        if cell.startswith('SDFH'):
            pins = parse_pins(body)
            flops[name] = (match, pins)
            drivers[pins['QN']] = (cell, name, pins['SI'])
        elif cell.startswith('BUF'):
            # the tree's dummy loads drive nothing
            pins = parse_pins(body)
            if 'Y' in pins and 'A' in pins:
                drivers[pins['Y']] = (cell, name, pins['A'])
    return drivers, flops


# walk back from scan_out through buffers and scan flops to scan_in
def trace_chain(drivers, chain):
    net = f'scan_out[{chain}]'
    order = []
    seen = set()
    while net != f'scan_in[{chain}]':
        if net not in drivers or net in seen:
            sys.exit(f'scan break: chain {chain} cannot be traced past net {net}')
        seen.add(net)
        cell, name, net = drivers[net]
        if cell.startswith('SDFH'):
            order.append(name)
    order.reverse()
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('chains', type=int, nargs=2)
    args = parser.parse_args()
    if args.chains[0] == args.chains[1]:
        sys.exit('scan break: the two chains must differ')

    with open(args.netlist) as source:
        netlist = source.read()
    drivers, flops = read_chain_cells(netlist)

    # the middle flops of the two chains take each other's scan input
    picked = []
    for chain in args.chains:
        order = trace_chain(drivers, chain)
        stage = len(order) // 2
        name = order[stage]
        picked.append(name)
        print(f'scan break: chain {chain} length {len(order)}, stage {stage} is {name}')
    first, second = picked
    first_match, first_pins = flops[first]
    second_match, second_pins = flops[second]
    replacements = [
        (first_match, first_pins['SI'], second_pins['SI']),
        (second_match, second_pins['SI'], first_pins['SI']),
    ]

    pieces = []
    position = 0
    for match, old, new in sorted(replacements, key=lambda item: item[0].start()):
        text = match.group(0)
        # an escaped name ends at a space
        if new.startswith('\\'):
            new += ' '
        pattern = re.compile(r'\.SI\(\s*' + re.escape(old) + r'\s*\)')
        text, count = pattern.subn(lambda found: f'.SI({new})', text)
        if count != 1:
            sys.exit(f'scan break: SI of {match.group(2)} not found')
        pieces.append(netlist[position:match.start()])
        pieces.append(text)
        position = match.end()
    pieces.append(netlist[position:])

    with open(args.output, 'w') as target:
        target.write(''.join(pieces))
    print(f'scan break: SI of {first} and {second} swapped')


if __name__ == '__main__':
    main()
