#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = ("FF", "TT", "SS")
MODES = ("func", "shift")
TOP = "walvis_dpd"


def views(folder):
    names = [f"{TOP}.lef", f"{TOP}.v", f"{TOP}.gds", f"{TOP}_views.sdc", f"{TOP}_slice.tcl",
             f"{TOP}_slots.tsv", f"{TOP}_chains.tsv", "compare.rst"]
    names += [f"{TOP}_{mode}.sdc" for mode in MODES]
    names += [f"{TOP}_{corner}.lib" for corner in CORNERS]
    names += [f"{TOP}_{corner}.spef" for corner in CORNERS]
    return [os.path.join(folder, name) for name in names]


def bits(name, high, low):
    if high is None:
        return [name]
    return [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]


def glob_pattern(pattern):
    # SDC patterns know * and ? only; brackets are bus indices.
    return re.compile("^" + re.escape(pattern.replace("\\", "")).replace(r"\*", ".*").replace(r"\?", ".") + "$")


# VERILOG
# Ports by direction, the nets, and the number of pins on each net (a port counts as one).
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{TOP}\b", text, re.M)
    if not start:
        raise ValueError(f"{path} has no module {TOP}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports, nets = {}, set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, high, low, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            for bit in bits(name, high, low):
                ports[bit] = direction
    for match in re.finditer(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[^\s;]+)\s*;", body, re.M):
        high, low, name = match.groups()
        nets.update(bits(name.lstrip("\\"), high, low))
    nets.update(ports)
    pins = dict.fromkeys(ports, 1)
    for match in re.finditer(r"\.\w+\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)", body):
        name = match.group(1).strip().lstrip("\\")
        pins[name] = pins.get(name, 0) + 1
    for match in re.finditer(r"^\s*assign\s+([^;]+);", body, re.M):
        for name in re.findall(r"[A-Za-z_][\w$]*(?:\[\d+\])?", match.group(1)):
            pins[name] = pins.get(name, 0) + 2
    return ports, nets, pins


# SDC
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate",
    "set_driving_cell", "set_input_transition", "set_load", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_units", "set_ideal_network",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
               "get_lib_pins", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}


def sdc_statements(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    statements = []
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            statements.append((number, line))
    return statements


def object_names(text):
    names = []
    for match in re.finditer(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        names += match.group(1).strip("{}").split()
    return names


# Failures of an SDC view that must stand alone: a command outside SDC, a file it names, a
# variable, clocks or port delays missing.
def check_sdc(path, clocks, ports, free_inputs, cell_view):
    failures = []
    statements = sdc_statements(path)
    created, delays = set(), {}
    for number, line in statements:
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            failures.append(f"{path} line {number}: '{command}' is not an SDC command")
        unbraced = re.sub(r"\{[^}]*\}", "", line)
        for query in re.findall(r"\[\s*([^\s\]]+)", unbraced):
            if query not in SDC_QUERIES:
                failures.append(f"{path} line {number}: '[{query}' is not an SDC query")
        if re.search(r"\$\{?\w", unbraced):
            failures.append(f"{path} line {number}: a variable needs a script outside the file")
        if re.search(r"[\w./-]+\.(tcl|sdc|lib|gz|v|spef)\b", unbraced):
            failures.append(f"{path} line {number}: names a file")
        if cell_view and command == "set_driving_cell":
            failures.append(f"{path} line {number}: the views SDC sets a driving cell")
        if command == "create_clock":
            match = re.search(r"-name\s+(\S+)", line)
            if match:
                created.add(match.group(1).strip("{}"))
        if command in ("set_input_delay", "set_output_delay"):
            sides = {"-max", "-min"} & set(line.split()) or {"-max", "-min"}
            for pattern in object_names(line):
                regex = glob_pattern(pattern)
                for port in ports:
                    if regex.match(port):
                        delays.setdefault((command, port), set()).update(sides)
    for clock in sorted(clocks - created):
        failures.append(f"{path}: no clock {clock}")
    missing = []
    for port, direction in sorted(ports.items()):
        if direction == "input" and port not in free_inputs:
            if delays.get(("set_input_delay", port)) != {"-max", "-min"}:
                missing.append(port)
        elif direction == "output":
            if delays.get(("set_output_delay", port)) != {"-max", "-min"}:
                missing.append(port)
    if missing:
        failures.append(f"{path}: {len(missing)} ports lack a -max and -min delay: " + " ".join(missing[:8]))
    return failures, len(statements)


# Clocks and their source ports, and the ports under case analysis, from the project's SDC.
def sdc_clocks(path, ports):
    clocks, sources, constants = set(), set(), set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*create_clock\s+.*-name\s+(\S+).*\[get_ports\s+\{?([^}\]]*)\}?\]", line)
            if match:
                clocks.add(match.group(1))
                sources.update(match.group(2).split())
            match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]*)\}?\]", line)
            if match:
                for pattern in match.group(1).split():
                    constants.update(port for port in ports if glob_pattern(pattern).match(port))
    return clocks, sources, constants


