#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict

SIDES = ("north", "south", "west", "east")


class TableError(Exception):
    pass


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:8]


# DEF PINS
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise TableError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    signals = {}
    supplies = {}
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (use and direction and shapes and place):
            raise TableError(f"{path}: pin {name} lacks USE, DIRECTION, LAYER or a location")
        if place.group(3) != "N":
            raise TableError(f"{path}: pin {name} has orientation {place.group(3)}, only N is read")
        px, py = int(place.group(1)), int(place.group(2))
        boxes = [(layer, (px + int(a)) / scale, (py + int(b)) / scale, (px + int(c)) / scale, (py + int(d)) / scale)
                 for layer, a, b, c, d in shapes]
        if use.group(1) in ("POWER", "GROUND"):
            supplies[name] = boxes
            continue
        if len(boxes) != 1:
            raise TableError(f"{path}: signal pin {name} has {len(boxes)} shapes, one expected")
        layer, left, bottom, right, top = boxes[0]
        if left <= x0:
            side, position = "west", (bottom + top) / 2
        elif right >= x1:
            side, position = "east", (bottom + top) / 2
        elif top >= y1:
            side, position = "north", (left + right) / 2
        elif bottom <= y0:
            side, position = "south", (left + right) / 2
        else:
            raise TableError(f"{path}: pin {name} is not on an edge of the die")
        signals[name] = {"direction": direction.group(1).lower(), "layer": layer, "side": side,
                         "position": position}
    return (x0, y0, x1, y1), signals, supplies


# SDC BUDGETS
def expand(patterns, ports):
    found = []
    for pattern in patterns:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = [port for port in ports if regex.match(port)]
        if not matched:
            raise TableError(f"SDC pattern {pattern} matches no pin")
        found.extend(matched)
    return found


def port_list(token, variables, ports, where):
    token = token.strip()
    if token.startswith("$"):
        if token[1:] not in variables:
            raise TableError(f"{where}: {token} is not a port list")
        return variables[token[1:]]
    match = re.fullmatch(r"\[get_ports (?:\{([^}]*)\}|(\S+))\]", token)
    if not match:
        raise TableError(f"{where}: cannot read the ports of '{token}'")
    return expand((match.group(1) or match.group(2)).split(), ports)


def read_sdc(path, ports):
    variables = {}
    references = {}
    clocks = {}
    held = {}
    budgets = defaultdict(list)
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set (\w+) (\[get_ports .*\])", line)
        if match:
            variables[match.group(1)] = port_list(match.group(2), variables, ports, where)
            continue
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line)
        if match:
            references[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r"create_clock -name (\w+) -period ([\d.]+) (\[get_ports .*\])", line)
        if match:
            for port in port_list(match.group(3), variables, ports, where):
                clocks[port] = (match.group(1), float(match.group(2)))
            continue
        match = re.fullmatch(r"(unset_)?set_case_analysis(?: ([01]))? (\[get_ports .*\])", line)
        if match:
            for port in port_list(match.group(3), variables, ports, where):
                if match.group(1):
                    held.pop(port, None)
                else:
                    held[port] = match.group(2)
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = re.fullmatch(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) ([\d.]+)( -add_delay)? (.+)", line)
            if not match or match.group(2) not in references:
                raise TableError(f"{where}: cannot read '{line}'")
            kind, reference, bound, value, _, target = match.groups()
            for port in port_list(target, variables, ports, where):
                budgets[port].append((kind, references[reference], bound, float(value)))
            continue
    return variables, clocks, held, budgets


def budget_text(entries, port, held, clocks):
    if port in clocks:
        return clocks[port][0], f"period {clocks[port][1]:g}"
    if port in held:
        return "none", f"held at {held[port]}"
    if not entries:
        raise TableError(f"{port} has no budget and is neither a clock nor held")
    clock_names = sorted({clock for _, clock, _, _ in entries})
    text = []
    for clock in clock_names:
        bounds = {bound: value for _, name, bound, value in entries if name == clock}
        if set(bounds) != {"max", "min"}:
            raise TableError(f"{port} has no max and min pair on {clock}")
        text.append(f"{bounds['max']:g} / {bounds['min']:g}")
    return ", ".join(clock_names), "; ".join(text)


