import argparse
import re
import sys

OPEN = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{\s*$')
CLOSE = re.compile(r'^\s*\}\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;\s*$')


class Group:
    def __init__(self, kind, name, header):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.header = header
        self.items = []
        self.footer = None

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind == kind]

    def related_pin(self):
        for item in self.items:
            if isinstance(item, str):
                match = RELATED.match(item)
                if match:
                    return match.group(1)
        return None

    def lines(self):
        yield self.header
        for item in self.items:
            if isinstance(item, Group):
                yield from item.lines()
            else:
                yield item
        yield self.footer


def parse(path):
    with open(path) as handle:
        text = handle.read().split('\n')
    root = Group('root', '', None)
    stack = [root]
    for number, line in enumerate(text, 1):
        match = OPEN.match(line)
        if match:
            group = Group(match.group(1), match.group(2), line)
            stack[-1].items.append(group)
            stack.append(group)
        elif CLOSE.match(line) and len(stack) > 1:
            stack.pop().footer = line
        elif '{' in line or '}' in line:
            sys.exit(f'{path}:{number}: unparsed line: {line.strip()}')
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        sys.exit(f'{path}: unbalanced groups')
    return root


def pins(cell):
    found = {}
    for pin in cell.groups('pin'):
        found[pin.name] = pin
    for bus in cell.groups('bus'):
        for pin in bus.groups('pin'):
            found[pin.name] = pin
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--func', required=True)
    parser.add_argument('--shift', required=True)
    parser.add_argument('--clock', required=True, help='the clock pin that every shift arc starts from')
    parser.add_argument('--library', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    func = parse(args.func)
    shift = parse(args.shift)
    func_library, = func.groups('library')
    shift_library, = shift.groups('library')
    func_cell, = func_library.groups('cell')
    shift_cell, = shift_library.groups('cell')
    func_pins = pins(func_cell)
    shift_pins = pins(shift_cell)
    if set(func_pins) != set(shift_pins):
        sys.exit(f'the views differ in their pins: {sorted(set(func_pins) ^ set(shift_pins))[:10]}')

    # templates
    func_templates = {group.name: list(group.lines()) for group in func_library.groups('lu_table_template')}
    for group in shift_library.groups('lu_table_template'):
        if group.name in func_templates and func_templates[group.name] != list(group.lines()):
            sys.exit(f'template {group.name} differs between the views')

    # shift arcs beside the functional ones
    added = 0
    for name, pin in shift_pins.items():
        target = func_pins[name]
        if any(group.related_pin() == args.clock for group in target.groups('timing')):
            sys.exit(f'{args.func}: pin {name} already has arcs from {args.clock}')
        for group in pin.groups('timing'):
            if group.related_pin() not in (args.clock, None):
                sys.exit(f'{args.shift}: pin {name} has an arc from {group.related_pin()}')
            target.items.append(group)
            added += 1
        if name == args.clock:
            if not any(re.match(r'^\s*clock\s*:\s*true\s*;', item) for item in target.items if isinstance(item, str)):
                position = next(index for index, item in enumerate(target.items)
                                if isinstance(item, str) and 'direction' in item)
                target.items.insert(position + 1, '      clock : true;')

    func_library.header = re.sub(r'\(.*\)', f'({args.library})', func_library.header, count=1)
    with open(args.out, 'w') as handle:
        for item in func.items:
            handle.write('\n'.join(item.lines() if isinstance(item, Group) else [item]) + '\n')
    print(f'{added} shift arcs from {args.clock} joined to {len(func_pins)} pins of {args.func}')


if __name__ == '__main__':
    main()