# The clocks that the resolved SDC gives each port's delays.
def port_clocks(path, ports):
    found = {}
    for _, line in sdc_statements(path):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = re.search(r"-clock\s+(?:\[get_clocks\s+\{?([^}\]]+)\}?\]|(\S+))", line)
        if not match:
            continue
        clock = (match.group(1) or match.group(2)).strip()
        for pattern in object_names(line):
            regex = glob_pattern(pattern)
            for port in ports:
                if regex.match(port):
                    found.setdefault(port, set()).add(clock)
    return found


# SPEF
def spef_nets(path):
    names, nets = {}, set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(names.get(key, key).replace("\\", ""))
            elif line.startswith("*") and line[1:2].isdigit():
                key, _, name = line.rstrip("\n").partition(" ")
                names[key] = name
    return nets


# LEF
def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO\s+{TOP}\b(.*?)^END\s+{TOP}\b", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no macro {TOP}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    symmetry = re.search(r"^\s*SYMMETRY\s+([^;]*);", body, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin = match.groups()
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", pin):
            if token.group(1):
                layer = token.group(1)
            else:
                shapes.append((layer, tuple(float(value) for value in token.group(2).split())))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstructions = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", obs.group(1)):
            if token.group(1):
                layer = token.group(1)
            else:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in token.group(2).split()))
    return {
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "symmetry": symmetry.group(1).split() if symmetry else [],
        "pins": pins,
        "obstructions": obstructions,
    }


