#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import random
import subprocess
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY

def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return ('not', primary())
        if token == '(':
            node = expression()
            if take() != ')':
                fail(f"unbalanced function '{text}'")
        elif re.match(r"[A-Za-z_]", token):
            node = ('pin', token)
        elif token in ('0', '1'):
            node = ('constant', int(token))
        else:
            fail(f"unparsed function '{text}'")
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def product():
        node = primary()
        while peek() in ('*', '&') or (peek() is not None and (peek() in ('!', '(') or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == '^':
            take()
            node = ('xor', node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        fail(f"unparsed function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'constant':
        return MASK if tree[1] else 0
    if kind == 'not':
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        with open_text(path) as channel:
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = {'inputs': [], 'outputs': {}, 'kind': 'logic'}
                    cells[match.group(1)] = cell
                    pin = None
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    if match.group(1) == 'input':
                        cell['inputs'].append(pin)
                    else:
                        cell['outputs'].setdefault(pin, None)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None and pin in cell['outputs']:
                    cell['outputs'][pin] = match.group(1)
                if re.match(r"\s*ff\s*\(", line):
                    cell['kind'] = 'flop'
                if re.match(r"\s*latch\s*\(", line):
                    cell['kind'] = 'latch'
                if 'clock_gating_integrated_cell' in line:
                    cell['kind'] = 'gate'
    for name, cell in cells.items():
        if cell['kind'] == 'logic':
            trees = {}
            for pin, function in cell['outputs'].items():
                if function is None:
                    cell['kind'] = 'opaque'
                    break
                trees[pin] = compile_function(function)
            cell['trees'] = trees
    return cells


# NETLIST

def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_netlist(path, library, macros):
    text = open(path).read()
    body = text[text.index(');', text.index('module')) + 2:]
    ports = {'input': set(), 'output': set()}
    instances = {}
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement == 'endmodule':
            continue
        head = statement.split(None, 1)[0]
        if head in ('input', 'output'):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[head].add(f"{match.group(5)}[{bit}]")
            else:
                ports[head].add(match.group(5))
            continue
        if head in ('wire', 'assign', 'module'):
            if head == 'assign':
                fail(f"assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        if master not in library and master not in macros:
            fail(f"{path}: no Liberty cell {master}")
        pins = {}
        for pin, value in re.findall(r"\.([A-Za-z0-9_]+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            value = value.strip()
            if not value:
                continue
            if value.startswith('{'):
                bits = [clean(part) for part in re.findall(r"\\\S+\s|[^,{}\s]+", value[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = clean(value + ' ')
        instances[name] = (master, pins)
    return ports, instances


class Design:
    def __init__(self, path, library, macros, physical):
        self.library = library
        self.macros = macros
        self.ports, all_instances = read_netlist(path, library, macros)
        self.instances = {name: value for name, value in all_instances.items()
                          if not re.match(physical, value[0])}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        if master in self.macros:
            return pin.split('[')[0] in self.macros[master]
        cell = self.library[master]
        return pin in cell['outputs']

    def kind(self, name):
        master = self.instances[name][0]
        if master in self.macros:
            return 'macro'
        return self.library[master]['kind']


# SIGNATURES
# Register states, inputs and macro outputs get random words, shared by name between the two
# netlists. Every other net is simulated from them, with scan_en at 0.

def source_words(seed):
    generator = random.Random(seed)
    cache = {}

    def word(key):
        if key not in cache:
            cache[key] = generator.getrandbits(WIDTH)
        return cache[key]
    return word


def simulate(design, word, register_key, constants):
    values = {}
    for port in sorted(design.ports['input']):
        values[port] = constants[port] if port in constants else word(('port', port))
    pending = defaultdict(int)
    ready = []
    for name, (master, pins) in design.instances.items():
        kind = design.kind(name)
        outputs = [(pin, net) for pin, net in pins.items() if design.is_output(master, pin)]
        if kind == 'flop':
            for pin, net in outputs:
                state = word(('register', register_key(name)))
                values[net] = (~state & MASK) if pin == 'QN' else state
        elif kind in ('macro', 'latch', 'gate', 'opaque'):
            for pin, net in outputs:
                values[net] = word(('output', name, pin))
    for name, (master, pins) in design.instances.items():
        if design.kind(name) != 'logic':
            continue
        missing = sum(1 for pin, net in pins.items() if not design.is_output(master, pin))
        pending[name] = missing
    for name, missing in pending.items():
        if missing == 0:
            master, pins = design.instances[name]
            for output, tree in design.library[master]['trees'].items():
                if output in pins:
                    values[pins[output]] = evaluate(tree, {})
    for net in list(values):
        ready.append(net)
    counted = defaultdict(int)
    while ready:
        net = ready.pop()
        for name, pin in design.loads.get(net, []):
            if design.kind(name) != 'logic':
                continue
            counted[name] += 1
            if counted[name] == pending[name]:
                master, pins = design.instances[name]
                cell = design.library[master]
                inputs = {p: values[n] for p, n in pins.items() if not design.is_output(master, p)}
                for output, tree in cell['trees'].items():
                    if output in pins:
                        values[pins[output]] = evaluate(tree, inputs)
                        ready.append(pins[output])
    for name in pending:
        if counted[name] != pending[name]:
            fail(f"cell {name} was not reached by the simulation (a loop or an undriven input)")
    return values


# PROOF
# Each pair of nets, one from each netlist, is proved equal over the cells of their fan-in cones.
# The cones end at register outputs, inputs and macro outputs, which are named alike on both
# sides. Both cones go into one miter with an output for each pair. The SAT run makes proved
# outputs constant 0, and an output that is left differs or is undecided.

def cone_module(design, module, source_key, nets, keys):
    cells = []
    seen = set()
    inputs = {}
    work = list(nets)
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            if net not in design.ports['input']:
                fail(f"net {net} has no driver")
            inputs[net] = ('port', net)
            continue
        name, pin = driver
        if design.kind(name) != 'logic':
            inputs[net] = source_key(name, pin)
            continue
        cells.append(name)
        master, pins = design.instances[name]
        work += [n for p, n in pins.items() if not design.is_output(master, p)]
    names = {}

    def net_name(net):
        if net not in names:
            names[net] = f"{module[0]}{len(names)}"
        return names[net]

    for key in inputs.values():
        keys.setdefault(key, f"k{len(keys)}")
    body = [f"  assign {net_name(net)} = {keys[key]};" for net, key in inputs.items()]
    outputs = [f"o{index}" for index in range(len(nets))]
    body += [f"  assign o{index} = {net_name(net)};" for index, net in enumerate(nets)]
    for name in cells:
        master, pins = design.instances[name]
        connections = ', '.join(f".{pin}({net_name(net)})" for pin, net in pins.items())
        body.append(f"  {master} u{len(body)} ({connections});")
    return sorted(set(inputs.values()), key=lambda key: keys[key]), outputs, names, body


def prove(old, old_key, new, new_key, pairs, folder, libraries):
    if not pairs:
        return set()
    keys = {}
    old_inputs, outputs, old_names, old_body = cone_module(old, 'released', old_key, [o for o, n in pairs], keys)
    new_inputs, outputs, new_names, new_body = cone_module(new, 'changed', new_key, [n for o, n in pairs], keys)
    inputs = sorted(set(old_inputs) | set(new_inputs), key=lambda key: int(keys[key][1:]))
    input_names = [keys[key] for key in inputs]
    text = []
    for module, names, body in (('released', old_names, old_body), ('changed', new_names, new_body)):
        text.append(f"module {module} ({', '.join(input_names + outputs)});")
        text += [f"  input {name};" for name in input_names]
        text += [f"  output {name};" for name in outputs]
        text += [f"  wire {name};" for name in names.values()]
        text += body + ['endmodule']
    text.append(f"module proof ({', '.join(input_names + [f'd{i}' for i in range(len(pairs))])});")
    text += [f"  input {name};" for name in input_names]
    text += [f"  output d{i};" for i in range(len(pairs))]
    for side in ('released', 'changed'):
        text += [f"  wire {side[0]}{i};" for i in range(len(pairs))]
        connections = [f".{name}({name})" for name in input_names]
        connections += [f".o{i}({side[0]}{i})" for i in range(len(pairs))]
        text.append(f"  {side} u_{side} ({', '.join(connections)});")
    text += [f"  assign d{i} = r{i} ^ c{i};" for i in range(len(pairs))]
    text.append('endmodule')
    with open(f"{folder}/proof.v", 'w') as channel:
        channel.write('\n'.join(text) + '\n')

    script = [f"read_liberty -ignore_miss_func {path}" for path in libraries
              if not any(macro in path for macro in old.macros)]
    script += [f"read_verilog {folder}/proof.v", "hierarchy -check -top proof", "flatten", "techmap",
               "opt_clean", "aigmap", f"write_aiger -map {folder}/proof.map {folder}/proof.aig"]
    with open(f"{folder}/proof.ys", 'w') as channel:
        channel.write('\n'.join(script) + '\n')
    result = subprocess.run(['yosys', '-q', '-s', f"{folder}/proof.ys"], capture_output=True, text=True)
    with open(f"{folder}/proof.log", 'w') as channel:
        channel.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the miter was not written (exit {result.returncode}), see {folder}/proof.log")

    command = f"&r {folder}/proof.aig; &st; &sat -a -z -C 100000; &w {folder}/proved.aig"
    result = subprocess.run(['yosys-abc', '-c', command], capture_output=True, text=True)
    with open(f"{folder}/sat.log", 'w') as channel:
        channel.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the SAT run stopped (exit {result.returncode}), see {folder}/sat.log")
    order = {}
    for line in open(f"{folder}/proof.map"):
        fields = line.split()
        if fields[0] == 'output':
            order[int(fields[1])] = int(fields[3][1:])
    with open(f"{folder}/proved.aig", 'rb') as channel:
        header = channel.readline().split()
        if header[0] != b'aig':
            fail(f"{folder}/proved.aig is not a binary AIGER file")
        latches, count = int(header[3]), int(header[4])
        for index in range(latches):
            channel.readline()
        literals = [int(channel.readline()) for index in range(count)]
    if count != len(pairs) or len(order) != count:
        fail(f"{count} outputs in {folder}/proved.aig for {len(pairs)} pairs")
    return {order[index] for index, literal in enumerate(literals) if literal != 0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--released', required=True, help='final netlist of the released layout')
    parser.add_argument('--released-registers', required=True, help='register record of the released synthesis')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--new-registers', required=True, help='register record of that synthesis')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--macro', action='append', default=[], help='MASTER:OUTPUT_PIN,...')
    parser.add_argument('--hold', action='append', default=[], help='input port held at 0')
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--work', required=True, help='folder for the proofs')
    parser.add_argument('--changed', action='append', required=True, help='RTL register names, * allowed')
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    macros = {}
    for entry in arguments.macro:
        master, outputs = entry.split(':')
        macros[master] = set(outputs.split(','))
    physical = r"^(TAPCELL|DECAP|FILLER)"
    old = Design(arguments.released, library, macros, physical)
    new = Design(arguments.new, library, macros, physical)

    # REGISTER NAMES
    # Both records give each RTL register its instance. The released layout keeps the instance
    # names of its synthesis.
    def record(path):
        by_instance = {}
        for line in open(path):
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) >= 5 and fields[1] == 'kept':
                if (fields[3], fields[4]) != ('QN', 'inverted'):
                    fail(f"{path}: {fields[0]} is held as {fields[3]} {fields[4]}; only QN inverted is handled")
                by_instance[fields[2]] = fields[0]
        if not by_instance:
            fail(f"no kept register in {path}")
        return by_instance
    old_source = record(arguments.released_registers)
    new_source = record(arguments.new_registers)
    for name in old.instances:
        if old.kind(name) == 'flop' and name not in old_source:
            fail(f"released flop {name} is not in the register record")
    old_by_source = {source: name for name, source in old_source.items()}

    word = source_words(1)
    constants = {port: 0 for port in arguments.hold}
    old_values = simulate(old, word, lambda name: old_source[name], constants)
    new_values = simulate(new, word, lambda name: new_source.get(name, name), constants)

    # CHANGED ENDPOINTS
    # The registers that the RTL change names are patched, each only where the proof finds its
    # data pin changed. Every other endpoint is compared by simulation, and a difference there
    # stops the patch.
    def old_key(name, pin):
        return ('register', old_source[name], pin) if old.kind(name) == 'flop' else ('output', name, pin)

    def new_key(name, pin):
        return ('register', new_source[name], pin) if new.kind(name) == 'flop' else ('output', name, pin)

    def named(name):
        return any(fnmatch.fnmatchcase(new_source[name], pattern) for pattern in arguments.changed)

    candidates = []
    added_flops = []
    for name, (master, pins) in new.instances.items():
        kind = new.kind(name)
        if kind == 'flop':
            source = new_source.get(name)
            if source is None:
                fail(f"new flop {name} is not in the register record")
            if source not in old_by_source:
                added_flops.append(name)
                continue
            old_name = old_by_source[source]
            differs = old_values[old.instances[old_name][1]['D']] != new_values[pins['D']]
            if named(name):
                candidates.append((name, 'D', old_name))
            elif differs:
                fail(f"{name}/D changes but its register is not named as changed")
        elif kind in ('gate', 'macro', 'latch'):
            if name not in old.instances:
                fail(f"new {kind} {name} has no released instance; the patch does not add these")
            for pin, net in pins.items():
                if new.is_output(master, pin) or pin in ('CLK', 'clk'):
                    continue
                if old_values[old.instances[name][1][pin]] != new_values[net]:
                    fail(f"{name}/{pin} changes; macro and clock gate pins are not patched")
    for port in new.ports['output']:
        if not port.startswith('scan_out') and old_values[port] != new_values[port]:
            fail(f"output {port} changes function; outputs are not patched")
    new_sources = set(new_source.values())
    for source in old_by_source:
        if source not in new_sources:
            fail(f"released register {source} is gone from the new netlist")
    if not candidates and not added_flops:
        fail("no register matches the names given as changed")
    pairs = [(old.instances[old_name][1][pin], new.instances[name][1][pin]) for name, pin, old_name in candidates]
    differing = prove(old, old_key, new, new_key, pairs, arguments.work, arguments.lib)
    changed = [candidate for index, candidate in enumerate(candidates) if index in differing]
    print(f"eco_patch: {len(candidates)} named registers, {len(changed)} changed, {len(added_flops)} new")

    # CUT POINTS
    # A net of the new cones whose words equal a released net's is a candidate, and only the
    # candidates that the proof accepts are taken from the layout.
    def net_rank(net):
        driver = old.driver.get(net)
        master = old.instances[driver[0]][0] if driver else ''
        buffered = bool(re.match(r"^(BUF|HB)", master))
        return (buffered, len(old.loads.get(net, [])), net)

    clock_nets = set()
    for name, (master, pins) in old.instances.items():
        for pin, net in pins.items():
            if pin in ('CLK', 'clk', 'GCLK'):
                clock_nets.add(net)
    released_by_value = defaultdict(list)
    for net, value in old_values.items():
        if net in clock_nets or net in old.ports['output'] or net in old.ports['input']:
            continue
        released_by_value[value].append(net)
    for value in released_by_value:
        released_by_value[value].sort(key=net_rank)

    cone = set()
    work = [new.instances[name][1][pin] for name, pin, old_name in changed]
    work += [net for name in added_flops for pin, net in new.instances[name][1].items() if pin == 'D']
    while work:
        net = work.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = new.driver.get(net)
        if driver and new.kind(driver[0]) == 'logic':
            master, pins = new.instances[driver[0]]
            work += [n for p, n in pins.items() if not new.is_output(master, p)]
    pairs = []
    for net in sorted(cone):
        if net in new.ports['input'] or not new.driver.get(net) or new.kind(new.driver[net][0]) != 'logic':
            continue
        for candidate in released_by_value.get(new_values[net], [])[:2]:
            pairs.append((candidate, net))
    for net in sorted(cone & new.ports['input']):
        for candidate in released_by_value.get(new_values[net], [])[:1]:
            pairs.append((candidate, net))
    failed = prove(old, old_key, new, new_key, pairs, arguments.work, arguments.lib)
    proven_cut = {}
    for index, (old_net, new_net) in enumerate(pairs):
        if index not in failed and new_net not in proven_cut:
            proven_cut[new_net] = old_net
    print(f"eco_patch: {len(pairs)} candidate cuts, {len(proven_cut)} nets taken from the layout")

    patch = {'nets': [], 'cells': [], 'flops': [], 'reconnect': [], 'remove': []}
    mapped = {}
    counter = {'net': 0, 'cell': 0, 'cut': 0}

    def new_net():
        counter['net'] += 1
        net = f"{arguments.prefix}n{counter['net']}"
        patch['nets'].append(net)
        return net

    def map_net(net):
        if net in mapped:
            return mapped[net]
        if net in proven_cut:
            counter['cut'] += 1
            mapped[net] = proven_cut[net]
            return mapped[net]
        if net in new.ports['input']:
            mapped[net] = net
            return net
        driver = new.driver.get(net)
        if driver is None:
            fail(f"new net {net} has no driver")
        name, pin = driver
        kind = new.kind(name)
        if kind == 'flop':
            source = new_source[name]
            if source in old_by_source:
                old_name = old_by_source[source]
                mapped[net] = old.instances[old_name][1][pin]
            else:
                mapped[net] = flop_output(name, pin)
            return mapped[net]
        if kind in ('macro', 'latch', 'gate', 'opaque'):
            if name not in old.instances:
                fail(f"{kind} {name} of the new netlist has no released instance")
            mapped[net] = old.instances[name][1][pin]
            return mapped[net]
        master, pins = new.instances[name]
        copied = {}
        for cell_pin, cell_net in pins.items():
            if new.is_output(master, cell_pin) and (cell_net == net or new.loads.get(cell_net)):
                copied[cell_pin] = new_net()
                mapped[cell_net] = copied[cell_pin]
        for cell_pin, cell_net in pins.items():
            if not new.is_output(master, cell_pin):
                copied[cell_pin] = map_net(cell_net)
        counter['cell'] += 1
        patch['cells'].append({'name': f"{arguments.prefix}g{counter['cell']}", 'master': master, 'pins': copied})
        return mapped[net]

    flop_outputs = {}

    def flop_output(name, pin):
        if (name, pin) not in flop_outputs:
            flop_outputs[(name, pin)] = new_net()
        return flop_outputs[(name, pin)]

    # NEW FLOPS
    # Each takes the clock of a released sibling on the same clock net of the new netlist.
    for name in sorted(added_flops):
        master, pins = new.instances[name]
        siblings = [load for load, load_pin in new.loads[pins['CLK']]
                    if load_pin == 'CLK' and new.kind(load) == 'flop' and new_source[load] in old_by_source]
        if not siblings:
            fail(f"new flop {name} has no released sibling on its clock")
        siblings.sort(key=lambda sibling: (sibling.rsplit('.', 1)[0] != name.rsplit('.', 1)[0], sibling))
        sibling = old_by_source[new_source[siblings[0]]]
        flop = {'name': name, 'master': master, 'pins': {}, 'clock_net': old.instances[sibling][1]['CLK'],
                'sibling': sibling}
        for pin in pins:
            if pin == 'CLK':
                continue
            if new.is_output(master, pin):
                flop['pins'][pin] = flop_output(name, pin)
        patch['flops'].append(flop)
    for flop in patch['flops']:
        master, pins = new.instances[flop['name']]
        for pin, net in pins.items():
            if pin != 'CLK' and not new.is_output(master, pin):
                flop['pins'][pin] = map_net(net)

    for name, pin, old_name in changed:
        net = map_net(new.instances[name][1][pin])
        patch['reconnect'].append({'inst': old_name, 'pin': pin, 'net': net, 'was': old.instances[old_name][1][pin]})

    # DEAD CELLS
    # Released logic that only fed the replaced pins is swept, buffers and inverters included.
    loads = {net: set(entries) for net, entries in old.loads.items()}
    for entry in patch['reconnect']:
        loads[entry['was']].discard((entry['inst'], entry['pin']))
    used = set()
    for cell in patch['cells']:
        used.update(net for pin, net in cell['pins'].items())
    for flop in patch['flops']:
        used.update(flop['pins'].values())
    removed = set()
    work = [entry['was'] for entry in patch['reconnect']]
    while work:
        net = work.pop()
        if net in used or net in old.ports['output'] or loads.get(net):
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] in removed or old.kind(driver[0]) != 'logic':
            continue
        name = driver[0]
        master, pins = old.instances[name]
        if any(loads.get(n) or n in used or n in old.ports['output']
               for p, n in pins.items() if old.is_output(master, p)):
            continue
        removed.add(name)
        for pin, input_net in pins.items():
            if not old.is_output(master, pin):
                loads[input_net].discard((name, pin))
                work.append(input_net)
    patch['remove'] = sorted(removed)

    with open(arguments.out, 'w') as channel:
        json.dump(patch, channel, indent=1)
    lines = [
        f"changed endpoints {len(changed)}",
        *[f"  {name}/{pin}" for name, pin, old_name in changed],
        f"new flops {len(added_flops)}",
        *[f"  {flop['name']} clocked beside {flop['sibling']} on {flop['clock_net']}" for flop in patch['flops']],
        f"new cells {len(patch['cells'])}",
        f"cut points {counter['cut']}",
        f"removed cells {len(patch['remove'])}",
    ]
    masters = defaultdict(int)
    for cell in patch['cells']:
        masters[cell['master']] += 1
    lines.append("new cells by master")
    lines += [f"  {master} {count}" for master, count in sorted(masters.items())]
    with open(arguments.report, 'w') as channel:
        channel.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:1] + lines[-len(masters) - 4:]))


if __name__ == '__main__':
    sys.setrecursionlimit(20000)
    main()
