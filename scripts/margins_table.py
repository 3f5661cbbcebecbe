#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

COLUMNS = ["kind", "group", "setup_ps", "setup_start", "setup_end",
           "hold_ps", "hold_start", "hold_end", "seconds"]
SIDES = {"setup": 2, "hold": 5}
ROUNDING_PS = 0.05   # the tables give slack to 0.1 ps
NOTE_PS = 3.0        # differences from sign-off worth a word in the run record


class TableError(Exception):
    pass


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if len(lines) < 3:
        raise TableError(f"{path}: too short to hold a group")
    header = lines[0].split()
    if len(header) != 5 or header[0] != "#" or header[1] != "mode" or header[3] != "corner":
        raise TableError(f"{path}: first line is not '# mode MODE corner CORNER'")
    mode, corner = header[2], header[4]
    if lines[1].split("\t") != COLUMNS:
        raise TableError(f"{path}: unexpected columns {lines[1]!r}")
    rows = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        rows.append(fields)
    return mode, corner, rows


def slack(value):
    if value in ("none", "n/a"):
        return None
    return float(value)


def check(tables):
    errors = []
    groups_by_mode = {}
    for (mode, corner), rows in tables.items():
        names = [row[1] for row in rows if row[0] != "all"]
        if len(names) != len(set(names)):
            errors.append(f"{mode} {corner}: a group is listed twice")
        groups_by_mode.setdefault(mode, {})[corner] = names
        for row in rows:
            for side, column in SIDES.items():
                if row[column] == "none":
                    errors.append(f"{mode} {corner}: group {row[1]} has no {side} path")
        whole = [row for row in rows if row[0] == "all"]
        if len(whole) != 1:
            errors.append(f"{mode} {corner}: no whole-design row")
            continue
        for side, column in SIDES.items():
            overall = slack(whole[0][column])
            grouped = [slack(row[column]) for row in rows if row[0] != "all" and slack(row[column]) is not None]
            if overall is None or not grouped:
                errors.append(f"{mode} {corner}: no {side} path at all")
            elif overall < min(grouped) - ROUNDING_PS:
                errors.append(f"{mode} {corner}: worst {side} path {whole[0][column + 1]} -> "
                              f"{whole[0][column + 2]} ({overall:+.1f} ps) lies outside every group")
    for mode, corners in groups_by_mode.items():
        lists = list(corners.values())
        if any(names != lists[0] for names in lists):
            errors.append(f"{mode}: the corners list different groups")
    return errors


def literal(name):
    return f"``{name}``" if name not in ("-", "") else "-"


def cell(row, column):
    value = row[column]
    if value == "n/a":
        return "n/a", "false path"
    return f"{float(value):+.1f} ps", f"{literal(row[column + 1])} → {literal(row[column + 2])}"


def rst_table(header, rows):
    widths = [max(len(str(line[index])) for line in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        text.append("  ".join(str(field).ljust(width) for field, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def worst(rows, column, kinds=None):
    best = None
    for row in rows:
        if kinds is not None and row[0] not in kinds:
            continue
        value = slack(row[column])
        if value is not None and (best is None or value < slack(best[column])):
            best = row
    return best


def main():
    parser = argparse.ArgumentParser(description="Merge the path-group margin tables into one RST table.")
    parser.add_argument("tables", nargs="+", help="TSV tables, one for each mode and corner")
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("--signoff", help="sign-off report.json whose slacks are set beside ours")
    args = parser.parse_args()

    tables = {}
    try:
        for path in args.tables:
            mode, corner, rows = read_table(path)
            if (mode, corner) in tables:
                raise TableError(f"{path}: {mode} {corner} is given twice")
            tables[(mode, corner)] = rows
    except (OSError, TableError) as error:
        print(f"MARGIN ERROR: {error}", file=sys.stderr)
        return 1

    errors = check(tables)
    if errors:
        for error in errors:
            print(f"MARGIN ERROR: {error}", file=sys.stderr)
        return 1

    # GROUP TABLE
    order = []
    for rows in tables.values():
        for row in rows:
            if row[0] != "all" and row[1] not in order:
                order.append(row[1])
    lines = []
    for group in order:
        for (mode, corner), rows in tables.items():
            for row in rows:
                if row[1] == group and row[0] != "all":
                    setup, setup_path = cell(row, SIDES["setup"])
                    hold, hold_path = cell(row, SIDES["hold"])
                    lines.append([group, mode, corner, setup, setup_path, hold, hold_path])
    header = ["group", "mode", "corner", "setup slack", "setup start → end", "hold slack", "hold start → end"]
    text = [rst_table(header, lines), ""]

    # WHOLE DESIGN AGAINST SIGN-OFF
    figures = {}
    if args.signoff:
        try:
            figures = json.loads(Path(args.signoff).read_text())["figures"]
        except (OSError, KeyError, ValueError) as error:
            print(f"MARGIN ERROR: {args.signoff}: {error}", file=sys.stderr)
            return 1
    summary = []
    notes = []
    for (mode, corner), rows in tables.items():
        whole = [row for row in rows if row[0] == "all"][0]
        line = [mode, corner]
        for side, column in SIDES.items():
            ours = slack(whole[column])
            line.append(f"{ours:+.1f} ps")
            key = f"{side}_slack_{mode}_{corner}_ns"
            if key in figures:
                theirs = figures[key] * 1000.0
                line += [f"{theirs:+.1f} ps", f"{ours - theirs:+.1f} ps"]
                if abs(ours - theirs) > NOTE_PS:
                    notes.append(f"{mode} {corner} {side}: {ours:+.1f} ps here, {theirs:+.1f} ps at sign-off")
            else:
                line += ["-", "-"]
        summary.append(line)
    header = ["mode", "corner", "setup", "sign-off", "difference", "hold", "sign-off", "difference"]
    text += [rst_table(header, summary), ""]

    # CLOCK TARGET
    if ("func", "SS") in tables:
        row = worst(tables[("func", "SS")], SIDES["setup"], kinds={"core"})
        text.append(f"core_clk register to register, func SS: {float(row[2]):+.1f} ps in group {row[1]}, "
                    f"{literal(row[3])} → {literal(row[4])}.")
        text.append("")

    header = [f".. Written by scripts/margins_table.py from {', '.join(Path(path).name for path in args.tables)}.", ""]
    Path(args.out).write_text("\n".join(header + text))
    print("\n".join(text))
    for note in notes:
        print(f"note: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
