import argparse
import bisect
import re
import sys

from merge_views import Group, parse

VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);\s*$')


def numbers(text):
    return [float(value) for value in text.replace(' ', '').split(',')]


def at(loads, delays, load):
    position = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    low, high = loads[position - 1], loads[position]
    return delays[position - 1] + (delays[position] - delays[position - 1]) * (load - low) / (high - low)


def shift_table(table, earliest, load):
    index = next(INDEX.match(item).group(1) for item in table.items if isinstance(item, str) and INDEX.match(item))
    position, match = next((position, VALUES.match(item)) for position, item in enumerate(table.items)
                           if isinstance(item, str) and VALUES.match(item))
    loads, delays = numbers(index), numbers(match.group(2))
    offset = earliest - at(loads, delays, load)
    if offset > 0:
        return 0
    table.items[position] = '{}values("{}");'.format(match.group(1), ','.join(f'{delay + offset:.5f}' for delay in delays))
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', required=True)
    parser.add_argument('--earliest', required=True, help='lines of output pin and earliest arrival in ps')
    parser.add_argument('--load', type=float, required=True, help='the output load of those arrivals in fF')
    parser.add_argument('--library', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    earliest = {}
    with open(args.earliest) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f'{args.earliest}: unparsed line: {line.strip()}')
            earliest[fields[0]] = float(fields[1])

    root = parse(args.lib)
    library, = root.groups('library')
    cell, = library.groups('cell')
    pins = {pin.name: pin for pin in cell.groups('pin')}
    for bus in cell.groups('bus'):
        pins.update({pin.name: pin for pin in bus.groups('pin')})

    # output arcs moved down to each output's earliest arrival
    shifted = 0
    for name, arrival in earliest.items():
        if name not in pins:
            sys.exit(f'{args.lib}: no pin {name}')
        for timing in pins[name].groups('timing'):
            if not any(re.match(r'^\s*timing_type\s*:\s*(rising|falling)_edge\s*;', item)
                       for item in timing.items if isinstance(item, str)):
                continue
            for table in timing.groups('cell_rise') + timing.groups('cell_fall'):
                shifted += shift_table(table, arrival, args.load)

    library.header = re.sub(r'\(.*\)', f'({args.library})', library.header, count=1)
    with open(args.out, 'w') as handle:
        for item in root.items:
            handle.write('\n'.join(item.lines() if isinstance(item, Group) else [item]) + '\n')
    print(f'{shifted} delay tables of {len(earliest)} outputs moved to their earliest arrival in {args.out}')


if __name__ == '__main__':
    main()
