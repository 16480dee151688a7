#!/usr/bin/env python3
"""Count a detailed-routing DRC report's markers by part of the top's floorplan."""
import argparse
import collections
import re
import sys

SLICE_SIZE = (151.956, 130.14)
MARKER = re.compile(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)')


def part(x, y, slices, west_right, east_left):
    width, height = SLICE_SIZE
    for left, bottom in slices:
        if left <= x <= left + width and bottom <= y <= bottom + height:
            return 'slice'
    if x < west_right:
        return 'west region'
    if x > east_left:
        return 'east strip'
    return 'channels'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('--slice', action='append', required=True, help='left,bottom of a slice in um')
    parser.add_argument('--bin', type=float, default=20.0)
    args = parser.parse_args()

    slices = [tuple(float(v) for v in text.split(',')) for text in args.slice]
    west_right = min(left for left, _ in slices)
    east_left = max(left for left, _ in slices) + SLICE_SIZE[0]

    parts = collections.Counter()
    layers = collections.Counter()
    bins = collections.Counter()
    markers = 0
    with open(args.report) as report:
        for line in report:
            if 'bbox' not in line:
                continue
            match = MARKER.search(line)
            if not match:
                sys.exit(f'unparsed marker line: {line.strip()}')
            x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            where = part(x, y, slices, west_right, east_left)
            parts[where] += 1
            layers[(where, match.group(5))] += 1
            bins[(int(x // args.bin) * args.bin, int(y // args.bin) * args.bin)] += 1
            markers += 1
    if markers == 0:
        sys.exit('no markers read')

    print(f'markers {markers}')
    for where, count in parts.most_common():
        print(f'{where:12s} {count:7d}')
    print('part         layer   markers')
    for (where, layer), count in layers.most_common(12):
        print(f'{where:12s} {layer:5s} {count:7d}')
    print(f'densest {args.bin:g} um bins (x y markers)')
    for (x, y), count in bins.most_common(10):
        print(f'{x:6.0f} {y:6.0f} {count:7d}')


if __name__ == '__main__':
    main()
