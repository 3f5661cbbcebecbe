#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as patch  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument('--layout', required=True, help='final netlist of the ECO layout')
parser.add_argument('--synth', required=True, help='synthesized netlist of the changed RTL')
parser.add_argument('--registers', required=True, help='register record of that synthesis')
parser.add_argument('--lib', action='append', required=True)
parser.add_argument('--macro', action='append', default=[])
parser.add_argument('--changed', action='append', required=True)
parser.add_argument('--work', required=True)
arguments = parser.parse_args()
sys.setrecursionlimit(20000)

library = patch.read_liberty(arguments.lib)
macros = {entry.split(':')[0]: set(entry.split(':')[1].split(',')) for entry in arguments.macro}
physical = r"^(TAPCELL|DECAP|FILLER)"
layout = patch.Design(arguments.layout, library, macros, physical)
synth = patch.Design(arguments.synth, library, macros, physical)
source = {}
for line in open(arguments.registers):
    fields = line.rstrip('\n').split('\t')
    if len(fields) >= 5 and fields[1] == 'kept':
        source[fields[2]] = fields[0]

# EVERY REGISTER BY SIMULATION
# The layout's registers carry the synthesis's names, the new flops included.
for name in synth.instances:
    if synth.kind(name) == 'flop' and name not in layout.instances:
        patch.fail(f"register {name} is not in the layout")
for name in layout.instances:
    if layout.kind(name) == 'flop' and name not in source:
        patch.fail(f"flop {name} of the layout is not in the register record")
word = patch.source_words(1)
layout_values = patch.simulate(layout, word, lambda name: source[name], {'scan_en': 0})
synth_values = patch.simulate(synth, word, lambda name: source[name], {'scan_en': 0})
differ = [name for name in sorted(synth.instances) if synth.kind(name) == 'flop'
          and layout_values[layout.instances[name][1]['D']] != synth_values[synth.instances[name][1]['D']]]
for name in differ[:10]:
    print(f"eco_verify: {name}/D differs")
if differ:
    patch.fail(f"{len(differ)} registers of the layout compute other data than the synthesis")

# NAMED AND NEW REGISTERS BY PROOF
def key(design):
    return lambda name, pin: ('register', source[name], pin) if design.kind(name) == 'flop' else ('output', name, pin)


names = [name for name in sorted(synth.instances) if synth.kind(name) == 'flop'
         and any(fnmatch.fnmatchcase(source[name], pattern) for pattern in arguments.changed)]
pairs = [(layout.instances[name][1]['D'], synth.instances[name][1]['D']) for name in names]
unproven = patch.prove(layout, key(layout), synth, key(synth), pairs, arguments.work, arguments.lib)
for index in sorted(unproven):
    print(f"eco_verify: {names[index]}/D is not proved equal")
if unproven:
    patch.fail(f"{len(unproven)} of {len(names)} named or new registers are not proved equal")
print(f"eco_verify: {len(differ)} of {sum(1 for n in synth.instances if synth.kind(n) == 'flop')} registers differ "
      f"by simulation, {len(names)} named or new registers proved equal")
