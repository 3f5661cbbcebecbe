#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAIN_COUNT = 16
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\w+_ASAP7_75t_\w+$")
LOCKUP = re.compile(r"^DLLx\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SYNCHRONIZER_FIRST = re.compile(r"(^|\.)stage1$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


# NETLIST READER

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value
        position = match.end()


class Netlist:
    def __init__(self, path):
        self.cells = {}                       # instance to cell
        self.pins = {}                        # instance to {pin: net}
        self.loads = defaultdict(list)        # net to [(instance, pin)]
        self.ports = {}                       # port bit to direction
        self.alias = {}
        self._read(Path(path).read_text())

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def _read(self, text):
        stream = list(tokens(text))
        index = 0
        vectors = {}
        assigns = []
        instances = []

        def expect(value):
            nonlocal index
            if stream[index][1] != value:
                raise NetlistError(f"expected '{value}', found '{stream[index][1]}'")
            index += 1

        def expression():
            nonlocal index
            kind, value = stream[index]
            if value == "{":
                index += 1
                bits = []
                while stream[index][1] != "}":
                    bits.extend(expression())
                    if stream[index][1] == ",":
                        index += 1
                index += 1
                return bits
            index += 1
            if kind == "number":
                return [None]
            if kind != "name":
                raise NetlistError(f"unexpected '{value}' in a connection")
            if stream[index][1] == "[":
                high = int(stream[index + 1][1])
                if stream[index + 2][1] == ":":
                    low = int(stream[index + 3][1])
                    index += 5
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                index += 3
                return [f"{value}[{high}]"]
            if value in vectors:
                high, low = vectors[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]

        while index < len(stream) and stream[index][1] != "module":
            index += 1
        if index == len(stream):
            raise NetlistError("no module")
        index += 1
        self.top = stream[index][1]
        while stream[index][1] != ";":
            index += 1
        index += 1

        while stream[index][1] != "endmodule":
            word = stream[index][1]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                bounds = None
                if stream[index][1] == "[":
                    bounds = (int(stream[index + 1][1]), int(stream[index + 3][1]))
                    index += 5
                while True:
                    name = stream[index][1]
                    index += 1
                    if bounds:
                        vectors[name] = bounds
                    if word != "wire":
                        if bounds:
                            high, low = bounds
                            step = -1 if high >= low else 1
                            for bit in range(high, low + step, step):
                                self.ports[f"{name}[{bit}]"] = word
                        else:
                            self.ports[name] = word
                    if stream[index][1] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                index += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                assigns.append((left, right))
            else:
                cell = word
                index += 1
                if stream[index][1] == "#":
                    depth = 0
                    index += 1
                    while True:
                        if stream[index][1] == "(":
                            depth += 1
                        elif stream[index][1] == ")":
                            depth -= 1
                            if depth == 0:
                                index += 1
                                break
                        index += 1
                name = stream[index][1]
                index += 1
                expect("(")
                connections = {}
                while stream[index][1] != ")":
                    expect(".")
                    pin = stream[index][1]
                    index += 1
                    expect("(")
                    if stream[index][1] == ")":
                        bits = []
                    else:
                        bits = expression()
                    expect(")")
                    connections[pin] = bits
                    if stream[index][1] == ",":
                        index += 1
                index += 1
                expect(";")
                instances.append((cell, name, connections))

        for left, right in assigns:
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if target is not None and source is not None and target != source:
                    self.alias[target] = source

        for cell, name, connections in instances:
            self.cells[name] = cell
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1 and bits[0] is not None:
                    net = self.canonical(bits[0])
                    pins[pin] = net
                    self.loads[net].append((name, pin))
            self.pins[name] = pins

        self.drivers = {}
        for name, cell in self.cells.items():
            for pin in ("Y", "GCLK", "QN", "Q"):
                if pin in self.pins[name]:
                    self.drivers[self.pins[name][pin]] = (name, pin)


# TRACING

def follow(netlist, net, port_nets):
    """Chain endpoints reached from a net through buffers and inverters."""
    endpoints = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in port_nets:
            endpoints.append(("port", port_nets[current], inversions))
        for instance, pin in netlist.loads.get(current, ()):
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                endpoints.append(("flop", instance, inversions))
            elif LATCH.match(cell) and pin == "D":
                endpoints.append(("latch", instance, inversions))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = netlist.pins[instance].get("Y")
                if output is not None:
                    pending.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
    return endpoints


def clock_root(netlist, net):
    for _ in range(256):
        if netlist.ports.get(net) == "input":
            return net
        driver = netlist.drivers.get(net)
        if driver is None:
            return "undriven"
        instance, pin = driver
        cell = netlist.cells[instance]
        if CLOCK_GATE.match(cell) and pin == "GCLK":
            net = netlist.pins[instance].get("CLK")
        elif pin == "Y" and (BUFFER.match(cell) or INVERTER.match(cell)):
            net = netlist.pins[instance].get("A")
        else:
            return f"{cell}/{pin}"
        if net is None:
            return "undriven"
    return "too deep"


def trace_chain(netlist, chain, port_nets, clocks, claimed):
    net = netlist.canonical(f"scan_in[{chain}]")
    elements = []
    inversions = 0
    problems = []
    complete = False
    while True:
        endpoints = follow(netlist, net, port_nets)
        if not endpoints:
            problems.append(f"ends at net {net} after {len(elements)} stages")
            break
        if len(endpoints) > 1:
            names = ", ".join(name for _, name, _ in endpoints[:4])
            problems.append(f"net {net} reaches {len(endpoints)} chain inputs ({names})")
            break
        kind, name, path_inversions = endpoints[0]
        inversions += path_inversions
        if kind == "port":
            if name != chain:
                problems.append(f"ends on scan_out[{name}]")
            complete = name == chain
            break
        if name in claimed:
            problems.append(f"{name} is reached again (already on chain {claimed[name]})")
            break
        claimed[name] = chain
        clock = clocks.get(name) or clock_root(netlist, netlist.pins[name].get("CLK"))
        clocks[name] = clock
        if kind == "flop":
            inversions += 1
            net = netlist.pins[name].get("QN")
        else:
            net = netlist.pins[name].get("Q")
        elements.append((kind, name, clock))
        if net is None:
            problems.append(f"{name} has no output net")
            break
    return elements, inversions, problems, complete


# RULES

def structure_problems(elements, cells):
    problems = []
    flops = [element for element in elements if element[0] == "flop"]
    changes = 0
    for previous, current in zip(elements, elements[1:]):
        if previous[0] == "flop" and current[0] == "flop" and previous[2] != current[2]:
            problems.append(f"{previous[1]} ({previous[2]}) feeds {current[1]} ({current[2]}) without a lockup latch")
        if previous[0] == "flop" and current[0] == "latch" and previous[2] != current[2]:
            problems.append(f"lockup {current[1]} is clocked by {current[2]}, not by {previous[2]} of the flop before it")
    # A lockup after a rising-edge flop must be open while its clock is low, as DLL is.
    for kind, name, _ in elements:
        if kind == "latch" and not LOCKUP.match(cells.get(name, "")):
            problems.append(f"lockup {name} is a {cells.get(name)}, not a latch open while its clock is low")
    roots = [flop[2] for flop in flops]
    for previous, current in zip(roots, roots[1:]):
        if previous != current:
            changes += 1
    if changes > 1:
        problems.append(f"changes clock tree {changes} times")
    for root in sorted(set(roots)):
        if root not in ("core_clk", "fabric_clk"):
            problems.append(f"flops clocked from {root}")
    if flops:
        last = flops[-1][1].split("$", 1)[0]
        if SYNCHRONIZER_FIRST.search(last):
            problems.append(f"ends on the synchronizer stage {flops[-1][1]}")
    return problems


def read_record(path):
    record = defaultdict(list)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["chain", "position", "instance"]:
            raise NetlistError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                raise NetlistError(f"{path}:{number}: cannot read '{line.strip()}'")
            record[int(fields[0])].append((int(fields[1]), fields[2]))
    return {chain: [name for _, name in sorted(entries)] for chain, entries in record.items()}


def record_problems(record, chain, flops):
    recorded = record.get(chain)
    if recorded is None:
        return ["missing from the stitching record"]
    traced = [name for _, name, _ in flops]
    if traced == recorded:
        return []
    for position, (seen, expected) in enumerate(zip(traced, recorded)):
        if seen != expected:
            return [f"position {position} is {seen}, the record has {expected}"]
    return [f"{len(traced)} flops traced, the record has {len(recorded)}"]


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist", help="stitched gate-level netlist")
    parser.add_argument("--record", help="chain order written by the stitching step (chain, position, instance)")
    parser.add_argument("--out", required=True, help="folder for chains.tsv, chain_flops.tsv and chains.memh")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        netlist = Netlist(arguments.netlist)
        record = read_record(arguments.record) if arguments.record else None
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    port_nets = {}
    for chain in range(CHAIN_COUNT):
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if port not in netlist.ports:
                print(f"scan chains: the netlist has no port {port}", file=sys.stderr)
                return 1
        port_nets[netlist.canonical(f"scan_out[{chain}]")] = chain

    claimed = {}
    clocks = {}
    rows = []
    failures = []
    for chain in range(CHAIN_COUNT):
        elements, inversions, problems, complete = trace_chain(netlist, chain, port_nets, clocks, claimed)
        flops = [element for element in elements if element[0] == "flop"]
        problems += structure_problems(elements, netlist.cells)
        if record is not None:
            problems += record_problems(record, chain, flops)
        rows.append((chain, elements, flops, inversions, problems, complete))
        failures += [f"chain {chain}: {problem}" for problem in problems]

    design_checks = []
    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    stray = [name for name in scan_flops if name not in claimed]
    design_checks.append(f"{len(stray)} scan flops on no chain, such as {', '.join(stray[:5])}" if stray else "")
    lengths = [len(row[2]) for row in rows]
    spread = max(lengths) - min(lengths)
    design_checks.append(f"chain lengths range from {min(lengths)} to {max(lengths)}" if spread > 1 else "")
    if record is not None:
        extra = sorted(set(record) - set(range(CHAIN_COUNT)))
        design_checks.append(f"the record has chains {extra} that the netlist lacks" if extra else "")
    failures += [problem for problem in design_checks if problem]

    with open(out / "chains.tsv", "w") as table:
        table.write("chain\tlength\tinversions\tparity\tlockups\tclocks\tfirst\tlast\tresult\n")
        for chain, elements, flops, inversions, problems, _ in rows:
            lockups = sum(1 for element in elements if element[0] == "latch")
            roots = []
            for _, _, root in flops:
                if not roots or roots[-1] != root:
                    roots.append(root)
            first = flops[0][1] if flops else "-"
            last = flops[-1][1] if flops else "-"
            parity = "inverting" if inversions % 2 else "true"
            result = "pass" if not problems else "fail"
            table.write(f"{chain}\t{len(flops)}\t{inversions}\t{parity}\t{lockups}\t{'>'.join(roots) or '-'}"
                        f"\t{first}\t{last}\t{result}\n")
    with open(out / "chain_flops.tsv", "w") as table:
        table.write("chain\tposition\tinstance\tcell\tclock\n")
        for chain, elements, flops, _, _, _ in rows:
            for position, (_, name, root) in enumerate(flops):
                table.write(f"{chain}\t{position}\t{name}\t{netlist.cells[name]}\t{root}\n")

    # A chain that did not trace gets length zero, which the shift testbench fails.
    with open(out / "chains.memh", "w") as memory:
        for chain, elements, flops, inversions, problems, complete in rows:
            length = len(flops) if complete else 0
            memory.write(f"{inversions % 2:x}_{length:04x}\n")

    print("chain  length  parity     lockups  clocks                 result")
    for chain, elements, flops, inversions, problems, _ in rows:
        lockups = sum(1 for element in elements if element[0] == "latch")
        roots = sorted({root for _, _, root in flops})
        parity = "inverting" if inversions % 2 else "true"
        print(f"{chain:5d}  {len(flops):6d}  {parity:9s}  {lockups:7d}  {','.join(roots):21s}  "
              f"{'pass' if not problems else 'fail'}")
    print(f"{len(scan_flops)} scan flops, {sum(lengths)} on chains of {min(lengths)} to {max(lengths)}, "
          f"{sum(1 for name in claimed if LATCH.match(netlist.cells[name]))} lockup latches")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    results = [not row[4] for row in rows] + [not problem for problem in design_checks]
    print(f"trace: {sum(results)} passed, {len(results) - sum(results)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
