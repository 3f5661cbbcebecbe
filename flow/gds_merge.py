import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths are relative to where KLayout was started, so they are replaced by
    # the full paths given here. Without them the DEF's vias are silently lost.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

    # Cells from LEF carry only their abstract: empty them, so that the GDS fills them in.
    masters = lef_macros(args.lef)
    used = {layout.cell(index).name for index in top.called_cells()}
    for name in used & masters:
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in used & masters
                   if layout.cell(name).is_empty() and not (allowed and allowed.fullmatch(name)))
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells: {', '.join(empty[:10])}")
    unknown = sorted(name for name in used - masters if layout.cell(name).is_empty())
    if unknown:
        sys.exit(f"gds_merge: empty cells that no LEF names: {', '.join(unknown[:10])}")

    # Only the design's own tree goes out, without the rest of the cell libraries.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    merged.write(args.out)
    placed = sum(1 for _ in merged.top_cell().each_inst())
    print(f"gds_merge: {args.out}, {len(used)} cells, {placed} instances in {args.top}")


if __name__ == "__main__":
    main()
