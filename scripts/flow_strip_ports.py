#!/usr/bin/env python3
import re
import sys


def strip(text, port):
    head = re.search(r"module\s+\w+\s*\(([^;]*)\);", text)
    if not head:
        sys.exit("no module header found")
    names = [name.strip() for name in head.group(1).split(",")]
    if port not in names:
        sys.exit(f"{port} is no port of the netlist")
    kept = ", ".join(name for name in names if name != port)
    text = text[:head.start(1)] + kept + text[head.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text)
    if count != 1:
        sys.exit(f"found {count} declarations of output {port}")
    return text


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: flow_strip_ports.py PORT NETLIST OUT")
    port, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, port))


if __name__ == "__main__":
    main()
