#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser(description="assert every flop and array word of a unit equal in both copies of a miter")
parser.add_argument("netlist", help="the unit flattened by Yosys, as JSON")
parser.add_argument("top")
parser.add_argument("--gold", default="u_gold")
parser.add_argument("--mutant", default="u_mutant")
parser.add_argument("--skip", nargs="*", default=[], help="flops and arrays that the miter compares itself")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

module = json.load(open(args.netlist))["modules"][args.top]

# FLOPS
# Every public name on a flop output is compared, aliases included.
owners = {}
for name, net in module["netnames"].items():
    if name.startswith("$"):
        continue
    for bit in net["bits"]:
        owners.setdefault(bit, set()).add(name)

flops = set()
for cell in module["cells"].values():
    if cell["type"] in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe"):
        for bit in cell["connections"]["Q"]:
            flops |= owners.get(bit, set())

# ARRAYS
arrays = {name: memory["size"] for name, memory in module.get("memories", {}).items() if not name.startswith("$")}

skipped = set(args.skip)
lines = []
for name in sorted(flops - skipped - set(arrays)):
    lines.append(f"assert ({args.gold}.{name} == {args.mutant}.{name});")
for name in sorted(set(arrays) - skipped):
    lines.append(f"for (int i = 0; i < {arrays[name]}; i++) assert ({args.gold}.{name}[i] == {args.mutant}.{name}[i]);")

if not lines:
    raise SystemExit("no flops found")
with open(args.output, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"{len(flops - skipped)} flop names and {len(set(arrays) - skipped)} arrays compared")
