#!/usr/bin/env python3
"""Two SPEF files of one layout, net by net: total, ground and coupling capacitance, resistance.

Capacitance is in fF at each file's own capacitance unit, so two files of one corner compare as
timing reads them. Nets are matched by name; names of nets given after the files are printed in full.
"""

import argparse
import sys

UNITS = {'PF': 1e3, 'FF': 1.0}


def read_spef(path):
    names, nets, unit, net, part, in_map = {}, {}, None, None, None, False
    for line in open(path):
        if line.startswith('*C_UNIT'):
            fields = line.split()
            unit = float(fields[1]) * UNITS[fields[2].upper()]
        elif line.startswith('*NAME_MAP'):
            in_map = True
        elif line.startswith('*D_NET'):
            in_map = False
            if unit is None:
                raise ValueError(f'{path}: no *C_UNIT before the nets')
            _, name, total = line.split()[:3]
            name = names.get(name, name).replace('\\', '')
            net = nets[name] = {'total': float(total) * unit, 'ground': 0.0, 'coupling': 0.0,
                                'grounded caps': 0, 'coupling caps': 0, 'resistance': 0.0, 'resistors': 0}
        elif in_map and line.startswith('*') and len(line.split()) == 2:
            key, value = line.split()
            names[key] = value
        elif line.startswith(('*CAP', '*RES', '*CONN')):
            part = line.strip()[1:]
        elif line.startswith('*END'):
            net = None
        elif net is not None and line[:1].isdigit():
            fields = line.split()
            if part == 'CAP' and len(fields) == 3:
                net['ground'] += float(fields[2]) * unit
                net['grounded caps'] += 1
            elif part == 'CAP' and len(fields) == 4:
                net['coupling'] += float(fields[3]) * unit
                net['coupling caps'] += 1
            elif part == 'RES' and len(fields) == 4:
                net['resistance'] += float(fields[3])
                net['resistors'] += 1
            else:
                raise ValueError(f'{path}: unparsed line in *{part}: {line.strip()}')
    if not nets:
        raise ValueError(f'{path}: no nets')
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('nets', nargs='*')
    args = parser.parse_args()
    a, b = read_spef(args.first), read_spef(args.second)
    common = sorted(set(a) & set(b))
    print(f'nets: {len(a)} and {len(b)}, {len(common)} in both')
    for key in ('total', 'ground', 'coupling', 'resistance'):
        first, second = sum(a[n][key] for n in common), sum(b[n][key] for n in common)
        print(f'{key}: {first:.1f} against {second:.1f} ({(first / second - 1) * 100:+.1f}%)')
    for key in ('grounded caps', 'coupling caps', 'resistors'):
        print(f'{key}: {sum(a[n][key] for n in common)} against {sum(b[n][key] for n in common)}'
              + (' (each coupling capacitor counted in both its nets)' if key == 'coupling caps' else ''))
    ratios = sorted(a[n]['total'] / b[n]['total'] for n in common if b[n]['total'] > 1.0)
    print('total capacitance per net, first over second, on the %d nets above 1 fF: median %+.1f%%, '
          '10th percentile %+.1f%%, 90th %+.1f%%' % (len(ratios), (ratios[len(ratios) // 2] - 1) * 100,
                                                    (ratios[len(ratios) // 10] - 1) * 100,
                                                    (ratios[9 * len(ratios) // 10] - 1) * 100))
    for name in args.nets:
        print(name, a.get(name), b.get(name))
    return 0


if __name__ == '__main__':
    sys.exit(main())
