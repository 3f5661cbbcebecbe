#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

from model.walvis.fp32 import SEED

PER_LINE = 8


def main():
    lines = []
    for first in range(0, len(SEED), PER_LINE):
        values = ', '.join("8'd%d" % value for value in SEED[first:first + PER_LINE])
        lines.append('    ' + values)
    print("  localparam logic [7:0] SEED [%d] = '{" % len(SEED))
    print(',\n'.join(lines))
    print('  };')


if __name__ == '__main__':
    main()