# BUSES
def bus_of(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def span(low, high):
    return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"


def mirrored(side, position, die):
    if side in ("north", "south"):
        return side, die[2] - position
    return {"west": "east", "east": "west"}[side], position


def build(def_path, func_path, shift_path):
    die, signals, supplies = read_def(def_path)
    ports = sorted(signals)
    _, func_clocks, func_held, func_budgets = read_sdc(func_path, ports)
    _, shift_clocks, shift_held, shift_budgets = read_sdc(shift_path, ports)

    buses = defaultdict(list)
    for name in ports:
        base, index = bus_of(name)
        buses[base].append((index, name))

    rows = []
    for base, members in buses.items():
        names = [name for _, name in members]
        facts = {(signals[name]["direction"], signals[name]["side"], signals[name]["layer"]) for name in names}
        if len(facts) != 1:
            raise TableError(f"bits of {base} differ in direction, side or layer: {sorted(facts)}")
        direction, side, layer = facts.pop()
        texts = {budget_text(func_budgets.get(name, []), name, func_held, func_clocks) for name in names}
        shift_texts = {budget_text(shift_budgets.get(name, []), name, shift_held, shift_clocks) for name in names}
        if len(texts) != 1 or len(shift_texts) != 1:
            raise TableError(f"bits of {base} have different budgets")
        clock, budget = texts.pop()
        shift_clock, shift_budget = shift_texts.pop()
        indices = [index for index, _ in members if index is not None]
        label = f"{base}[{max(indices)}:{min(indices)}]" if indices else base
        positions = [signals[name]["position"] for name in names]
        low, high = min(positions), max(positions)
        mirror_side, mirror_a = mirrored(side, low, die)
        _, mirror_b = mirrored(side, high, die)
        mirror_low, mirror_high = min(mirror_a, mirror_b), max(mirror_a, mirror_b)
        rows.append({
            "port": label, "direction": direction, "side": side, "layer": layer, "pins": len(names),
            "span": span(low, high),
            "mirror": f"{mirror_side} {span(mirror_low, mirror_high)}",
            "clock": clock, "budget": budget,
            "shift": shift_budget if shift_clock in ("none", clock) else f"{shift_budget} on {shift_clock}",
            "order": (SIDES.index(side), low),
        })
    rows.sort(key=lambda row: row["order"])
    return die, signals, supplies, rows


# RST OUTPUT
def table(headers, rows):
    widths = [max(len(header), *(len(row[i]) for row in rows)) for i, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def supply_rows(supplies):
    rows = []
    for net in sorted(supplies):
        boxes = supplies[net]
        layers = {box[0] for box in boxes}
        widths = {round(box[3] - box[1], 3) for box in boxes}
        spans = {(box[2], box[4]) for box in boxes}
        centers = sorted((box[1] + box[3]) / 2 for box in boxes)
        pitches = {round(b - a, 3) for a, b in zip(centers, centers[1:])}
        if len(layers) != 1 or len(widths) != 1 or len(spans) != 1 or len(pitches) > 1:
            raise TableError(f"{net}: straps differ in layer, width, length or pitch")
        bottom, top = spans.pop()
        rows.append([f"``{net}``", layers.pop(), str(len(boxes)), f"{widths.pop():.3f}",
                     f"{pitches.pop() if pitches else 0:.3f}", f"{centers[0]:.3f} to {centers[-1]:.3f}",
                     f"{bottom:.3f} to {top:.3f}"])
    return rows


def write(out_path, def_path, func_path, shift_path):
    die, signals, supplies, rows = build(def_path, func_path, shift_path)
    lines = [
        f".. Generated by scripts/pin_table.py from {def_path} (sha256 {digest(def_path)}),",
        f"   {func_path} ({digest(func_path)}) and {shift_path} ({digest(shift_path)}).",
        "   Do not edit: run the script again after a new layout or SDC.",
        "",
    ]
    lines += table(
        ["port", "dir", "side", "layer", "pins", "span (um)", "span on an MY instance (um)", "clock",
         "max / min (ps)", "shift (ps)"],
        [[f"``{row['port']}``", row["direction"], row["side"], row["layer"], str(row["pins"]), row["span"],
          row["mirror"], row["clock"], row["budget"], row["shift"]] for row in rows])
    lines += ["", "Supply pins:", ""]
    lines += table(["net", "layer", "straps", "width (um)", "pitch (um)", "strap centres x (um)", "y (um)"],
                   supply_rows(supplies))
    lines += ["", "Pin centres, one pin a row:", ""]
    pin_rows = []
    for name in sorted(signals, key=lambda name: (SIDES.index(signals[name]["side"]), signals[name]["position"])):
        pin = signals[name]
        side, position = mirrored(pin["side"], pin["position"], die)
        pin_rows.append([f"``{name}``", pin["side"], pin["layer"], f"{pin['position']:.3f}", side, f"{position:.3f}"])
    lines += table(["pin", "side", "layer", "centre (um)", "MY side", "MY centre (um)"], pin_rows)
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(signals), len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/flow/final/walvis_dpd.def")
    parser.add_argument("--func-sdc", default="constraints/func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/shift.sdc")
    parser.add_argument("--out", default="doc/generated/pins.rst")
    arguments = parser.parse_args()
    try:
        pins, groups = write(arguments.out, arguments.def_path, arguments.func_sdc, arguments.shift_sdc)
    except (OSError, TableError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    print(f"pin_table: {pins} signal pins in {groups} groups written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
