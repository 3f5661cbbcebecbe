#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument('tree', help='patched copy of the frozen tree, relative to the project root')
parser.add_argument('--out', required=True)
parser.add_argument('--period', action='append', default=[], metavar='PORT=NS',
                    help="a clock's period and target in ns, for a grade at another clock")
parser.add_argument('--plusargs', default='', help='added to every bench run')
parser.add_argument('--sdc', help="the grade's functional SDC, for the flow's entry")
arguments = parser.parse_args()

tree = arguments.tree.rstrip('/')
design = json.load(open(f"{tree}/design.json"))


def moved(path):
    return f"{tree}/{path}"


# RTL, BENCH AND MODEL FROM THE TREE
# The bench runs from the project root, so it is told where the tree's vectors lie.
design['files'] = [moved(path) for path in design['files']]
design['inc'] = [moved(path) for path in design['inc']]
bench = design['bench']
bench['files'] = [moved(path) for path in bench['files']]
bench['inc'] = [moved(path) for path in bench['inc']]
cases = [moved(path) for path in bench['data']]
if len(cases) != 1:
    raise SystemExit(f"eco_design: the bench has {len(cases)} data folders, and +cases names one")
bench['data'] = cases
bench['plusargs'] = [f"{plusargs} +cases={cases[0]}" for plusargs in bench['plusargs']]
design['model'] = moved(design['model'])

# GRADE CLOCKS
for setting in arguments.period:
    port, _, period = setting.partition('=')
    clocks = [clock for clock in design['clocks'] if clock['port'] == port]
    if len(clocks) != 1 or not period:
        raise SystemExit(f"eco_design: {setting} names no clock of the design")
    clocks[0]['period_ns'] = float(period)
    clocks[0]['target_ns'] = float(period)
if arguments.sdc:
    design['flow']['sdc'] = [arguments.sdc]
if arguments.plusargs:
    bench['plusargs'] = [f"{plusargs} {arguments.plusargs}" for plusargs in bench['plusargs']]

with open(arguments.out, 'w') as channel:
    json.dump(design, channel, indent=2)
    channel.write('\n')
