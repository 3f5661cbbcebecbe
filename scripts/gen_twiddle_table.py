#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

from model.walvis.twiddle import QUARTER

PER_LINE = 8


def main():
    lines = []
    for first in range(0, len(QUARTER), PER_LINE):
        values = ', '.join("15'd%d" % value for value in QUARTER[first:first + PER_LINE])
        lines.append('    ' + values)
    print("  localparam logic [14:0] QUARTER [%d] = '{" % len(QUARTER))
    print(',\n'.join(lines))
    print('  };')


if __name__ == '__main__':
    main()
