#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = ("FF", "TT", "SS")
TOP = "walvis_dpd"


def views(folder):
    names = [f"{TOP}.lef", f"{TOP}.v", f"{TOP}.spef", f"{TOP}.gds", f"{TOP}_func.sdc",
             f"{TOP}_shift.sdc", f"{TOP}_views.sdc", f"{TOP}_slice.tcl", f"{TOP}_slots.tsv"]
    names += [f"{TOP}_{corner}.lib" for corner in CORNERS]
    return [os.path.join(folder, name) for name in names]


# VERILOG PORTS
def netlist_ports(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{TOP}\b", text, re.M)
    if not start:
        raise ValueError(f"{path} has no module {TOP}")
    end = text.find("endmodule", start.end())
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                             text[start.end():end], re.M):
        direction, high, low, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


# LIBERTY
# A group is a tuple of kind, arguments, attributes and subgroups. A repeated attribute keeps its
# last value.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, subgroups = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, subgroups)
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = value.strip('"')
            elif tokens[position] == "(":
                values = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    subgroups.append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes[name] = values
            else:
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        if kind != "file":
            raise ValueError(f"{path}: group {kind} is not closed")
        return (kind, arguments, attributes, subgroups)

    if tokens[:2] != ["library", "("]:
        raise ValueError(f"{path} does not start with a library group")
    library = group("file", [])[3]
    if len(library) != 1:
        raise ValueError(f"{path} holds {len(library)} top-level groups")
    return library[0]


def find_cell(library, path):
    cells = [entry for entry in library[3] if entry[0] == "cell" and entry[1] == [TOP]]
    if len(cells) != 1:
        raise ValueError(f"{path} has no cell {TOP}")
    return cells[0]


def liberty_pins(cell):
    pins = {}
    for entry in cell[3]:
        if entry[0] == "pin":
            pins[entry[1][0]] = entry
        elif entry[0] == "bus":
            for member in entry[3]:
                if member[0] == "pin":
                    pins[member[1][0]] = member
    return pins


def first_value(table):
    return float(table[2]["values"][0].split(",")[0])


# Clock-to-output at the first entry of each table, as {late, early} in ps. The model puts the
# early arc in the timing group that has an sdf_cond.
def clock_to_output(pin, clock):
    found = {}
    for timing in pin[3]:
        attributes = timing[2]
        if timing[0] != "timing" or attributes.get("related_pin") != clock:
            continue
        if attributes.get("timing_type") != "rising_edge":
            continue
        tables = [entry for entry in timing[3] if entry[0] in ("cell_rise", "cell_fall")]
        if not tables:
            continue
        side = "early" if "sdf_cond" in attributes else "late"
        found[side] = max(first_value(table) for table in tables)
    return found


def minimum_period(pin):
    for timing in pin[3]:
        if timing[0] == "timing" and timing[2].get("timing_type") == "minimum_period":
            tables = [entry for entry in timing[3] if entry[0] in ("rise_constraint", "fall_constraint")]
            if tables:
                return max(first_value(table) for table in tables)
    return None


def ordered(label, figures, failures):
    values = [figures[corner] for corner in CORNERS]
    line = ", ".join(f"{corner} {value:.1f}" for corner, value in zip(CORNERS, values))
    print(f"{label}: {line} ps")
    if values[0] < values[1] < values[2]:
        return 1
    failures.append(f"{label}: not ordered FF < TT < SS ({line} ps)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--output", action="append", metavar="PORT:CLOCK",
                        help="output whose clock-to-output must rise from FF to TT to SS")
    arguments = parser.parse_args()
    chosen = arguments.output or ["coef_valid:core_clk", "ahb_hreadyout:fabric_clk"]
    failures = []
    passed = 0

    # FILES
    for path in views(arguments.folder):
        if not os.path.isfile(path):
            failures.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{path} is empty")
        else:
            passed += 1

    # PORTS
    netlist = os.path.join(arguments.folder, f"{TOP}.v")
    ports = {}
    try:
        ports = netlist_ports(netlist)
        if not ports:
            failures.append(f"{netlist}: module {TOP} has no ports")
    except (OSError, ValueError) as error:
        failures.append(f"netlist not read: {error}")
    cells = {}
    for corner in CORNERS:
        path = os.path.join(arguments.folder, f"{TOP}_{corner}.lib")
        try:
            cells[corner] = find_cell(parse_liberty(path), path)
        except (OSError, ValueError, IndexError) as error:
            failures.append(f"{corner} view not read: {error}")
            continue
        pins = liberty_pins(cells[corner])
        missing = sorted(port for port in ports if port not in pins)
        if missing:
            failures.append(f"{corner} view lacks {len(missing)} of {len(ports)} ports: "
                            + " ".join(missing[:8]))
        elif ports:
            passed += 1
            print(f"{corner}: all {len(ports)} ports of {TOP}")

    # CLOCK-TO-OUTPUT ORDER
    for entry in chosen:
        port, _, clock = entry.partition(":")
        figures = {}
        for corner, cell in cells.items():
            pin = liberty_pins(cell).get(port)
            times = clock_to_output(pin, clock) if pin else {}
            if set(times) != {"early", "late"}:
                failures.append(f"{corner} view has no early and late {clock} to {port} arc")
                continue
            figures[corner] = times
        if len(figures) != len(CORNERS):
            continue
        for side in ("late", "early"):
            passed += ordered(f"{clock} to {port}, {side}",
                              {corner: times[side] for corner, times in figures.items()}, failures)

    # MINIMUM PERIOD ORDER
    # A view written with the slow corner loaded beside its own takes the slow corner's period.
    clocks = sorted({entry.partition(":")[2] for entry in chosen})
    for clock in clocks:
        figures = {}
        for corner, cell in cells.items():
            pin = liberty_pins(cell).get(clock)
            period = minimum_period(pin) if pin else None
            if period is None:
                failures.append(f"{corner} view has no minimum period on {clock}")
                continue
            figures[corner] = period
        if len(figures) == len(CORNERS):
            passed += ordered(f"{clock} minimum period", figures, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"views: {passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
