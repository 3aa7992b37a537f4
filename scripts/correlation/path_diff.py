#!/usr/bin/env python3
"""The same ends' worst setup paths in two timing reports, stage by stage.

Reads two reports of report_checks -format full_clock_expanded -fields {slew cap fanout input_pin}
and, for each end found in both, prints every point's delay in each, the difference, the load
capacitance and slew, and the sums by part of the path: launch clock, data path and capture clock,
cells (output pins) and wires (input pins) apart, and the clock uncertainty, clock reconvergence
pessimism and library setup time. Where the two paths run through other pins, the points are set
side by side only as far as their pins agree.
"""

import argparse
import re
import sys

POINT = re.compile(r'^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)')
ADJUSTMENT = re.compile(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock source latency|clock uncertainty|'
                        r'clock reconvergence pessimism|library setup time)\s*$')


def read_paths(path):
    """{end: {'start', 'slack', 'points': [(part, name, cap, slew, delay)]}}, the first path of each end."""
    found, current, start = {}, None, None
    for line in open(path):
        if line.startswith('Startpoint:'):
            start = line.split()[1]
        elif line.startswith('Endpoint:'):
            current = {'start': start, 'points': [], 'part': 'launch clock'}
            end = line.split()[1]
        elif current is None:
            continue
        elif 'data arrival time' in line and current['part'] != 'capture clock':
            current['part'] = 'capture clock'
        elif re.search(r'slack \((MET|VIOLATED)\)', line):
            current['slack'] = float(line.split()[0])
            found.setdefault(end, current)
            current = None
        elif ADJUSTMENT.match(line):
            delay, _, label = ADJUSTMENT.match(line).groups()
            current['points'].append((label, label, None, None, float(delay)))
        elif POINT.match(line) and '(' in line:
            _, cap, slew, delay, _, pin = POINT.match(line).groups()
            if current['part'] == 'launch clock' and pin.startswith(current['start'] + '/') \
                    and pin != current['start'] + '/CLK':
                current['part'] = 'data'
            kind = 'cells' if cap is not None or '/' not in pin else 'wires'
            current['points'].append((f"{current['part']} {kind}", pin, float(cap) if cap else None,
                                      float(slew) if slew else None, float(delay)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('first', help='report A')
    parser.add_argument('second', help='report B')
    args = parser.parse_args()
    first, second = read_paths(args.first), read_paths(args.second)
    common = [end for end in first if end in second]
    if not common:
        print('path_diff: no end in both reports')
        return 2
    for end in common:
        a, b = first[end], second[end]
        print(f"end {end}: slack {a['slack']:+.4f} against {b['slack']:+.4f} ns, "
              f"{(a['slack'] - b['slack']) * 1000:+.1f} ps; start {a['start']} against {b['start']}")
        sums = {}
        for x, y in zip(a['points'], b['points']):
            if x[:2] != y[:2]:
                print(f'  the paths part at {x[1]} against {y[1]}')
                break
            difference = (x[4] - y[4]) * 1000
            sums[x[0]] = sums.get(x[0], 0.0) + difference
            cap = '' if x[2] is None else f'  cap {x[2]:8.3f} {y[2]:8.3f} fF ({(x[2] / y[2] - 1) * 100:+5.1f}%)'
            slew = '' if x[3] is None else f'  slew {x[3]:.4f} {y[3]:.4f}'
            print(f'  {x[0]:20} {x[1]:55.55} {x[4]:8.4f} {y[4]:8.4f} {difference:+6.1f} ps{cap}{slew}')
        print('  delay differences by part (ps): ' + ', '.join(f'{k} {v:+.1f}' for k, v in sums.items()))
    return 0


if __name__ == '__main__':
    sys.exit(main())
