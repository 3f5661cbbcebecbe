#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def liberty_leakage(paths):
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        if not unit:
            sys.exit(f"leakage_by_flavor: {path} gives no leakage unit")
        scale = {"nW": 1e-6, "pW": 1e-9, "uW": 1e-3, "mW": 1.0}.get(unit.group(1))
        if scale is None:
            sys.exit(f"leakage_by_flavor: unknown leakage unit {unit.group(1)} in {path}")
        # Each state's leakage is summed over the supply pins, and the states count alike.
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            states = defaultdict(float)
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.S):
                value = re.search(r"value\s*:\s*([-0-9.eE+]+)", group.group(1))
                when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
                if value:
                    states[when.group(1) if when else ""] += float(value.group(1))
            if states:
                leakage[match.group(1)] = scale * sum(states.values()) / len(states)
    return leakage


def main():
    parser = argparse.ArgumentParser(description="Standard-cell leakage of a layout by Liberty, split by threshold voltage.")
    parser.add_argument("def_path")
    parser.add_argument("--lib", action="append", required=True)
    arguments = parser.parse_args()
    leakage = liberty_leakage(arguments.lib)
    text = Path(arguments.def_path).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit("leakage_by_flavor: the DEF has no COMPONENTS section")
    cells = defaultdict(int)
    power = defaultdict(float)
    missing = set()
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M):
        master = match.group(1)
        flavor = FLAVOR.search(master)
        if not flavor or PHYSICAL.match(master):
            continue
        if master not in leakage:
            missing.add(master)
            continue
        cells[flavor.group(1)] += 1
        power[flavor.group(1)] += leakage[master]
    if missing:
        sys.exit(f"leakage_by_flavor: no leakage for {len(missing)} masters, such as {sorted(missing)[:3]}")
    total = sum(power.values())
    for flavor in ("L", "R", "SL"):
        print(f"{flavor:3s} {cells[flavor]:7d} cells {power[flavor]:8.4f} mW")
    print(f"all {sum(cells.values()):7d} cells {total:8.4f} mW")


if __name__ == "__main__":
    main()
