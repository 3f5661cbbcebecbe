#!/usr/bin/env python3
import re
import sys
from collections import Counter

LIMIT = 0.35
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_verilog(text):
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match.group(1)


def masters_of_def(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit("slvt_share: the DEF has no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M):
        yield match.group(1)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: slvt_share.py NETLIST.v|LAYOUT.def")
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    masters = masters_of_def(text) if path.endswith(".def") else masters_of_verilog(text)
    flavors = Counter()
    for master in masters:
        flavor = FLAVOR.search(master)
        if flavor and not PHYSICAL.match(master):
            flavors[flavor.group(1)] += 1
    total = sum(flavors.values())
    if total == 0:
        sys.exit(f"slvt_share: no standard cells found in {path}")
    share = flavors["SL"] / total
    counts = ", ".join(f"{name} {count}" for name, count in sorted(flavors.items()))
    print(f"slvt_share: {share:.1%} SLVT of {total} cells ({counts}), limit {LIMIT:.0%}")
    if share > LIMIT:
        sys.exit(1)


if __name__ == "__main__":
    main()
