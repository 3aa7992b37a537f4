#!/usr/bin/env python3
"""Failing setup ends of a slack table, grouped by register class."""
import argparse
import re
import sys
from collections import defaultdict


def end_class(pin):
    """Register or macro pin with its indices and synthesis suffixes taken off."""
    name, _, term = pin.rpartition('/')
    if not name:
        return pin
    name = re.sub(r'\$_\w+$', '', name)
    name = re.sub(r'\[\d+\]', '[]', name)
    name = re.sub(r'\.g_entry\[\]\.value\[\]$', '.entry', name)
    if term.startswith('A_'):
        term = re.sub(r'\[\d+\]$', '', term)
    return f'{name}/{term}'


def read_slacks(path, side):
    ends = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                sys.exit(f'{path}:{number}: expected side, slack and pin, got {line!r}')
            if fields[0] not in ('max', 'min'):
                sys.exit(f'{path}:{number}: unknown side {fields[0]!r}')
            if fields[0] == side:
                ends.append((float(fields[1]), fields[2]))
    if not ends:
        sys.exit(f'{path}: no {side} ends')
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('slacks', help='side, slack in ns and pin, tab-separated')
    parser.add_argument('--side', default='max', choices=('max', 'min'))
    parser.add_argument('--below', type=float, default=0.0, help='slack under which an end counts (ns)')
    parser.add_argument('--top', type=int, default=25, help='classes listed')
    args = parser.parse_args()

    classes = defaultdict(list)
    for slack, pin in read_slacks(args.slacks, args.side):
        if slack < args.below:
            classes[end_class(pin)].append(slack)
    total = sum(len(slacks) for slacks in classes.values())
    worst = min((min(slacks) for slacks in classes.values()), default=None)
    print(f'ends below {args.below:.3f} ns: {total} in {len(classes)} classes'
          + (f', worst {worst:.3f} ns' if worst is not None else ''))
    print(f'{"ends":>6} {"worst":>8} {"total":>9}  class')
    ranked = sorted(classes.items(), key=lambda item: min(item[1]))
    for name, slacks in ranked[:args.top]:
        print(f'{len(slacks):6d} {min(slacks):8.3f} {sum(slacks):9.3f}  {name}')
    if len(ranked) > args.top:
        rest = ranked[args.top:]
        print(f'{sum(len(s) for _, s in rest):6d} {"":>8} {sum(sum(s) for _, s in rest):9.3f}  {len(rest)} more classes')


if __name__ == '__main__':
    main()
