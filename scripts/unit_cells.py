#!/usr/bin/env python3
import argparse
import gzip
import re
import subprocess
import sys
from collections import defaultdict

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MADE_UP = re.compile(r"^_\d+_$")
SCOPE = re.compile(r"^g_(\w+)\[(\d+)\]$")
LIBERTY_TOKEN = re.compile(
    r"[{}]"
    r"|\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)"
    r"|\barea\s*:\s*([-+0-9.eE]+)"
    r"|\b(ff|latch|ff_bank|latch_bank|memory|clock_gating_integrated_cell)\b")


def fail(message):
    sys.exit(f"unit_cells: {message}")


def kit_liberty():
    command = "source flow/kit.tcl; puts [concat [kit_liberty SS $flavors] $macro_libs]"
    result = subprocess.run(["tclsh"], input=command, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.split():
        fail(f"no Liberty list from flow/kit.tcl: {result.stderr.strip()}")
    return result.stdout.split()


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

        depth = 0
        name = None
        cell_depth = 0
        pending = None
        for match in LIBERTY_TOKEN.finditer(text):
            token = match.group(0)
            if token == "{":
                depth += 1
                if pending:
                    name, cell_depth, pending = pending, depth, None
                    cells[name] = {"area": None, "kind": "logic"}
            elif token == "}":
                if name and depth == cell_depth:
                    name = None
                depth -= 1
            elif match.group(1):
                pending = match.group(1)
            elif name and match.group(2) and depth == cell_depth:
                cells[name]["area"] = float(match.group(2))
            elif name and match.group(3):
                kind = match.group(3)
                if kind == "memory":
                    cells[name]["kind"] = "macro"
                elif kind == "clock_gating_integrated_cell":
                    cells[name]["kind"] = "clock gate"
                elif cells[name]["kind"] == "logic":
                    cells[name]["kind"] = "register"
        if depth != 0:
            fail(f"unbalanced braces in {path}")
    return cells


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one flat module")

    instances = []
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        fail(f"no cell instances in {path}")
    return modules[0], instances


def unit_of(name, splits):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    scope = SCOPE.match(parts[0])
    if scope:
        parts = [f"u_{scope.group(1)}{scope.group(2)}"] + parts[1:]
    depth = 1
    while depth < len(parts) - 1 and ".".join(parts[:depth]) in splits:
        depth += 1
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description="Cells and cell area per top-level instance.")
    parser.add_argument("netlist")
    parser.add_argument("--split", action="append", default=[],
                        help="unit to count by its own instances, repeated (such as u_solver)")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file, repeated (default: the SS set of flow/kit.tcl and the SRAMs)")
    args = parser.parse_args()

    cells = read_liberty(args.liberty or kit_liberty())
    top, instances = read_netlist(args.netlist)

    # A made-up name carries its module's path only where the netlist was written with
    # paths. Then a cell with no path is the top module's own logic, otherwise it is unknown.
    paths_written = any("." in name and MADE_UP.match(name.rsplit(".", 1)[1]) for _, name in instances)

    totals = defaultdict(lambda: {"cells": 0, "registers": 0, "area": 0.0, "macro_area": 0.0, "macros": 0})
    unknown_masters = defaultdict(list)
    unattributed = []
    for master, name in instances:
        unit = unit_of(name, set(args.split))
        if unit is None:
            if not paths_written:
                unattributed.append(name)
                continue
            unit = f"{top} (top)"
        cell = cells.get(master)
        if cell is None or cell["area"] is None:
            unknown_masters[master].append(name)
            continue
        entry = totals[unit]
        entry["cells"] += 1
        entry["area"] += cell["area"]
        if cell["kind"] == "register":
            entry["registers"] += 1
        elif cell["kind"] == "macro":
            entry["macros"] += 1
            entry["macro_area"] += cell["area"]

    errors = []
    if unattributed:
        examples = ", ".join(unattributed[:3])
        errors.append(f"{len(unattributed)} cells carry no unit in their names (such as {examples})")
    for master, names in sorted(unknown_masters.items()):
        errors.append(f"no area for {master} in the Liberty files ({len(names)} cells, such as {names[0]})")
    if errors:
        fail("\n  ".join(["cannot attribute every cell:"] + errors))

    rows = sorted(totals.items(), key=lambda item: item[0])
    rows.append(("total", {key: sum(entry[key] for _, entry in rows)
                           for key in ("cells", "registers", "area", "macros", "macro_area")}))
    width = max(len(unit) for unit, _ in rows) + 2
    print(f"{'unit':<{width}}{'cells':>8}{'registers':>11}{'cell um2':>11}{'macros':>8}{'macro um2':>11}")
    for unit, entry in rows:
        print(f"{unit:<{width}}{entry['cells']:>8}{entry['registers']:>11}"
              f"{entry['area'] - entry['macro_area']:>11.1f}{entry['macros']:>8}{entry['macro_area']:>11.1f}")


if __name__ == "__main__":
    main()