def macro_size_and_layers(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    layers = set(re.findall(r"LAYER\s+(\S+)\s*;", text))
    return float(size.group(1)), float(size.group(2)), layers


# The macros' placement and the die from the DEF, read up to its nets.
def def_macros(path, names):
    die, macros, units = None, [], 1000.0
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (values[0], values[1], values[2], values[3])
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                break
            else:
                match = placement.match(line)
                if match and match.group(2) in names:
                    macros.append((match.group(1), match.group(2), float(match.group(3)) / units,
                                   float(match.group(4)) / units, match.group(5)))
    return die, macros


def covers(rectangles, box):
    return any(r[0] <= box[0] + 1e-6 and r[1] <= box[1] + 1e-6 and r[2] >= box[2] - 1e-6 and r[3] >= box[3] - 1e-6
               for r in rectangles)


def pin_side(rectangle, width, height):
    x1, y1, x2, y2 = rectangle
    if x1 <= 1e-6:
        return "left"
    if x2 >= width - 1e-6:
        return "right"
    if y1 <= 1e-6:
        return "bottom"
    if y2 >= height - 1e-6:
        return "top"
    return "inside"


# The floorplan's pin groups (flow/zones.tcl), pin layers (flow/pins.tcl) and grid layers (flow/pdn.tcl).
def floorplan(root):
    with open(os.path.join(root, "flow/zones.tcl")) as handle:
        zones = handle.read()
    block = re.search(r"set pin_groups \{(.*?)\n\}", zones, re.S)
    groups = []
    for match in re.finditer(r"\{(\w+)\s+(\w+)\s+\{[^}]*\}\s+\{([^}]*)\}\}", block.group(1)):
        groups.append((match.group(1), match.group(2), match.group(3).split()))
    with open(os.path.join(root, "flow/pins.tcl")) as handle:
        pins = handle.read()
    horizontal = re.search(r"place_pins\s.*-hor_layers\s+(\S+)", pins).group(1)
    vertical = re.search(r"place_pins\s.*-ver_layers\s+(\S+)", pins).group(1)
    with open(os.path.join(root, "flow/pdn.tcl")) as handle:
        grid = []
        for layer in re.findall(r"add_pdn_stripe\s.*-layer\s+(\S+)", handle.read()):
            if layer not in grid:
                grid.append(layer)
    return groups, horizontal, vertical, grid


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


def arcs(pin):
    return [timing[2] for timing in pin[3] if timing[0] == "timing"]


# Clock-to-output at the first entry of each table, as {late, early} in ps. The model puts the
# early arc in the timing group that has an sdf_cond.
def clock_to_output(pin, clock):
    found = {}
    for timing in pin[3]:
        attributes = timing[2]
        if timing[0] != "timing" or attributes.get("related_pin") != clock:
            continue
        if attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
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


# Failures of one timing view: ports, arcs against the SDC's clocks, capacitance, area, leakage.
def check_liberty(corner, cell, ports, clocks, sources, constants, unconnected, expected, footprint):
    failures = []
    pins = liberty_pins(cell)
    missing = sorted(port for port in ports if port not in pins)
    if missing:
        failures.append(f"{corner} view lacks {len(missing)} of {len(ports)} ports: " + " ".join(missing[:8]))
    for port, direction in sorted(ports.items()):
        pin = pins.get(port)
        if pin is None:
            continue
        capacitance = pin[2].get("capacitance")
        if port in unconnected:
            continue
        if capacitance is None or float(capacitance) <= 0:
            failures.append(f"{corner} view: {port} has no pin capacitance")
        found = arcs(pin)
        if port in sources:
            types = {arc.get("timing_type") for arc in found if arc.get("related_pin") == port}
            if not {"minimum_period", "min_pulse_width"} <= types:
                failures.append(f"{corner} view: clock {port} lacks its minimum period or pulse width")
            continue
        if direction == "input" and (port in constants or port in unconnected):
            continue
        # The functional SDC times scan_in on core_clk, while a chain may start on either tree.
        allowed = clocks if port.startswith("scan_in") else expected.get(port, set())
        if direction == "input":
            for check in ("setup", "hold"):
                related = {arc.get("related_pin") for arc in found if arc.get("timing_type", "").startswith(check)}
                if not related:
                    failures.append(f"{corner} view: {port} has no {check} arc")
                elif not related <= allowed:
                    failures.append(f"{corner} view: {port} {check} against {' '.join(sorted(related))}, "
                                    f"not {' '.join(sorted(allowed)) or 'a clock of the SDC'}")
        else:
            related = {arc.get("related_pin") for arc in found
                       if arc.get("timing_type") in ("rising_edge", "falling_edge")}
            if not related:
                failures.append(f"{corner} view: {port} has no clock-to-output arc")
            elif not related <= allowed:
                failures.append(f"{corner} view: {port} clocked by {' '.join(sorted(related))}, "
                                f"not {' '.join(sorted(allowed))}")
            for clock in related:
                if set(clock_to_output(pin, clock)) != {"early", "late"}:
                    failures.append(f"{corner} view: {clock} to {port} lacks its early or late arc")
    area = cell[2].get("area")
    if area is None or (footprint and abs(float(area) - footprint) > 1e-4 * footprint):
        failures.append(f"{corner} view: area {area} is not the footprint {footprint:.3f} um2")
    leakage = cell[2].get("cell_leakage_power")
    if leakage is None or float(leakage) <= 0:
        failures.append(f"{corner} view: no cell leakage")
    return failures


# GDS
# The top cell, its size, and each macro of the DEF placed as a cell of its master. Only masters
# named by --empty-cells may be empty.
def check_gds(path, size, macros, empty_cells):
    import klayout.db as db
    failures = []
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        return [f"{path}: top cells {tops}, not {TOP}"], {}
    top = layout.top_cell()
    box = top.dbbox()
    if size and (abs(box.width() - size[0]) > 0.01 or abs(box.height() - size[1]) > 0.01):
        failures.append(f"{path}: {box.width():.3f} by {box.height():.3f} um, the LEF says {size[0]} by {size[1]}")
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed.setdefault(name, []).append((round(instance.dcplx_trans.disp.x, 3), round(instance.dcplx_trans.disp.y, 3)))
    state = {}
    for master in sorted({macro[1] for macro in macros}):
        cell = layout.cell(master)
        count = sum(1 for macro in macros if macro[1] == master)
        if cell is None:
            failures.append(f"{path}: no cell {master}")
            continue
        if len(placed.get(master, [])) != count:
            failures.append(f"{path}: {len(placed.get(master, []))} instances of {master}, the DEF has {count}")
        empty = cell.is_empty() or cell.bbox().empty()
        state[master] = "empty" if empty else "laid out"
        if empty and not (empty_cells and re.fullmatch(empty_cells, master)):
            failures.append(f"{path}: {master} has no layout")
    return failures, state


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--output", action="append", metavar="PORT:CLOCK",
                        help="output whose clock-to-output must rise from FF to TT to SS")
    flow_dir = os.environ.get("FLOW_DIR", "build/flow")
    parser.add_argument("--def", dest="def_file", default=os.path.join(flow_dir, "final", f"{TOP}.def"))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--root", default=".", help="the project, for its SDC and floorplan scripts")
    parser.add_argument("--empty-cells", default=None, metavar="REGEX",
                        help="macro masters whose GDS cell may be empty")
    arguments = parser.parse_args()
    chosen = arguments.output or ["coef_valid:core_clk", "ahb_hreadyout:fabric_clk"]
    folder = arguments.folder
    failures = []
    passed = 0

    def step(label, found):
        nonlocal passed
        failures.extend(found)
        if not found:
            passed += 1
            print(f"{label}: pass")

    # FILES
    found = []
    for path in views(folder):
        if not os.path.isfile(path):
            found.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            found.append(f"{path} is empty")
    step("files", found)

    # NETLIST
    ports, nets, pins = {}, set(), {}
    try:
        ports, nets, pins = read_netlist(os.path.join(folder, f"{TOP}.v"))
        if not ports:
            failures.append(f"module {TOP} has no ports")
    except (OSError, ValueError) as error:
        failures.append(f"netlist not read: {error}")
    unconnected = {port for port, direction in ports.items() if direction == "input" and pins.get(port, 0) < 2}
    # A net with a single pin has no wire, and the extraction leaves it out.
    dangling = {net for net in nets if pins.get(net, 0) < 2}

    # SDC VIEWS
    clocks, sources, constants = set(), set(), set()
    for mode in MODES:
        found = []
        try:
            mode_clocks, mode_sources, mode_constants = sdc_clocks(os.path.join(arguments.root, "constraints", f"{mode}.sdc"), ports)
            if not mode_clocks:
                found.append(f"constraints/{mode}.sdc creates no clock")
            if mode == "func":
                clocks, sources, constants = mode_clocks, mode_sources, mode_constants
            names = [f"{TOP}_{mode}.sdc"] + ([f"{TOP}_views.sdc"] if mode == "func" else [])
            for name in names:
                result, count = check_sdc(os.path.join(folder, name), mode_clocks, ports,
                                          mode_sources | mode_constants, name.endswith("_views.sdc"))
                found += result
                if count == 0:
                    found.append(f"{name} holds no command")
        except (OSError, AttributeError) as error:
            found.append(f"{mode} SDC not read: {error}")
        step(f"{mode} SDC stands alone, with its clocks and port delays", found)

    # PARASITICS
    for corner in CORNERS:
        path = os.path.join(folder, f"{TOP}_{corner}.spef")
        found = []
        try:
            extracted = spef_nets(path)
            if not extracted:
                found.append(f"{path} holds no net")
            else:
                only_netlist = sorted(nets - extracted - dangling)
                only_spef = sorted(extracted - nets)
                if only_netlist or only_spef:
                    found.append(f"{path}: {len(only_netlist)} netlist nets missing ({' '.join(only_netlist[:4])}), "
                                 f"{len(only_spef)} unknown ({' '.join(only_spef[:4])})")
        except OSError as error:
            found.append(f"{corner} SPEF not read: {error}")
        step(f"{corner} SPEF nets against the netlist", found)

    # ABSTRACT
    found = []
    lef, die, macros = None, None, []
    try:
        lef = read_lef(os.path.join(folder, f"{TOP}.lef"))
        masters = {name: macro_size_and_layers(os.path.join(arguments.lef_dir, f"{name}.lef"))
                   for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")}
        die, macros = def_macros(arguments.def_file, masters)
        groups, horizontal, vertical, grid = floorplan(arguments.root)
        width, height = lef["size"] or (0, 0)
        if not lef["size"] or not die or abs(width - (die[2] - die[0])) > 1e-3 or abs(height - (die[3] - die[1])) > 1e-3:
            found.append(f"LEF size {lef['size']} is not the DEF's die {die}")
        if not {"X", "Y"} <= set(lef["symmetry"]):
            found.append(f"LEF SYMMETRY is '{' '.join(lef['symmetry'])}', which must allow X and Y (FN, mirrored about the vertical axis)")
        layers = {"left": horizontal, "right": horizontal, "top": vertical, "bottom": vertical}
        for name, edge, patterns in groups:
            for pattern in patterns:
                regex = glob_pattern(pattern)
                matched = [port for port in ports if regex.match(port)]
                if not matched:
                    found.append(f"pin group {name}: {pattern} matches no port")
                for port in matched:
                    use, shapes = lef["pins"].get(port, (None, []))
                    if not shapes:
                        found.append(f"LEF has no pin shape for {port}")
                        continue
                    for layer, rectangle in shapes:
                        side = pin_side(rectangle, width, height)
                        if side != edge or layer != layers[edge]:
                            found.append(f"LEF pin {port} on {layer} at the {side} edge, not {layers[edge]} at the {edge} edge")
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin_use, shapes = lef["pins"].get(supply, (None, []))
            if pin_use != use or not shapes or {layer for layer, _ in shapes} != {grid[-1]}:
                found.append(f"LEF {supply} is not a {use} pin on {grid[-1]}")
        if not lef["obstructions"]:
            found.append("LEF has no OBS")
        supply_shapes = [rectangle for supply in ("VDD", "VSS")
                         for layer, rectangle in lef["pins"].get(supply, (None, []))[1] if layer == grid[-1]]
        for rectangle in lef["obstructions"].get(grid[-1], []):
            if any(rectangle[0] < pin[2] and pin[0] < rectangle[2] and rectangle[1] < pin[3] and pin[1] < rectangle[3]
                   for pin in supply_shapes):
                found.append(f"LEF OBS on {grid[-1]} covers the supply pins")
                break
        for instance, master, x, y, orientation in macros:
            macro_width, macro_height, macro_layers = masters[master]
            if orientation in ("E", "W", "FE", "FW"):
                macro_width, macro_height = macro_height, macro_width
            box = (x, y, x + macro_width, y + macro_height)
            for layer in sorted(macro_layers):
                if not covers(lef["obstructions"].get(layer, []), box):
                    found.append(f"LEF OBS on {layer} leaves macro {instance} open")
        core = (0.0, 0.0, width, height)
        for layer in grid[:-1]:
            rectangles = lef["obstructions"].get(layer, [])
            if not rectangles:
                found.append(f"LEF has no OBS on the grid layer {layer}")
            elif sum((r[2] - r[0]) * (r[3] - r[1]) for r in rectangles) < 0.9 * width * height and not covers(rectangles, core):
                found.append(f"LEF OBS on {layer} does not cover the grid")
        if not macros:
            found.append(f"{arguments.def_file} places no fakeram")
    except (OSError, AttributeError, KeyError, ValueError) as error:
        found.append(f"abstract not checked: {error}")
    step("LEF size, symmetry, pins by side and layer, supplies, OBS", found)

    # TIMING VIEWS
    expected = {}
    try:
        expected = port_clocks(os.path.join(folder, f"{TOP}_func.sdc"), ports)
    except OSError as error:
        failures.append(f"port clocks not read: {error}")
    footprint = lef["size"][0] * lef["size"][1] if lef and lef["size"] else 0.0
    cells = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"{TOP}_{corner}.lib")
        try:
            cells[corner] = find_cell(parse_liberty(path), path)
        except (OSError, ValueError, IndexError) as error:
            failures.append(f"{corner} view not read: {error}")
            continue
        step(f"{corner} view: ports, arcs, capacitance, area, leakage",
             check_liberty(corner, cells[corner], ports, clocks, sources, constants, unconnected, expected, footprint))

    # CLOCK-TO-OUTPUT ORDER
    # A view written with several corners loaded takes the slow corner's figures.
    if "FF" in cells and "SS" in cells:
        found = []
        fast, slow = liberty_pins(cells["FF"]), liberty_pins(cells["SS"])
        for port in sorted(port for port, direction in ports.items() if direction == "output"):
            if port not in fast or port not in slow:
                continue
            for clock in {arc.get("related_pin") for arc in arcs(fast[port])} - {None}:
                fast_times, slow_times = clock_to_output(fast[port], clock), clock_to_output(slow[port], clock)
                for side in ("late", "early"):
                    if side in fast_times and side in slow_times and not fast_times[side] < slow_times[side]:
                        found.append(f"{clock} to {port}, {side}: FF {fast_times[side]:.1f} is not below SS {slow_times[side]:.1f} ps")
        step("FF clock-to-output below SS on every output", found)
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
    for clock in sorted({entry.partition(":")[2] for entry in chosen}):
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

    # GDS
    try:
        found, state = check_gds(os.path.join(folder, f"{TOP}.gds"), lef["size"] if lef else None, macros,
                                 arguments.empty_cells)
        for master, text in sorted(state.items()):
            print(f"GDS {master}: {text}")
        step("GDS top cell, size and SRAM cells", found)
    except (OSError, RuntimeError, ImportError) as error:
        failures.append(f"GDS not read: {error}")

    # READ-BACK
    try:
        with open(os.path.join(folder, "compare.rst")) as handle:
            lines = handle.read().strip().splitlines()
        step("read-back comparison", [] if lines and lines[-1] == "PASS" else
             [f"compare.rst ends with '{lines[-1] if lines else ''}', not PASS"])
    except OSError as error:
        failures.append(f"read-back not read: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"views: {passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
